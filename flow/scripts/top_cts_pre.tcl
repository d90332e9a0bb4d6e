# Before the clock tree: the clock mux cells go beside the clock pins

# The placer pulls the mux output cell towards the tree it drives, so the net from the
# OR gate to the mux crossed about a millimetre (1 ns at the slow corner). Every clock
# cell of the mux is moved next to the clk_a pin and legalized there.
set block [ord::get_db_block]
set pin_box [[lindex [[$block findBTerm clk_a] getBPins] 0] getBBox]
set pin_x [$pin_box xMin]
set pin_y [$pin_box yMin]
set step [ord::microns_to_dbu 6.0]

set offset 1
foreach name {u_clock_mux.u_gate_a.u_cell u_clock_mux.u_gate_b.u_cell u_clock_mux.u_join
              u_clock_mux.u_core_select.u_mux u_aclk_select.u_mux} {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    utl::error FLW 920 "Clock cell $name is missing."
  }
  $inst setLocation [expr {$pin_x - 4 * $step}] [expr {$pin_y + ($offset - 3) * $step}]
  $inst setPlacementStatus PLACED
  incr offset
}
detailed_placement
