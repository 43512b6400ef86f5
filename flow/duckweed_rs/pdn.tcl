# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMP ARRAY
# Bumps sit on a 50 um grid centred on the die, each with its 16 um pad
# inside the die, VDD and VSS alternating along rows and columns. Every bump
# column gets an M9 strap of each net under its pads, and every bump row an
# M8 strap of each net, so that each bump feeds a strap of its own net.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD)
proc first_bump {low high pitch pad} {
  set count [expr {int(floor(($high - $low - $pad) / $pitch)) + 1}]
  expr {$low + ($high - $low - ($count - 1) * $pitch) / 2.0}
}
set first_column [first_bump [expr {[$die xMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] $pitch $pad]
set first_row [first_bump [expr {[$die yMin] / double($dbu)}] [expr {[$die yMax] / double($dbu)}] $pitch $pad]
set strap 1.6
set gap 3.2
set column_offset [expr {$first_column - $strap - $gap / 2 - [$core xMin] / double($dbu)}]
set row_offset [expr {$first_row - $strap - $gap / 2 - [$core yMin] / double($dbu)}]

# TOP GRID
# M1 and M2 rails under the spine and channel rows, M7 straps over the whole
# die that land on the tiles' M6 pins, and the M8 and M9 straps of the bumps.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.16 -pitch 10.8 -offset 2.7
# A pair of M8 and M9 straps also runs halfway between bump rows and
# columns and near the die's edges, so that no cell is more than a quarter
# of the bump pitch of M7 away from an M8 strap. With straps at the bumps alone, the drop reached
# 4.8% in the north of the middle channel, 20 to 30 um of M7 from the
# nearest M8 strap.
set half [expr {$pitch / 2.0}]
add_pdn_stripe -grid top -layer M8 -width $strap -spacing $gap -pitch $half -offset [expr {fmod($row_offset, $half)}]
add_pdn_stripe -grid top -layer M9 -width $strap -spacing $gap -pitch $half -offset [expr {fmod($column_offset, $half)}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILE PINS
# The tiles' M6 supply pins join the M7 straps that cross them. The via
# arrays keep 0.34 um between cuts, since the default spacing breaks the
# V6 rule.
define_pdn_grid -name tiles -macro -cells rs_tile -grid_over_pg_pins -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}
