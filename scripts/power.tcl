# Power of the final layout on a simulated workload

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(POWER_CORNER)

# Read one corner of every Vt flavour and the macros
foreach vt {LVT RVT SLVT} {
  set libs [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]
  if {[llength $libs] == 0} {
    error "power: no $vt Liberty for corner $corner"
  }
  foreach lib $libs {
    read_liberty $lib
  }
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_32x46 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(POWER_ODB)
read_spef $::env(POWER_SPEF)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# Annotate the simulated activity, and fail where too little of it lands
read_vcd -scope $::env(POWER_SCOPE) -nets $::env(POWER_VCD)
with_output_to_variable annotation { report_activity_annotation }
puts $annotation
set annotated 0
set unannotated -1
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
    if {[string tolower $source] eq "total"} {
      continue
    } elseif {$source eq "unannotated"} {
      set unannotated $count
    } else {
      incr annotated $count
    }
  }
}
if {$unannotated < 0 || $annotated == 0} {
  error "power: the activity annotation report was not read"
}
set share [expr {100.0 * $annotated / ($annotated + $unannotated)}]
puts [format "power: activity on %d of %d pins (%.1f%%)" $annotated [expr {$annotated + $unannotated}] $share]
if {$share < 95.0} {
  error "power: activity reaches only [format %.1f $share]% of the pins"
}

# Report by group, then the memories one by one
report_power -digits 5
report_power -instances [get_cells -filter "ref_name =~ fake*" *] -digits 5
puts "power: mode $::env(POWER_MODE), corner $corner, activity $::env(POWER_VCD)"
