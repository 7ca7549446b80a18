# Clock cell sizes

# Resize the clock path cells named in the size table
# The table gives each cell of the mux chain, the trunk and the local trees
# that the duty-cycle budget needs at a size other than the flow's own. It
# is written by make clock-sizes from a routed layout with its extracted
# wires, since the estimates at this stage read the trunk's phases 1 to 2 ps
# off. A cell that the table names but the design lacks fails the step: the
# table then belongs to another tree and must be written again.
set block [ord::get_db_block]
set table [open $::env(CLOCK_SIZES_FILE)]
set resized 0
set entries 0
while {[gets $table line] >= 0} {
  if {[string trim $line] eq "" || [string match #* [string trim $line]]} {
    continue
  }
  lassign $line name cell
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "clock size table names $name as $cell, but the design has no such cell or the library no such master"
  }
  set old [[$inst getMaster] getName]
  if {[regsub {[0-9p]+[A-Za-z]*_ASAP7_75t_SL$} $old ""] ne [regsub {[0-9p]+[A-Za-z]*$} $cell ""]} {
    error "clock size table changes the function of $name ($old to $cell)"
  }
  incr entries
  if {$old eq [$master getName]} {
    continue
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $kept
  incr resized
}
close $table
puts "clock_sizes: $resized of $entries clock cells resized from [file tail $::env(CLOCK_SIZES_FILE)]"
