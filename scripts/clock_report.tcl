# Clock tree figures in one mode and corner

set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set database $::env(CLOCK_DB)
set report_file $::env(CLOCK_REPORT)
set detail_file $::env(CLOCK_DETAIL)
puts "clock_report: $database, mode $mode, corner $corner"

# Read the corner's libraries
# The memories have a typical view only, which stands in at every corner.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner_tags {slow SS fast FF typical TT}
if {![dict exists $corner_tags $corner]} {
  error "unknown corner $corner, wanted one of [dict keys $corner_tags]"
}
set tag [dict get $corner_tags $corner]
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                  OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                  SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_32x46 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Load the layout and the mode's constraints
# The port delays stay on the clock ports here, because the clock arrivals
# do not depend on them and the mean-arrival reference costs a pass over
# every register.
read_db $database
read_sdc sdc/fxs_$mode.sdc
set_propagated_clock [all_clocks]

# Annotate the wires
source $platform/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics spef
} else {
  estimate_parasitics -placement
  set parasitics estimated
}

# Find the mode's clock at the core
# The walk starts at the NOR of the test mux combine, because the tree
# builder may clone the inverter behind it. In each functional mode exactly
# one port clock reaches it.
set root [get_pins u_clock.u_test_mux.u_combine.g_nand.u_nand/Y]
set clock_names [lsort -unique [lmap clock [get_property $root clocks] {get_name $clock}]]
if {[llength $clock_names] != 1} {
  error "core_clk carries [llength $clock_names] clocks ($clock_names) in mode $mode, wanted one"
}
set clock_name [lindex $clock_names 0]
set clock [get_clocks $clock_name]
set period [get_property $clock period]
puts "clock_report: core_clk carries $clock_name, period $period ps, parasitics $parasitics"

proc is_macro {inst} {
  return [[[sta::sta_to_db_inst $inst] getMaster] isBlock]
}

# Walk the tree from the test mux
# A sink is a register or macro clock pin. A cell that passes the clock on,
# a clock gate included, belongs to the tree, so the registers behind a gate
# are sinks at their arrival through it.
set sinks {}
set gated_of [dict create]
set tree_pins [list $root]
set data_pins {}
set visited [dict create]
set pending [list [list $root 0]]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] driver gates
  set pending [lrange $pending 1 end]
  set net [get_nets -of_objects $driver]
  if {$net eq ""} {
    continue
  }
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set load_name [get_full_name $load]
    if {[dict exists $visited $load_name]} {
      continue
    }
    dict set visited $load_name 1
    set inst [$load instance]
    if {[is_macro $inst]} {
      lappend sinks $load
      dict set gated_of $load_name $gates
      continue
    }
    set clock_outputs {}
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        lappend clock_outputs $output
      }
    }
    if {[llength $clock_outputs] > 0} {
      lappend tree_pins $load
      set is_gate [string match ICG* [get_property $inst ref_name]]
      foreach output $clock_outputs {
        lappend tree_pins $output
        lappend pending [list $output [expr {$gates + $is_gate}]]
      }
    } elseif {[get_property $load is_register_clock]} {
      lappend sinks $load
      dict set gated_of $load_name $gates
    } else {
      lappend data_pins $load_name
    }
  }
}
if {[llength $sinks] == 0} {
  error "no register or macro clock pin behind the test mux"
}
puts "clock_report: [llength $sinks] sinks, [llength $tree_pins] tree pins"

# Account for every clock pin off the tree
# Only the clock unit's own flops ahead of the muxes may lie off it. A macro
# or core register that the tree misses would otherwise drop out of the
# figures unseen.
set candidates [all_registers -clock_pins]
foreach inst [get_cells *] {
  if {[is_macro $inst]} {
    lappend candidates {*}[get_pins -of_objects $inst -filter "direction == input && is_clock"]
  }
}
set local 0
set stray {}
foreach name [lsort -unique [lmap pin $candidates {get_full_name $pin}]] {
  if {[dict exists $visited $name]} {
    continue
  }
  if {[string match u_clock.* $name]} {
    incr local
  } else {
    lappend stray $name
  }
}
foreach name [lrange $stray 0 9] {
  puts "clock_report: $name is off the core_clk tree"
}
foreach name [lrange $data_pins 0 9] {
  puts "clock_report: the tree reaches $name, which is no clock pin"
}

# Collect the arrival of both edges at every sink
# Each phase is taken within one analysis, late or early, because the two
# edges of a sink travel the same cells, and the derate between the analyses
# says nothing about the duty cycle.
proc number {value what} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "$what has no arrival ($value)"
  }
  return $value
}

