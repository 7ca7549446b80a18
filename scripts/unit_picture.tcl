# Layout picture by unit

# Read the views that the layout names
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_32x46 fakeram7_64x256} {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# Give each unit and the clock tree a highlight group and its colour
# The GUI fixes the colour of each group, so the legend repeats them here.
set legend {
  u_input     0 #00ff00
  u_context   7 #0000ff
  u_deskew    2 #00ffff
  u_scheduler 3 #ff00ff
  u_demux     4 #ff0000
  u_output    5 #008000
  u_config    6 #800080
  clock       1 #ffff00
}
foreach {unit group colour} $legend {
  set unit_group($unit) $group
}
set clock_group $unit_group(clock)

# Label the cells whose names carry their unit
# Synthesis keeps the hierarchy only in the names of registers, kept cells and
# macros. The clock muxes of u_clock are drawn with the clock tree.
set named 0
set anonymous {}
set clock_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] ne "CORE" && [$master getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  if {[string match clkbuf_* $name] || [string match u_clock.* $name]} {
    lappend clock_cells $name
  } elseif {[regexp {^(u_[a-z]+)\.} $name -> unit] && [info exists unit_group($unit)]} {
    set label($name) $unit_group($unit)
    incr unit_cells($unit)
    incr named
  } elseif {[$master getType] eq "CORE"} {
    lappend anonymous $name
  }
}
puts "Cells named by unit: $named, named by synthesis: [llength $anonymous], clock: [llength $clock_cells]"

# Stop where a unit of the legend has no cell, because its names have changed
foreach {unit group colour} $legend {
  if {$unit ne "clock" && ![info exists unit_cells($unit)]} {
    puts "Error: no cell of $unit in the layout"
    exit 1
  }
}

# Collect the neighbours of every cell over its signal nets
# Nets of high fanout (resets, scan enable, broadcasts) are left out, because
# they tie every unit together.
set max_terms 24
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] > $max_terms} {
    continue
  }
  set members {}
  foreach iterm $iterms {
    lappend members [[$iterm getInst] getName]
  }
  foreach member $members {
    if {![info exists label($member)]} {
      lappend neighbours($member) {*}$members
    }
  }
}

# Give each cell named by synthesis the unit most of its neighbours have
# Labels spread one net per pass, so that a cell takes the unit of the
# registers nearest to it in the netlist.
set unlabelled $anonymous
for {set pass 1} {[llength $unlabelled] > 0 && $pass <= 40} {incr pass} {
  set found {}
  set remaining {}
  foreach name $unlabelled {
    array unset votes
    set best -1
    set best_votes 0
    if {[info exists neighbours($name)]} {
      foreach member $neighbours($name) {
        if {[info exists label($member)]} {
          set group $label($member)
          set count [incr votes($group)]
          if {$count > $best_votes} {
            set best $group
            set best_votes $count
          }
        }
      }
    }
    if {$best >= 0} {
      lappend found $name $best
    } else {
      lappend remaining $name
    }
  }
  if {[llength $found] == 0} {
    break
  }
  foreach {name group} $found {
    set label($name) $group
  }
  set unlabelled $remaining
}
puts "Cells labelled through the netlist in [expr {$pass - 1}] passes, [llength $unlabelled] left without a unit"

# Colour the standard cells by unit and the clock tree on top
# Macros keep their outline, so they stand out from the cell rows.
foreach name [array names label] {
  if {[[[$block findInst $name] getMaster] getType] eq "CORE"} {
    gui::highlight_inst $name $label($name)
  }
}
foreach name $clock_cells {
  gui::highlight_inst $name $clock_group
}
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![string match clknet_leaf_* [$net getName]]} {
    gui::highlight_net [$net getName] $clock_group
    incr clock_nets
  }
}
puts "Clock nets above the leaf buffers: $clock_nets"

# Hide the layers, the pins and the physical cells
# The cells and the clock wires are drawn by their highlight alone.
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Shape Types/Pins" visible false

# Write the legend below the die
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set legend_y -8.0
set step [expr {$die_width / ([llength $legend] / 3)}]
set x [expr {$step / 2}]
foreach {unit group colour} $legend {
  if {$unit eq "clock"} {
    set unit "u_clock and tree"
  }
  add_label -position [list $x $legend_y] -color $colour -size 18 $unit
  set x [expr {$x + $step}]
}

# Save the die and the legend
# The first save after loading can fail while the view is still being laid
# out, so try again a few times.
set area [list -2 -16 [expr {$die_width + 2}] [expr {$die_height + 2}]]
set width 1600.0
if {[info exists ::env(LAYOUT_WIDTH)]} {
  set width $::env(LAYOUT_WIDTH)
}
set resolution [expr {($die_width + 4) / double($width)}]
file delete $::env(LAYOUT_IMAGE)
for {set attempt 0} {$attempt < 5 && ![file exists $::env(LAYOUT_IMAGE)]} {incr attempt} {
  gui::fit
  save_image -area $area -resolution $resolution $::env(LAYOUT_IMAGE)
}
if {![file exists $::env(LAYOUT_IMAGE)]} {
  puts "Error: no picture written"
  exit 1
}
puts "Picture: $::env(LAYOUT_IMAGE)"
exit
