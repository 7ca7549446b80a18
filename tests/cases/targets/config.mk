# Settings of the target check's test layout
export DIE_AREA = 0 0 44.32 104.32
export CORE_AREA = 2.16 2.16 42.16 102.16
