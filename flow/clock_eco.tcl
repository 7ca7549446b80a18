# Clock gate ECO

# Swap the clock gates named in the ECO table on the routed layout
# The table is written by make clock-eco from this layout's own extracted
# wires. It may only exchange clock gates of one outline, whose pin and
# blockage shapes are the same, so the routing and the fill stay as they are
# and the timing that the search read is the timing of the result.
set block [ord::get_db_block]
set table [open $::env(CLOCK_ECO_FILE)]
set swapped 0
set entries 0
while {[gets $table line] >= 0} {
  if {[string trim $line] eq "" || [string match #* [string trim $line]]} {
    continue
  }
  lassign $line name cell
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "clock ECO table names $name as $cell, but the design has no such cell or the library no such master"
  }
  set old [$inst getMaster]
  if {![string match ICGx*DC_* [$old getName]] || ![string match ICGx*DC_* [$master getName]]
      || [$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "clock ECO table swaps $name from [$old getName] to [$master getName], which is not a clock gate of the same outline"
  }
  incr entries
  if {[$old getName] eq [$master getName]} {
    continue
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $kept
  incr swapped
}
close $table
puts "clock_eco: $swapped of $entries clock gates swapped from [file tail $::env(CLOCK_ECO_FILE)]"
