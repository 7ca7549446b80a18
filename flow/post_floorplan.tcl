# After the floorplan

source [file join [file dirname [info script]] scan_swap.tcl]

# Buffer the clock and reset ports, which drive only kept cells of the clock
# unit and so get no buffer from the placer's own port buffering
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
foreach port {clk_hi clk_lo scan_clk rst_n} {
  set net [[$block findBTerm $port] getNet]
  set buffer [odb::dbInst_create $block $master "${port}_port_buffer"]
  set buffered [odb::dbNet_create $block "${port}_buffered"]
  foreach load [$net getITerms] {
    $load disconnect
    $load connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  $buffer setDoNotTouch 1
}
global_connect
puts "post_floorplan: buffered the clock and reset ports"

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
