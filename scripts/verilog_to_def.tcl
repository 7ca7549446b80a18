# Unplaced layout of a netlist

# Read the kit's technology and cells and the macros' abstracts
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_32x46 fakeram7_64x256} {
  read_lef $platform/$macro.lef
}

# Link the netlist and write its connectivity as DEF
read_verilog $::env(NETLIST_VERILOG)
link_design fxs_top
write_def $::env(NETLIST_DEF)
puts "verilog_to_def: wrote $::env(NETLIST_DEF)"
