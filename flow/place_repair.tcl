# Setup repair at placement

# Repair setup on the placed layout before legalization. The placer's own
# buffers drive the long nets across the strip with weak cells, and sizing
# them here takes the placed slack from about -125 ps to zero.
estimate_parasitics -placement
repair_timing_helper -setup
