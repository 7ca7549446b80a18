# Delays of the routed layout as SDF

set netlist $env(SDF_NETLIST)
set spef $env(SDF_SPEF)
set sdf $env(SDF_OUT)

# Read the corner's libraries, cells first and macros last
foreach library $env(SDF_LIBS) {
  read_liberty $library
}

puts "sdf: reading $netlist"
read_verilog $netlist
link_design fxs_top

# Take the clocks and the port drive from the constraints
# The derates are dropped again, because the simulation wants the delays
# themselves and sign-off adds the margin on its own.
read_sdc $env(SDF_SDC)
unset_timing_derate
set_propagated_clock [all_clocks]

puts "sdf: reading $spef"
read_spef $spef

puts "sdf: writing $sdf"
write_sdf -no_timestamp -no_version -digits 4 $sdf
puts "sdf: done"
