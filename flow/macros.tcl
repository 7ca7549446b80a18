# Macro placement

source [file join [file dirname [info script]] strip.tcl]

# Sort the macros by kind and index
set pair_macros [dict create]
set meta_macros [dict create]
set context_macros [dict create]
set calendar ""
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  switch $master {
    fakeram_256x128 {
      if {![regexp {bank([01])} $name -> bank] || ![regexp {pair\[?([0-9]+)} $name -> pair]} {
        error "payload macro $name names no bank and lane pair"
      }
      dict set pair_macros $bank,$pair $inst
    }
    fakeram7_256x32 {
      if {![regexp {bank([01])} $name -> bank]} {
        error "meta macro $name names no bank"
      }
      dict set meta_macros $bank $inst
    }
    fakeram7_64x256 {
      set calendar $inst
    }
    fakeregfile_32x46 {
      if {![regexp {([0-9]+)[^0-9]*$} $name -> index]} {
        error "context macro $name has no index"
      }
      dict set context_macros $index $inst
    }
  }
}
if {[dict size $pair_macros] != 20 || [dict size $meta_macros] != 2 || $calendar eq "" || [dict size $context_macros] != 4} {
  error [format "found %d payload, %d meta, %d calendar and %d context macros, wanted 20, 2, 1 and 4" \
    [dict size $pair_macros] [dict size $meta_macros] [expr {$calendar ne ""}] [dict size $context_macros]]
}

proc put {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Place each lane pair: bank 0 mirrored with pins east, bank 1 with pins west
for {set m 0} {$m < 10} {incr m} {
  lassign [strip::pair_span $m] lx ux
  put [dict get $pair_macros 0,$m] $lx $strip::row_ly MY
  put [dict get $pair_macros 1,$m] [expr {$ux - $strip::ram_w}] $strip::row_ly R0
}

# Place the calendar at the top of the center column, pins east
set west_x [expr {$strip::center_lx + $strip::back_gap / 2.0}]
put $calendar $west_x [expr {$strip::row_uy - $strip::calendar_h}] MY

# Place the context macros below it in two stacks, pins east
set context_x [list $west_x [expr {$west_x + $strip::calendar_w - $strip::context_w}]]
foreach index [lsort -integer [dict keys $context_macros]] slot {0 1 2 3} {
  set x [lindex $context_x [expr {$slot / 2}]]
  set y [expr {$strip::row_ly + ($slot % 2) * $strip::context_h}]
  put [dict get $context_macros $index] $x $y MY
}

# Stack the meta macros at the east side of the center column, pins west
# Leave four rows between them, because a wire to the pins of the lower one
# broke M4 spacing to the upper one where the two abutted.
set meta_x [expr {$strip::center_ux - $strip::back_gap / 2.0 - $strip::meta_w}]
set row_h [ord::dbu_to_microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
set meta_gap [expr {4 * $row_h}]
put [dict get $meta_macros 0] $meta_x [expr {$strip::row_ly - $meta_gap / 2.0}] R0
put [dict get $meta_macros 1] $meta_x [expr {$strip::row_ly + $strip::meta_h + $meta_gap / 2.0}] R0
