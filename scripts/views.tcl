# Hand-off views of the routed block

set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(VIEW_DIR)
set step $::env(VIEW_STEP)

# Put the generator's name on the first line of a written view, in place of
# the writer's own version line
proc mark_generator {path opening {closing ""}} {
  set stream [open $path r]
  set body [read $stream]
  close $stream
  if {[regexp {^\S+ generated-by:[^\n]*\n} $body line]} {
    set body [string range $body [string length $line] end]
  }
  set stream [open $path w]
  puts $stream [string trimright "$opening Written by make views (scripts/views.tcl) from the final layout $closing"]
  puts -nonewline $stream $body
  close $stream
}

# Read one corner of every Vt flavour and the macros
if {$step ne "layout"} {
  set corner $::env(VIEW_CORNER)
  foreach vt {LVT RVT SLVT} {
    set libs [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]
    if {[llength $libs] == 0} {
      error "views: no $vt Liberty for corner $corner"
    }
    foreach lib $libs {
      read_liberty $lib
    }
  }
  foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_32x46 fakeram7_64x256} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

read_db $::env(VIEW_ODB)

switch $step {
  layout {
    # Write the abstract and the netlist with and without supplies
    write_abstract_lef -bloat_occupied_layers $views/fxs_top.lef
    mark_generator $views/fxs_top.lef #
    write_verilog $views/fxs_top.v
    write_verilog -include_pwr_gnd $views/fxs_top_pg.v
    puts "views: abstract and netlists written to $views"
  }

  parasitics {
    # Extract with the platform's rules, whose single model serves every corner
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/fxs_top_$corner.spef
    puts "views: parasitics of corner $corner written"
  }

  timing {
    set mode $::env(VIEW_MODE)
    read_spef $views/fxs_top_$corner.spef

    # Read the mode's constraints without their input driver. The timing
    # model would add the driver's delay to every arc from an input, the clock
    # ports included, and the chip's own driver would then count twice.
    rename set_driving_cell {}
    proc set_driving_cell {args} {}
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]

    # Report the slack behind the model
    puts "views: mode $mode, corner $corner"
    report_wns
    report_tns
    report_worst_slack -min

    write_timing_model -library_name fxs_top_${mode}_$corner -cell_name fxs_top $views/fxs_top_${mode}_$corner.lib
    mark_generator $views/fxs_top_${mode}_$corner.lib "/*" "*/"
    puts "views: timing model of mode $mode at corner $corner written"
  }

  default {
    error "views: unknown step $step"
  }
}
