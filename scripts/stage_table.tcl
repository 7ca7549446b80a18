# Clock stage table

set mode $::env(STAGE_MODE)
set corner $::env(STAGE_CORNER)
set database $::env(STAGE_DB)
set table_file $::env(STAGE_CSV)
set text_file $::env(STAGE_TEXT)
set bound $::env(STAGE_BOUND_PS)
puts "stage_table: $database, mode $mode, corner $corner"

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
read_db $database
read_sdc sdc/fxs_$mode.sdc
set_propagated_clock [all_clocks]

# Annotate the routed wires, or estimate them from the placement
source $platform/setRC.tcl
if {[info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne ""} {
  read_spef $::env(STAGE_SPEF)
  set parasitics $::env(STAGE_SPEF)
} else {
  estimate_parasitics -placement
  set parasitics estimated
}

# Find the mode's clock at the core
set root [get_pins u_clock.u_test_mux.u_combine.g_nand.u_nand/Y]
set root_inst [$root instance]
set clock_names [lsort -unique [lmap clock [get_property $root clocks] {get_name $clock}]]
if {[llength $clock_names] != 1} {
  error "core_clk carries [llength $clock_names] clocks ($clock_names) in mode $mode, wanted one"
}
set clock_name [lindex $clock_names 0]
set period [get_property [get_clocks $clock_name] period]
puts "stage_table: core_clk carries $clock_name, period $period ps, parasitics $parasitics"

proc arrival {pin edge} {
  set value [get_property $pin arrival_max_$edge]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "[get_full_name $pin] has no $edge arrival ($value)"
  }
  return $value
}

# Give the high phase of core_clk that a pin carries
# Behind an odd count of inverters the pin's low phase is core_clk's high one.
proc core_high {pin inverted} {
  global period
  set high [expr {[arrival $pin fall] - [arrival $pin rise]}]
  set high [expr {$high - $period * floor($high / $period)}]
  return [expr {$inverted ? $period - $high : $high}]
}

proc is_macro {inst} {
  return [[[sta::sta_to_db_inst $inst] getMaster] isBlock]
}

# Tell whether a clock cell inverts
# Only the cells that the clock unit, the trunk and the tree builder use are
# known, so that a new kind of cell stops the table instead of flipping it.
proc inverts {inst} {
  set cell [get_property $inst ref_name]
  if {[regexp {^(INV|NAND|NOR)} $cell]} {
    return 1
  }
  if {[regexp {^(BUF|HB|ICG)} $cell]} {
    return 0
  }
  error "clock cell [get_full_name $inst] is a $cell, which the table does not know"
}

proc driver_of {pin} {
  set net [get_nets -of_objects $pin]
  set source [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $source] == 0} {
    set source [get_ports -of_objects $net]
  }
  if {[llength $source] != 1} {
    error "[get_full_name $pin] has [llength $source] drivers"
  }
  return $source
}

proc clock_outputs {inst} {
  return [lmap pin [get_pins -of_objects $inst -filter "direction == output"] {
    expr {[sta::is_clock $pin] ? $pin : [continue]}
  }]
}

# Describe one stage as a table row
# A stage's delays run from the output that drives its input to its own
# output, so they hold the wire into the stage as well as the cell. A port
# has neither and reads 0. A sink's delays are those of its wire alone.
set kinds_above_core {port portbuf mux}
proc stage {kind pin input inverted flips} {
  global period kinds_above_core
  set high [core_high $pin $inverted]
  if {$kind eq "port"} {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set delay_rise 0.0
    set delay_fall 0.0
    set cell -
  } else {
    set slew [expr {max([get_property $input slew_max_rise], [get_property $input slew_max_fall])}]
    set source [driver_of $input]
    set edges {rise fall}
    if {$flips} {
      set edges {fall rise}
    }
    set delay_rise [expr {[arrival $pin rise] - [arrival $source [lindex $edges 0]]}]
    set delay_fall [expr {[arrival $pin fall] - [arrival $source [lindex $edges 1]]}]
    set cell [get_property [$input instance] ref_name]
  }
  set judged [expr {!$inverted && [lsearch $kinds_above_core $kind] < 0}]
  return [dict create kind $kind pin [get_full_name $pin] cell $cell inverted $inverted slew $slew \
            delay_rise $delay_rise delay_fall $delay_fall high $high judged $judged]
}

