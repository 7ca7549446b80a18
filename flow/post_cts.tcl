# After the clock tree

# Clock the clock unit's own flops and gates straight from their source
# clocks. The tree builder balances them with the core registers behind the
# muxes, about 500 ps down a chain of buffers, while the gates that their
# enables drive stay at the port, so each mux would lose that time on its own
# enable path. No path joins them to the core registers.
set block [ord::get_db_block]
set core_net [[[$block findInst u_clock.u_test_mux.u_combine.g_nand.u_nand] findITerm Y] getNet]
set moved 0
foreach inst [$block getInsts] {
  if {![string match u_clock.* [$inst getName]]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {![$pin isInputSignal] || $net eq "NULL"} {
      continue
    }

    # Walk back through the tree's buffers to the net they start from
    set source $net
    while {[set driver [$source getFirstOutput]] ne "NULL" && [string match clkbuf_* [[$driver getInst] getName]]} {
      set source [[[$driver getInst] findITerm A] getNet]
    }
    if {$source eq $net || $source eq $core_net} {
      continue
    }
    if {$driver ne "NULL" && [string match clktrunk_* [[$driver getInst] getName]]} {
      continue
    }
    $pin disconnect
    $pin connect $source
    incr moved
  }
}

# Remove the tree buffers that drive nothing now
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set found 1
  }
}
puts "post_cts: $moved clock unit pins moved to their source clocks, $removed tree buffers removed"

# Clock each macro pin from a copy of the leaf buffer of the flop kept for it,
# driven by the same net as that buffer. A macro clock pin loads as much as
# fifty flops, so a pin hung on the leaf net itself slows that whole leaf.
set index 0
foreach entry $::fxs_macro_clock_pins {
  lassign $entry inst_name pin flop_name flop_pin
  set flop [$block findInst $flop_name]
  if {$flop eq "NULL"} {
    error "flop $flop_name, kept for $inst_name/$pin, is gone after the tree"
  }
  set leaf [[$flop findITerm $flop_pin] getNet]
  set leaf_driver [$leaf getFirstOutput]
  if {$leaf_driver eq "NULL" || [[$leaf_driver getInst] getMaster] eq "NULL"} {
    error "leaf net [$leaf getName] of $flop_name has no driving cell"
  }
  set leaf_buffer [$leaf_driver getInst]
  set input [lindex [lmap iterm [$leaf_buffer getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }] 0]

  # Place the copy at the macro's clock pin
  set copy [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_macro_$index"]
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  foreach iterm [$copy getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect [$input getNet]
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  set macro_pin [[$block findInst $inst_name] findITerm $pin]
  $macro_pin connect $net
  lassign [$macro_pin getAvgXY] ok x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  puts "post_cts: $inst_name/$pin on [$copy getName], a copy of [$leaf_buffer getName]"
  incr index
}
global_connect

# Read the constraints again with the tree built, so that port delays count
# from it
set ::clock_tree_built 1
read_sdc $::env(FXS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance the taps of the clock trunk, then legalize the new cells
source [file join [file dirname [info script]] trunk_balance.tcl]
source [file join [file dirname [info script]] clock_sizes.tcl]
detailed_placement
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement
