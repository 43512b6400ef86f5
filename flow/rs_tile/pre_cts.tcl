# CLOCK WIRES
# The platform estimates clock wires at a thin layer's resistance. The tree
# is routed on M4 and M5, so its wires are estimated as M5.
set_wire_rc -clock -layer M5

# TILE GATE
# The tree starts at the tile gate. It is moved under the clock pin, at the
# centre of the spine edge, so that the trunk enters the tile there.
set block [ord::get_db_block]
set gate [$block findInst u_tile_gate.u_icg]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set top_row 0
foreach row [$block getRows] {
  set top_row [expr {max($top_row, [[$row getBBox] yMin])}]
}
set gate_width [[$gate getMaster] getWidth]
$gate setLocation [expr {$pin_x - $gate_width / 2}] $top_row
$gate setPlacementStatus PLACED
detailed_placement
puts "tile gate at [$gate getLocation]"
