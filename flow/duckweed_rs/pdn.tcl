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
# Straps are 2 um wide, the most that M8 and M9 allow.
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
set strap 2.0
set gap 2.0
set column_offset [expr {$first_column - $strap - $gap / 2 - [$core xMin] / double($dbu)}]
set row_offset [expr {$first_row - $strap - $gap / 2 - [$core yMin] / double($dbu)}]

# TOP GRID
# M1 and M2 rails under the spine and channel rows, M7 straps over the whole
# die that land on the tiles' M6 pins, and the M8 and M9 straps of the bumps.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set m7_pitch 10.8
set m7_offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.16 -pitch $m7_pitch -offset $m7_offset

# CHANNEL STRAPS
# A channel is 11.664 um wide, so the M7 pitch leaves one pair of straps in
# it, and the cells on its far side hang on up to 9 um of rail. The clock
# trunk and the dispatch registers in the north of the middle channel
# dropped 8.6 mV along the rails alone. Each channel therefore gets one more
# pair, halfway between the pairs of the pitch, where it fits. The straps
# run over the spine too but not over the tiles, whose tracks the top needs.
set core_x [expr {[$core xMin] / double($dbu)}]
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rs_tile"} {
    lappend edges [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] xMax] / double($dbu)}]
  }
}
set edges [lsort -real -unique $edges]
foreach {west east} [lrange $edges 1 end-1] {
  set step [expr {ceil(($west - $core_x - $m7_offset - $m7_pitch / 2) / $m7_pitch)}]
  set offset [expr {$m7_offset + $m7_pitch / 2 + $step * $m7_pitch}]
  if {$core_x + $offset + 2 * 0.544 + 2.156 <= $east} {
    add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch $m7_pitch -offset $offset -number_of_straps 1
  }
}

# M8 and M9 are thin (0.4 ohm a square), so the bump straps repeat at a
# quarter of the bump pitch, which puts 4 um of each net on both layers in
# every 25 um. With one 1.6 um strap of each net every 25 um, the cells
# beside a via stack in the north of the middle channel dropped 16.5 mV.
set quarter [expr {$pitch / 4.0}]
add_pdn_stripe -grid top -layer M8 -width $strap -spacing $gap -pitch $quarter -offset [expr {fmod($row_offset, $quarter)}]
add_pdn_stripe -grid top -layer M9 -width $strap -spacing $gap -pitch $quarter -offset [expr {fmod($column_offset, $quarter)}]

# The stacks from the rails to M7 keep their cuts 78 nm apart. The default
# arrays put V6 cuts 34 nm apart, and the V6 rule wants 45 nm.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILE PINS
# The tiles' M6 supply pins join the M7 straps that cross them. The via
# arrays keep 0.34 um between cuts, since the default spacing breaks the
# V6 rule.
define_pdn_grid -name tiles -macro -cells rs_tile -grid_over_pg_pins -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}