# Open the table and its text copy
set table [open $table_file.partial w]
puts $table "path,index,kind,pin,cell,polarity,slew_in_ps,delay_rise_ps,delay_fall_ps,shift_ps,high_ps,low_ps,judged"
set text [open $text_file.partial w]
set paths {}
set worst_high {1e9 ""}
set worst_low {1e9 ""}

# Round a figure to 0.01 ps, without a sign on zero
proc ps {value} {
  set text [format %.2f $value]
  return [expr {$text eq "-0.00" ? "0.00" : $text}]
}

# Quote a name that holds a comma
proc csv_field {value} {
  if {[regexp {[,"]} $value]} {
    return "\"[string map {\" \"\"} $value]\""
  }
  return $value
}

# Write the stages of a path
# The first stage of a path shifts nothing, since the path starts there.
proc write_path {path stages} {
  global table text period paths worst_high worst_low
  puts $text ""
  puts $text "$path"
  puts $text [format "  %3s %-8s %-48s %-22s %-8s %7s %7s %7s %7s %8s %8s %s" index kind pin cell polarity \
    slew_in d_rise d_fall shift high low judged]
  set index 0
  set previous ""
  foreach row $stages {
    dict with row {
      set shift [expr {$previous eq "" ? 0.0 : $high - $previous}]
      set previous $high
      set low [expr {$period - $high}]
      set polarity [expr {$inverted ? "inverted" : "same"}]
      set verdict [expr {$judged ? "yes" : "no"}]
      puts $table [join [list [csv_field $path] $index $kind [csv_field $pin] $cell $polarity \
        [ps $slew] [ps $delay_rise] [ps $delay_fall] [ps $shift] [ps $high] [ps $low] $verdict] ,]
      puts $text [format "  %3d %-8s %-48s %-22s %-8s %7.2f %7.2f %7.2f %+7.2f %8.2f %8.2f %s" $index $kind $pin \
        $cell $polarity $slew $delay_rise $delay_fall $shift $high $low $verdict]
      if {$judged && $high < [lindex $worst_high 0]} {
        set worst_high [list $high $pin]
      }
      if {$judged && $low < [lindex $worst_low 0]} {
        set worst_low [list $low $pin]
      }
    }
    incr index
  }
  lappend paths $path
}

# Walk back from core_clk to the clock port
# At every cell the input that carries the mode's clock leads on. Its
# polarity is counted back from core_clk once the port is reached.
set chain {}
set pin $root
while {1} {
  set inst [$pin instance]
  set input ""
  foreach candidate [get_pins -of_objects $inst -filter "direction == input"] {
    if {[lsearch [lmap clock [get_property $candidate clocks] {get_name $clock}] $clock_name] >= 0} {
      set input $candidate
      break
    }
  }
  if {$input eq ""} {
    error "no input of [get_full_name $inst] carries $clock_name"
  }
  lappend chain [list $pin $input]
  set net [get_nets -of_objects $input]
  set source [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $source] == 0} {
    set port [get_ports -of_objects $net]
    break
  }
  set pin $source
  if {[llength $chain] > 20} {
    error "no clock port within 20 stages of core_clk"
  }
}

# Write the root path from the port down
set flips_to_root 0
foreach link $chain {
  incr flips_to_root [inverts [[lindex $link 1] instance]]
}
set inverted [expr {$flips_to_root % 2}]
set stages [list [stage port $port "" $inverted 0]]
foreach link [lreverse $chain] {
  lassign $link pin input
  set inst [$input instance]
  set flips [inverts $inst]
  set inverted [expr {$inverted ^ $flips}]
  if {[get_full_name $inst] eq [get_full_name $root_inst]} {
    set kind core
  } elseif {[string match u_clock.* [get_full_name $inst]]} {
    set kind mux
  } else {
    set kind portbuf
  }
  lappend stages [stage $kind $pin $input $inverted $flips]
}
if {$inverted} {
  error "core_clk lies behind an odd count of inverters from [get_full_name $port]"
}
set core_stage [lindex $stages end]
set mux_shift [expr {[dict get $core_stage high] - [dict get [lindex $stages 0] high]}]
write_path root $stages

# Walk the trunk from the root
# A level is every trunk inverter on the nets of the level before. The
# balancing pairs ahead of a tap are walked through and kept with that tap.
set levels {}
set pairs_of [dict create]
set nets [list [get_nets -of_objects $root]]
while {1} {
  set level {}
  foreach net $nets {
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set inst [$load instance]
      set chain {}
      while {[string match clktrunk_pair_* [get_full_name $inst]]} {
        lappend chain $inst
        set next [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]] \
          -filter "direction == input"]
        if {[llength $next] != 1} {
          error "balancing cell [get_full_name $inst] drives [llength $next] pins, wanted one"
        }
        set inst [$next instance]
      }
      if {[string match clktrunk_* [get_full_name $inst]]} {
        lappend level $inst
        dict set pairs_of [get_full_name $inst] $chain
      }
    }
  }
  if {[llength $level] == 0} {
    break
  }
  lappend levels $level
  set nets [lmap inst $level {get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]}]
}
if {[llength $levels] == 0 || [llength $levels] % 2 != 0} {
  error "clock trunk has [llength $levels] levels, wanted an even count above 0"
}
set taps [lindex $levels end]
puts "stage_table: [llength $levels] trunk levels, [llength $taps] taps"

# Note the driving trunk cell of every level's input
set upper_of [dict create]
for {set level 1} {$level < [llength $levels]} {incr level} {
  foreach inst [lindex $levels $level] {
    set input [get_pins -of_objects $inst -filter "direction == input"]
    set chain [dict get $pairs_of [get_full_name $inst]]
    if {[llength $chain] > 0} {
      set input [get_pins -of_objects [lindex $chain 0] -filter "direction == input"]
    }
    dict set upper_of [get_full_name $inst] [[driver_of $input] instance]
  }
}

# Walk the tree below a tap
# Every cell that passes the clock on belongs to the tree, a clock gate
# included, and a register or macro clock pin is a sink. Each pin keeps the
# input that reached it, so a sink's path can be traced back to the tap.
proc walk_tap {tap_output} {
  global reached_from polarity_of kind_of input_of
  set sinks {}
  set tree {}
  set others 0
  set pending [list $tap_output]
  dict set polarity_of [get_full_name $tap_output] 0
  while {[llength $pending] > 0} {
    set driver [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set parity [dict get $polarity_of [get_full_name $driver]]
    foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      set inst [$load instance]
      set outputs {}
      if {![is_macro $inst]} {
        set outputs [clock_outputs $inst]
      }
      if {[llength $outputs] > 0} {
        set flips [inverts $inst]
        if {[string match ICG* [get_property $inst ref_name]]} {
          set kind gate
        } elseif {[string match clkbuf_macro_* [get_full_name $inst]]} {
          set kind macrobuf
        } else {
          set kind tree
        }
        foreach pin $outputs {
          set name [get_full_name $pin]
          dict set reached_from $name $driver
          dict set input_of $name $load
          dict set polarity_of $name [expr {$parity ^ $flips}]
          dict set kind_of $name $kind
          lappend pending $pin
          lappend tree $pin
        }
      } elseif {[is_macro $inst] || [get_property $load is_register_clock]} {
        set name [get_full_name $load]
        dict set reached_from $name $driver
        dict set input_of $name $load
        dict set polarity_of $name $parity
        dict set kind_of $name sink
        lappend sinks $load
      } else {
        incr others
      }
    }
  }
  return [list $sinks $tree $others]
}

