# Clock size search session

# Read the corner's libraries
# The memories have a typical view only, which stands in at every corner.
set corner $::env(SIZES_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set tag [dict get {slow SS fast FF typical TT} $corner]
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

# Load the routed layout in hi with its extracted wires
read_db $::env(SIZES_DB)
read_sdc sdc/fxs_hi.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SIZES_SPEF)
set period [get_property [get_clocks clk_hi] period]

# Collect the pins of core_clk's polarity that are judged
# These are core_clk, the trunk levels of its polarity, the pins that the
# stage tables list below the taps and every core register clock pin.
set block [ord::get_db_block]
set judged [list [get_pins u_clock.u_test_mux.u_combine.g_nand.u_nand/Y]]
foreach inst [$block getInsts] {
  if {[regexp {^clktrunk_[135]_[0-9]+$} [$inst getName]]} {
    lappend judged [get_pins [$inst getName]/Y]
  }
}
set listed [open $::env(SIZES_PINS)]
while {[gets $listed line] >= 0} {
  if {$line ne ""} {
    lappend judged [get_pins $line]
  }
}
close $listed
set sinks {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin is_register_clock] && ![string match u_clock.* [get_full_name $pin]]} {
    lappend sinks $pin
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach name {clk rclk wclk} {
      if {[$inst findITerm $name] ne "NULL"} {
        lappend sinks [get_pins [$inst getName]/$name]
      }
    }
  }
}
lappend judged {*}$sinks

# Give the high phase of the late or the early arrivals, whichever lies
# further from half the period, as the clock report judges a sink by both
proc high {pin} {
  global period
  set late [expr {[get_property $pin arrival_max_fall] - [get_property $pin arrival_max_rise]}]
  set early [expr {[get_property $pin arrival_min_fall] - [get_property $pin arrival_min_rise]}]
  set late [expr {$late - $period * floor($late / $period)}]
  set early [expr {$early - $period * floor($early / $period)}]
  if {abs($early - $period / 2) > abs($late - $period / 2)} {
    return $early
  }
  return $late
}

proc swap {name cell} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setDoNotTouch 0
  replace_cell [get_cells $name] [get_lib_cells */${cell}_ASAP7_75t_SL]
}

proc cell_of {name} {
  return [regsub {_ASAP7_75t_SL$} [get_property [get_cells $name] ref_name] ""]
}

proc phases {} {
  global judged
  return [lmap pin $judged {format %.3f [high $pin]}]
}

# Give the latest and earliest late sink arrival, for the insertion delay and skew
proc arrivals {} {
  global sinks
  set late [lmap pin $sinks {get_property $pin arrival_max_rise}]
  return [format "%.2f %.2f" [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$late]]
}

proc sink_count {} {
  global sinks
  return [llength $sinks]
}

proc names {} {
  global judged
  return [lmap pin $judged {get_full_name $pin}]
}
puts "clock_sizes: session at $corner with [llength $judged] judged pins"
