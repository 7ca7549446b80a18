# After the floorplan

source [file join [file dirname [info script]] scan_swap.tcl]

# Keep the clock unit's gates as the RTL places them. Their sizes and flavors
# pair the rise and fall delays of the clock muxes, and a resized or copied
# cell there shortens a core_clk phase.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match u_clock.* [$inst getName]] && [regexp {^(ICG|NOR2|NAND2|INV|AO21)} $master]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
if {$kept == 0} {
  error "no clock unit cell found to keep"
}
puts "post_floorplan: kept $kept clock unit cells"
