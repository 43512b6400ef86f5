# GEOMETRY
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set margin_x $::env(TOP_MARGIN_X)
set margin_y $::env(TOP_MARGIN_Y)
set channel $::env(TILE_CHANNEL)
set spine $::env(SPINE_HEIGHT)
set band $::env(SPINE_BAND)

# TILES
# Tile N serves pipe N. Tiles 0 to 3 form the south row as drawn, west to
# east, and tiles 4 to 7 the north row, mirrored about the x axis so that
# every pin edge faces the spine.
set tiles [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rs_tile"} continue
  $inst getName
}]]
set master [[ord::get_db] findMaster rs_tile]
set tile_width [expr {double([$master getWidth]) / $dbu}]
set tile_height [expr {double([$master getHeight]) / $dbu}]
set spine_bottom [expr {$margin_y + $tile_height}]
set spine_top [expr {$spine_bottom + $spine}]
set columns {}
foreach name $tiles {
  regexp {(\d+)$} $name -> index
  set column [expr {$index % 4}]
  set x [expr {$margin_x + $column * ($tile_width + $channel)}]
  lappend columns $x
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x $margin_y] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list $x $spine_top] -orientation MX -exact
  }
  [$block findInst $name] setPlacementStatus FIRM
}
set columns [lsort -real -unique $columns]

# FILL BUS BAND
# No cell sits in the middle of the spine, so that M2 there is free for the
# fill bus from end to end: the rows there are removed, and a placement
# blockage marks the band.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_bottom [expr {round(($spine_bottom + ($spine - $band) / 2) * $dbu)}]
set band_bottom [expr {$band_bottom - $band_bottom % (2 * $row_height)}]
set band_top [expr {$band_bottom + round($band * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $band_top && [$box yMax] > $band_bottom} {
    odb::dbRow_destroy $row
  }
}
odb::dbBlockage_create $block [$die xMin] $band_bottom [$die xMax] $band_top

# PINS
# Dispatch and credits enter from the north over the two middle columns, and
# run down over the north tiles on M7. Issue leaves on the south edge, each
# pipe over the column of its tile. Wakeup, cancel, AHB, the fabric clock and
# the fill output leave east, store events and the fill input west, all at
# the height of the spine. Scan ports sit on the north edge: scan_en,
# test_mode and the top's own chains over the outer columns, and the
# tile chains over their tiles.
proc edge_names {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL"} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}
proc span {from to} {
  format %.3f-%.3f $from $to
}

set middle_left [lindex $columns 1]
set middle_right [expr {[lindex $columns 2] + $tile_width}]
set clock_x [expr {1.728 * round(($middle_left + $middle_right) / 2 / 1.728) + 0.016}]
# The clock pin has M7's least width, one that the layer's width table
# allows, and lies wholly inside the die.
place_pin -pin_name core_clk -layer M7 -location [list $clock_x [expr {$die_height - 0.432}]] -pin_size {0.032 0.864}
set_io_pin_constraint -pin_names [edge_names $block {disp_* core_rst_n credit_*}] \
  -region top:[span $middle_left $middle_right]
# These patterns are read as lists, hence the doubled backslashes.
set_io_pin_constraint -pin_names [edge_names $block {scan_en test_mode scan_in\\[1[6-9]\\]}] \
  -region top:[span [lindex $columns 0] [expr {[lindex $columns 0] + $tile_width}]]
set_io_pin_constraint -pin_names [edge_names $block {scan_out\\[1[6-9]\\]}] \
  -region top:[span [lindex $columns 3] [expr {[lindex $columns 3] + $tile_width}]]

# Scan bits 2N and 2N+1 serve tile N. Its scan pins sit over its own
# column, so that a south tile's scan_out runs straight up on M7 rather than
# across the die to the far column.
for {set tile 0} {$tile < 8} {incr tile} {
  set x [lindex $columns [expr {$tile % 4}]]
  set names {}
  foreach bit [list [expr {2 * $tile}] [expr {2 * $tile + 1}]] {
    lappend names [format {scan_in\[%d\]} $bit] [format {scan_out\[%d\]} $bit]
  }
  set_io_pin_constraint -pin_names [edge_names $block $names] \
    -region top:[span [expr {$x + $tile_width / 4}] [expr {$x + 3 * $tile_width / 4}]]
}

# Issue bits are grouped by pipe: bit i of a bus of 8 w bits is pipe i / w.
proc bus_bits {block bus} {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp [format {^%s\[(\d+)\]$} $bus] [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}
set buses {issue_valid issue_uop issue_load issue_store issue_dest_valid issue_dest_tag
  issue_src1_tag issue_src2_tag issue_sptr issue_age issue_mask}
for {set pipe 0} {$pipe < 8} {incr pipe} {
  set names {}
  foreach bus $buses {
    set bits [bus_bits $block $bus]
    set width [expr {[llength $bits] / 8}]
    lappend names {*}[lrange $bits [expr {$pipe * $width}] [expr {($pipe + 1) * $width - 1}]]
  }
  set x [lindex $columns [expr {$pipe % 4}]]
  set half [expr {$pipe < 4 ? 0 : $tile_width / 2}]
  set_io_pin_constraint -pin_names $names -region bottom:[span [expr {$x + $half}] [expr {$x + $half + $tile_width / 2}]]
}

set spine_span [span $spine_bottom $spine_top]
set_io_pin_constraint -pin_names [edge_names $block {wake_* cancel_* ahb_* fabric_* fill_out_*}] -region right:$spine_span
set_io_pin_constraint -pin_names [edge_names $block {stq_* fill_in_*}] -region left:$spine_span
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks
