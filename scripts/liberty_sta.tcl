# Block timing behind sampled timing model arcs

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(LIBERTY_CORNER)

# Read one corner of every Vt flavour and the macros
foreach vt {LVT RVT SLVT} {
  set libs [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]
  if {[llength $libs] == 0} {
    error "liberty_sta: no $vt Liberty for corner $corner"
  }
  foreach lib $libs {
    read_liberty $lib
  }
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_32x46 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(LIBERTY_ODB)
read_spef $::env(LIBERTY_SPEF)

# Read the mode's constraints without the input driver, as for the timing
# models, so that each port's slew is the one set below
rename set_driving_cell {}
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(LIBERTY_SDC)
set_propagated_clock [all_clocks]
set_load 0 [all_outputs]

# Read the sampled arcs
set stream [open $::env(LIBERTY_ARCS) r]
set arcs {}
foreach line [split [read $stream] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set arc [split $line "\t"]
  if {[llength $arc] != 6 || [lindex $arc 0] ni {setup hold output_late output_early tree_max tree_min}} {
    error "liberty_sta: unread arc line: $line"
  }
  lappend arcs $arc
}
close $stream
puts "liberty_sta: corner $corner, [llength $arcs] arcs"

set out [open $::env(LIBERTY_OUT) w]
puts $out "kind\tpin\tclock\tedge\tfigure\tendpoint"

# Time one port arc against a clock edge at the port with zero latency
proc time_port_arc {out kind pin clock edge clock_slew data_slew} {
  set port [get_ports $pin]
  if {$port eq ""} {
    error "liberty_sta: no port $pin"
  }
  set_input_transition $clock_slew [get_ports $clock]

  switch $kind {
    setup - hold {
      set_input_transition $data_slew $port
      set_input_delay 0 -clock $clock $port
      set delay [expr {$kind eq "setup" ? "max" : "min"}]
      set ends [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1]
    }
    output_late - output_early {
      set_output_delay 0 -clock $clock $port
      set delay [expr {$kind eq "output_late" ? "max" : "min"}]
      set ends [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1]
    }
  }
  if {[llength $ends] != 1} {
    error "liberty_sta: $kind $edge of $pin has [llength $ends] paths"
  }

  # Convert the path's times from seconds to the library's unit
  set end [lindex $ends 0]
  foreach field {data_arrival_time target_clk_arrival target_clk_time margin crpr} {
    set time($field) [sta::time_sta_ui [$end $field]]
  }
  set arrival $time(data_arrival_time)
  set latency [expr {$time(target_clk_arrival) - $time(target_clk_time)}]

  # Take the raw check without uncertainty, as the model holds it
  switch $kind {
    setup {
      set figure [expr {$arrival + $time(margin) - $latency - $time(crpr)}]
    }
    hold {
      set figure [expr {$latency + $time(margin) - $arrival - $time(crpr)}]
    }
    default {
      set figure $arrival
    }
  }
  set endpoint [get_full_name [$end pin]]
  puts $out [join [list $kind $pin $clock $edge [format %.3f $figure] $endpoint] "\t"]
}

# Time the input checks with the derates, which the model's checks carry
foreach arc $arcs {
  if {[lindex $arc 0] in {setup hold}} {
    time_port_arc $out {*}$arc
  }
}

# Time the output delays and the clock tree without derates. The model's
# delay arcs leave them out, and the top's own derates then scale them.
unset_timing_derate
foreach arc $arcs {
  if {[lindex $arc 0] in {output_late output_early}} {
    time_port_arc $out {*}$arc
  }
}
foreach arc $arcs {
  lassign $arc kind pin clock edge clock_slew
  if {$kind ni {tree_max tree_min}} {
    continue
  }
  set_input_transition $clock_slew [get_ports $pin]
  with_output_to_variable text { report_clock_latency -clock $clock -digits 3 }
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$} $line -> early late]} {
      lappend found [list $early $late]
    }
  }
  if {[llength $found] != 2} {
    error "liberty_sta: report_clock_latency of $clock gave [llength $found] latency lines, not 2"
  }
  lassign [lindex $found [expr {$edge eq "rise" ? 0 : 1}]] early late
  set figure [expr {$kind eq "tree_max" ? $late : $early}]
  puts $out [join [list $kind $pin $clock $edge [format %.3f $figure] -] "\t"]
}
close $out
puts "liberty_sta: figures written to $::env(LIBERTY_OUT)"
