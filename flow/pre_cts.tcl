# Before the clock tree

# Swap the core's clock gates to the SLVT ICGx8DC
# The RVT ICGx2 of the RTL takes 35 ps at SS in the tree, and up to 46,
# against 24 for a tree buffer, at the head of every gated branch, and those
# branches set the insertion delay. The ICGx8DC takes about 27 ps at 25 fF,
# and its edges match within 1.2 ps there, where the ICGx4DC loses 4.4 ps of
# high phase and cut the shortest high phase of the trunk's tree to 351 ps.
# The mux gates of the clock unit stay as the floorplan hook left them.
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
set swapped_gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx2_ASAP7_75t_R" || [string match u_clock.* [$inst getName]]} {
    continue
  }
  $inst swapMaster $gate_master
  incr swapped_gates
}
if {$swapped_gates == 0} {
  error "no core clock gate found to swap"
}
puts "pre_cts: $swapped_gates clock gates swapped to ICGx8DC_ASAP7_75t_SL"

# Move the test mux to the centre of the core
# The clock trunk starts at the test mux output, and its first inverter
# pair then stands beside it with no wire between them. With the mux at the
# clock ports, the 60 um from the first inverter up to the centre pair
# slowed the second inverter's input edge, and the pair cut the high phase
# by 3.6 ps at SS and 4.8 ps at FF. The long wire now lies ahead of the test
# mux clock gates, and the mux cell sizes set its share.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_area [$block getCoreArea]
set centre_x [expr {([$core_area xMin] + [$core_area xMax]) / 2}]
set centre_y [expr {([$core_area yMin] + [$core_area yMax]) / 2}]
set moved {}
foreach name $::env(CLOCK_ROOT_CELLS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "clock root cell $name is not in the design"
  }
  set offset [expr {[llength $moved] * round(1.08 * $dbu)}]
  $inst setLocation [expr {$centre_x - round(4.0 * $dbu) + $offset}] [expr {$centre_y - round(2.7 * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend moved $name
}
puts "pre_cts: [llength $moved] test mux cells moved to the centre of the core"

# Take the macros' clock pins off the core clock, so that the tree builder
# puts them on no macro tree of their own. Each pin is kept with the nearest
# flop on the same net, in a global because hooks are sourced inside a
# procedure. The hook after the tree clocks the pin beside that flop's leaf.
set ::fxs_macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {clk rclk wclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "macro clock pin [$inst getName]/$pin is unconnected"
    }

    # Find the nearest flop on the same clock net
    lassign [$iterm getAvgXY] ok x y
    set nearest ""
    foreach sink [$net getITerms] {
      set flop [$sink getInst]
      if {![string match *DFF* [[$flop getMaster] getName]] && ![string match SDF* [[$flop getMaster] getName]]} {
        continue
      }
      lassign [$sink getAvgXY] ok sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $sink
        set nearest_distance $distance
      }
    }
    if {$nearest eq ""} {
      error "no flop shares the clock net of [$inst getName]/$pin"
    }
    lappend ::fxs_macro_clock_pins [list [$inst getName] $pin [[$nearest getInst] getName] [[$nearest getMTerm] getName]]
    $iterm disconnect
  }
}
if {[llength $::fxs_macro_clock_pins] == 0} {
  error "no macro clock pin found"
}
puts "pre_cts: took [llength $::fxs_macro_clock_pins] macro clock pins off the core clock"