set detail [open $detail_file w]
puts $detail "pin,kind,gates,rise_late,rise_early,fall_late,fall_early,high_late,high_early,slew"
set late_max {-1e9 ""}
set late_min {1e9 ""}
set early_max {-1e9 ""}
set early_min {1e9 ""}
set high {1e9 ""}
set low {1e9 ""}
set measured 0
set macros 0
set gated 0
set foreign 0
foreach sink $sinks {
  set name [get_full_name $sink]
  set sink_clocks [lsort -unique [lmap item [get_property $sink clocks] {get_name $item}]]
  if {$sink_clocks ne [list $clock_name]} {
    incr foreign
    puts "clock_report: $name is clocked by {$sink_clocks}, wanted $clock_name"
    continue
  }
  set rise_late [number [get_property $sink arrival_max_rise] "$name rise"]
  set rise_early [number [get_property $sink arrival_min_rise] "$name rise"]
  set fall_late [number [get_property $sink arrival_max_fall] "$name fall"]
  set fall_early [number [get_property $sink arrival_min_fall] "$name fall"]
  set slew [get_property $sink slew_max]
  set high_late [expr {$fall_late - $rise_late - $period * floor(($fall_late - $rise_late) / $period)}]
  set high_early [expr {$fall_early - $rise_early - $period * floor(($fall_early - $rise_early) / $period)}]
  set high_min [expr {min($high_late, $high_early)}]
  set low_min [expr {$period - max($high_late, $high_early)}]
  set kind [expr {[is_macro [$sink instance]] ? "macro" : "register"}]
  set gates [dict get $gated_of $name]
  incr measured
  incr macros [expr {$kind eq "macro"}]
  incr gated [expr {$gates > 0}]
  puts $detail [format "%s,%s,%d,%.2f,%.2f,%.2f,%.2f,%.2f,%.2f,%.2f" $name $kind $gates \
    $rise_late $rise_early $fall_late $fall_early $high_late $high_early $slew]

  if {$rise_late > [lindex $late_max 0]} { set late_max [list $rise_late $name] }
  if {$rise_late < [lindex $late_min 0]} { set late_min [list $rise_late $name] }
  if {$rise_early > [lindex $early_max 0]} { set early_max [list $rise_early $name] }
  if {$rise_early < [lindex $early_min 0]} { set early_min [list $rise_early $name] }
  if {$high_min < [lindex $high 0]} { set high [list $high_min $name] }
  if {$low_min < [lindex $low 0]} { set low [list $low_min $name] }
}
if {$measured == 0} {
  error "no sink of the tree is clocked by $clock_name alone"
}

# Find the worst slew on the tree
set slew_worst [list -1 ""]
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  puts $detail [format "%s,tree,,,,,,,,%.2f" [get_full_name $pin] $slew]
  if {$slew > [lindex $slew_worst 0]} {
    set slew_worst [list $slew [get_full_name $pin]]
  }
}
close $detail

# Write one line a figure
set report [open $report_file w]
proc figure {name value args} {
  global report mode corner clock_name
  set line [format "clock_report mode=%s corner=%s clock=%s figure=%s value=%s" \
    $mode $corner $clock_name $name $value]
  foreach {key item} $args {
    append line " $key=$item"
  }
  puts $report $line
  puts $line
}

set skew_late [expr {[lindex $late_max 0] - [lindex $late_min 0]}]
set skew_early [expr {[lindex $early_max 0] - [lindex $early_min 0]}]
figure sinks [llength $sinks] macros $macros gated $gated other_clock $foreign \
  clock_unit $local off_tree [expr {[llength $stray] + [llength $data_pins]}]
figure insertion_max_ps [format %.2f [lindex $late_max 0]] pin [lindex $late_max 1]
figure insertion_min_ps [format %.2f [lindex $early_min 0]] pin [lindex $early_min 1]
figure skew_ps [format %.2f [expr {max($skew_late, $skew_early)}]] \
  late [format %.2f $skew_late] early [format %.2f $skew_early]
figure high_phase_min_ps [format %.2f [lindex $high 0]] pin [lindex $high 1] period $period
figure low_phase_min_ps [format %.2f [lindex $low 0]] pin [lindex $low 1] period $period
figure clock_slew_max_ps [format %.2f [lindex $slew_worst 0]] pin [lindex $slew_worst 1] \
  tree_pins [llength $tree_pins]
if {$foreign > 0 || [llength $stray] > 0 || [llength $data_pins] > 0} {
  close $report
  error "$foreign sinks on another clock than $clock_name, [llength $stray] clock pins off the tree,\
    [llength $data_pins] other pins on it"
}
figure end complete parasitics $parasitics database $database database_mtime [file mtime $database]
close $report
