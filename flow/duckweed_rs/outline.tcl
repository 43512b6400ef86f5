# SPINE HEIGHT
# The spine is sized by the wires that cross it beside the crossbar, where
# the allocation buses of the four tiles on one side, the grant broadcasts of
# all eight tiles and the shared event buses run side by side. The fill bus
# runs apart on M2 in a cell-free band; all other wires take M4 and M6.
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set tile [$db findMaster rs_tile]

proc pin_count {master patterns} {
  set count 0
  foreach mterm [$master getMTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$mterm getName]]} {
        incr count
        break
      }
    }
  }
  return $count
}

set fill_wires 0
foreach bterm [$block getBTerms] {
  if {[string match fill_in_* [$bterm getName]]} {
    incr fill_wires
  }
}
set allocation [pin_count $tile {alloc0_* alloc1_*}]
set broadcast [pin_count $tile {grant_*}]
set shared [pin_count $tile {ext_* stq_* cancel_pipe* flush_* core_rst_n}]
set returns [pin_count $tile {busy free_count* drop_count*}]
set cut_wires [expr {4 * $allocation + 8 * $broadcast + $shared + 4 * $returns}]

# Usable share of the tracks: SPINE_TRACK_USE on M4 and M6, which also
# carry vias and pins, and 80% on M2 in the band, which holds one straight bus.
set tracks_per_um 0.0
foreach layer {M4 M6} {
  set tracks_per_um [expr {$tracks_per_um + $::env(SPINE_TRACK_USE) * $dbu / [[$tech findLayer $layer] getPitch]}]
}
set band_tracks_per_um [expr {0.8 * $dbu / [[$tech findLayer M2] getPitch]}]
set row_pair 0.54
set band [expr {$row_pair * ceil($fill_wires / $band_tracks_per_um / $row_pair)}]
set logic_rows $::env(SPINE_LOGIC_HEIGHT)
set spine [expr {max($cut_wires / $tracks_per_um, $band + 2 * $logic_rows)}]
set spine [expr {$row_pair * ceil($spine / $row_pair)}]
puts [format "Spine: %d wires across the cut at %.1f tracks/um, %d fill wires in a %.2f um band: %.2f um" \
  $cut_wires $tracks_per_um $fill_wires $band $spine]

# DIE
# Two rows of four tiles with channels between the columns, and a margin of
# rows all round for the port buffers.
set tile_width [expr {double([$tile getWidth]) / $dbu}]
set tile_height [expr {double([$tile getHeight]) / $dbu}]
set channel $::env(TILE_CHANNEL)
set die_width [expr {2 * $::env(TOP_MARGIN_X) + 4 * $tile_width + 3 * $channel}]
set die_height [expr {2 * $::env(TOP_MARGIN_Y) + 2 * $tile_height + $spine}]
set edge 0.54
set die_width [format %.3f $die_width]
set die_height [format %.3f $die_height]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $edge $edge [expr {$die_width - $edge}] [expr {$die_height - $edge}]]
unset -nocomplain ::env(CORE_UTILIZATION)
set ::env(SPINE_HEIGHT) $spine
set ::env(SPINE_BAND) $band
puts [format "Die %.3f x %.3f um, aspect %.3f" $die_width $die_height [expr {$die_height / $die_width}]]
