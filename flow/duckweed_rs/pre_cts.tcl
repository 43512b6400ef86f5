# CLOCK WIRES
# The trunk and the spine branches are routed on the upper layers, so clock
# wires are estimated as M5.
set_wire_rc -clock -layer M5

# ROOT GATE
# The core clock enters at the north edge over the middle channel and runs
# down it to the root gate, which is moved to the centre of the spine so that
# the trunk to the four tile columns is balanced.
set block [ord::get_db_block]
set south_top 0
set north_bottom [[$block getDieArea] yMax]
set west [[$block getDieArea] xMax]
set east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rs_tile"} continue
  set box [$inst getBBox]
  set west [expr {min($west, [$box xMin])}]
  set east [expr {max($east, [$box xMax])}]
  if {[$inst getOrient] eq "R0"} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set gate [$block findInst u_root_gate.u_icg]
set x [expr {($west + $east) / 2 - [[$gate getMaster] getWidth] / 2}]
set y [expr {($south_top + $north_bottom) / 2}]
$gate setLocation $x $y
$gate setPlacementStatus PLACED
detailed_placement
puts "root gate at [$gate getLocation], spine [expr {$south_top / 1000.0}] to [expr {$north_bottom / 1000.0}] um"
