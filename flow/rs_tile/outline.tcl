# TILE OUTLINE
# The core is sized from the cell area with every DFFHQN flop counted as the
# SDFH flop that replaces it after the floorplan, so that the starting
# utilization is that of the scan design.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> size flavour]} {
    set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set utilization $::env(TILE_UTILIZATION)
set aspect $::env(TILE_ASPECT)
set margin $::env(TILE_MARGIN)
set core_area [expr {$cell_area / ($utilization / 100.0)}]

# The width steps on a 0.432 um grid, which keeps the sites and the vertical
# tracks aligned wherever the top places the tile, and the height on whole
# row pairs. Of the widths near the ideal one, the outline that comes
# closest to the utilization without being squatter than the aspect is kept.
set ideal [expr {sqrt($core_area / $aspect) + 2 * $margin}]
set best {}
for {set step -4} {$step <= 4} {incr step} {
  set width [expr {0.432 * (round($ideal / 0.432) + $step)}]
  set height [expr {max($width * $aspect, $core_area / ($width - 2 * $margin) + 2 * $margin)}]
  set height [expr {0.54 * ceil($height / 0.54 - 1e-9)}]
  set spare [expr {($width - 2 * $margin) * ($height - 2 * $margin) - $core_area}]
  if {![llength $best] || $spare < [lindex $best 0]} {
    set best [list $spare $width $height]
  }
}
lassign [lmap value $best { format %.3f $value }] spare die_width die_height
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
unset -nocomplain ::env(CORE_UTILIZATION)
puts [format "Tile outline %.3f x %.3f um, %.1f um2 of scan cells, utilization %.1f%%" \
  $die_width $die_height $cell_area [expr {100 * $cell_area / ($die_width - 2 * $margin) / ($die_height - 2 * $margin)}]]