# Trace a pin back to its tap
proc tap_path {pin tap_stage tap_output} {
  global reached_from polarity_of kind_of input_of
  set stages {}
  while {[get_full_name $pin] ne [get_full_name $tap_output]} {
    set name [get_full_name $pin]
    set input [dict get $input_of $name]
    set flips [expr {[dict get $kind_of $name] eq "sink" ? 0 : [inverts [$input instance]]}]
    set stages [linsert $stages 0 [stage [dict get $kind_of $name] $pin $input [dict get $polarity_of $name] $flips]]
    set pin [dict get $reached_from $name]
  }
  return [linsert $stages 0 $tap_stage]
}

# Write the trunk and three paths below every tap
# Besides the sinks of the highest and the lowest high phase, the pin of
# core_clk's polarity with the shortest phase below the tap gets a path of
# its own, because a gate or buffer off both sink paths can read less than
# either of them.
set tap_lines {}
set all_worst_high {1e9 ""}
set all_worst_low {1e9 ""}
set others_total 0
set sinks_total 0
foreach tap $taps {
  set tap_name [get_full_name $tap]

  # List the trunk cells from the root down to the tap
  set cells [list $tap]
  set inst $tap
  while {[dict exists $upper_of [get_full_name $inst]]} {
    set inst [dict get $upper_of [get_full_name $inst]]
    set cells [linsert $cells 0 $inst]
  }
  set stages [list $core_stage]
  set inverted 0
  set level 0
  set high_at [dict create]
  set pair_shift 0.0
  foreach inst $cells {
    foreach cell [concat [dict get $pairs_of [get_full_name $inst]] [list $inst]] {
      set input [get_pins -of_objects $cell -filter "direction == input"]
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set inverted [expr {$inverted ^ [inverts $cell]}]
      if {[string match clktrunk_pair_* [get_full_name $cell]]} {
        set kind pair
      } elseif {$cell eq $tap} {
        set kind tap
      } else {
        set kind trunk
      }
      set row [stage $kind $output $input $inverted [inverts $cell]]
      if {$kind eq "pair"} {
        set pair_shift [expr {$pair_shift + [dict get $row high] - [dict get [lindex $stages end] high]}]
      }
      lappend stages $row
    }
    dict set high_at $level [dict get [lindex $stages end] high]
    incr level
  }
  if {$inverted} {
    error "tap $tap_name lies behind an odd count of inverters from core_clk"
  }
  set tap_stage [lindex $stages end]
  write_path trunk:$tap_name $stages

  # Split the trunk's shift into its pairs of levels
  set level_shifts {}
  set upper [dict get $core_stage high]
  for {set level 1} {$level < [llength $levels]} {incr level 2} {
    set shift [expr {[dict get $high_at $level] - $upper}]
    if {$level == [llength $levels] - 1} {
      set shift [expr {$shift - $pair_shift}]
    }
    lappend level_shifts $shift
    set upper [dict get $high_at $level]
  }

  # Measure every pin below the tap
  set tap_output [get_pins -of_objects $tap -filter "direction == output"]
  lassign [walk_tap $tap_output] sinks tree others
  incr others_total $others
  if {[llength $sinks] == 0} {
    error "tap $tap_name reaches no sink"
  }
  incr sinks_total [llength $sinks]
  set tap_high [dict get $tap_stage high]
  set highest {-1e9 ""}
  set lowest {1e9 ""}
  set shortest [list [expr {min($tap_high, $period - $tap_high)}] $tap_output]
  foreach pin [concat $tree $sinks] {
    set name [get_full_name $pin]
    set inverted [dict get $polarity_of $name]
    if {[dict get $kind_of $name] eq "sink"} {
      if {$inverted} {
        error "sink $name lies behind an odd count of inverters from its tap"
      }
      set high [core_high $pin 0]
      if {$high > [lindex $highest 0]} { set highest [list $high $pin] }
      if {$high < [lindex $lowest 0]} { set lowest [list $high $pin] }
    } elseif {$inverted} {
      continue
    } else {
      set high [core_high $pin 0]
    }
    if {$high < [lindex $all_worst_high 0]} { set all_worst_high [list $high $name] }
    if {$period - $high < [lindex $all_worst_low 0]} { set all_worst_low [list [expr {$period - $high}] $name] }
    if {min($high, $period - $high) < [lindex $shortest 0]} {
      set shortest [list [expr {min($high, $period - $high)}] $pin]
    }
  }
  write_path high:$tap_name [tap_path [lindex $highest 1] $tap_stage $tap_output]
  write_path low:$tap_name [tap_path [lindex $lowest 1] $tap_stage $tap_output]
  write_path worst:$tap_name [tap_path [lindex $shortest 1] $tap_stage $tap_output]
  lappend tap_lines [list $tap_name [llength $sinks] $tap_high $level_shifts $pair_shift \
    [llength [dict get $pairs_of $tap_name]] [expr {[lindex $lowest 0] - $tap_high}] \
    [expr {[lindex $highest 0] - $tap_high}]]
}
close $table
file rename -force $table_file.partial $table_file

# Sum up the run
set summary {}
lappend summary [format "stage_table: mode %s, corner %s, clock %s, period %.1f ps, database %s, parasitics %s" \
  $mode $corner $clock_name $period $database $parasitics]
lappend summary [format "stage_table: %d taps, %d sinks, %d paths, %d loads below the taps that are no clock pin" \
  [llength $taps] $sinks_total [llength $paths] $others_total]
lappend summary [format "stage_table: lowest high phase %.2f ps at %s, margin %+.2f ps to %s ps" \
  [lindex $worst_high 0] [lindex $worst_high 1] [expr {[lindex $worst_high 0] - $bound}] $bound]
lappend summary [format "stage_table: lowest low phase %.2f ps at %s, margin %+.2f ps to %s ps" \
  [lindex $worst_low 0] [lindex $worst_low 1] [expr {[lindex $worst_low 0] - $bound}] $bound]
lappend summary [format "stage_table: below the taps, every pin of core_clk's polarity: lowest high %.2f ps at %s, lowest low %.2f ps at %s" \
  [lindex $all_worst_high 0] [lindex $all_worst_high 1] [lindex $all_worst_low 0] [lindex $all_worst_low 1]]
lappend summary [format "stage_table: mux chain %s to core_clk shifts %+.2f ps, core_clk high %.2f ps" \
  [get_full_name $port] $mux_shift [dict get $core_stage high]]
set heading [format "%-16s %6s %8s" tap sinks high]
for {set level 0} {$level < [llength $levels]} {incr level 2} {
  append heading [format " %9s" "L$level-[expr {$level + 1}]"]
}
append heading [format " %5s %8s %9s %9s" pairs pair_sum sink_min sink_max]
lappend summary $heading
foreach line $tap_lines {
  lassign $line name sinks high level_shifts pair_shift pair_cells sink_min sink_max
  set row [format "%-16s %6d %8.2f" $name $sinks $high]
  foreach shift $level_shifts {
    append row [format " %+9.2f" $shift]
  }
  append row [format " %5d %+8.2f %+9.2f %+9.2f" [expr {$pair_cells / 2}] $pair_shift $sink_min $sink_max]
  lappend summary $row
}
set tap_highs [lmap line $tap_lines {lindex $line 2}]
lappend summary [format "stage_table: taps high %.2f to %.2f ps, sinks lengthen the tap's high phase by %+.2f to %+.2f ps" \
  [tcl::mathfunc::min {*}$tap_highs] [tcl::mathfunc::max {*}$tap_highs] \
  [tcl::mathfunc::min {*}[lmap line $tap_lines {lindex $line 6}]] \
  [tcl::mathfunc::max {*}[lmap line $tap_lines {lindex $line 7}]]]
puts $text ""
foreach line $summary {
  puts $text $line
  puts $line
}
close $text
file rename -force $text_file.partial $text_file
puts "stage_table: done, [llength $paths] paths in $table_file"
