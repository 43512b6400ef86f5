# GRANT BROADCASTS
# Each tile's grant outputs reach the broadcast inputs of all eight tiles in
# one cycle, the top's part of the wakeup loop. Slew and length repair
# leaves chains of small buffers on these nets, up to 17 between the
# farthest tiles. Each net gets a chain of its own instead: a strong driver
# beside the source pin, and one repeater at each other tile column along
# the spine, which drives that column's north and south pins and the next
# repeater outwards. The chains are kept from later repairs.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set repeater_cell BUFx12f_ASAP7_75t_SL

proc is_buffer {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match BUF* $name] || [string match HB* $name]}
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Buffers between a net's driver and its loads in the tiles
proc tree_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![is_buffer $inst]} continue
    lappend found $inst
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend found {*}[tree_buffers [$out getNet]]
      }
    }
  }
  return $found
}

# Spine rows beside each row of tiles
set south_top 0
set north_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rs_tile"} continue
  if {[$inst getOrient] eq "R0"} {
    set south_top [expr {max($south_top, [[$inst getBBox] yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [[$inst getBBox] yMin])}]
  }
}
set south_row [expr {$south_top + round(2.0 * $dbu)}]
set north_row [expr {$north_bottom - round(2.0 * $dbu)}]

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rs_tile"} {
    lappend tiles $inst
  }
}
set trees 0
set removed 0
foreach inst $tiles {
  foreach iterm [$inst getITerms] {
    if {![string match grant_* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue

    # Take out the repair buffers, so that the pin drives all eight loads.
    # remove_buffers with no instance would strip every buffer of the design.
    set buffers [lmap buffer [tree_buffers $net] { $buffer getName }]
    if {[llength $buffers]} {
      set cells [get_cells $buffers]
      if {[llength $cells] != [llength $buffers]} {
        error "grant tree: [llength $buffers] buffers on [$net getName], [llength $cells] found by name"
      }
      remove_buffers $cells
      incr removed [llength $buffers]
    }
    set net [$iterm getNet]

    # Loads by tile column, ordered along the spine
    # The source's column is that of its own tile's broadcast input.
    set columns [dict create]
    set source_column ""
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      lassign [pin_centre $load] x y
      set column [expr {round(double($x) / $dbu / 10.0)}]
      dict lappend columns $column $load
      if {[$load getInst] eq $inst} {
        set source_column $column
      }
    }
    if {$source_column eq ""} {
      error "grant tree: [$net getName] does not reach its own tile"
    }
    lassign [pin_centre $iterm] source_x source_y
    set order [lsort -integer [dict keys $columns]]
    set left [lsort -integer -decreasing [lmap column $order { expr {$column < $source_column ? $column : [continue]} }]]
    set right [lmap column $order { expr {$column > $source_column ? $column : [continue]} }]

    # From the far end inwards, each repeater drives its column and the
    # repeater beyond it.
    set heads {}
    set kept {}
    foreach side [list $left $right] {
      set beyond {}
      foreach column [lreverse $side] {
        set loads [dict get $columns $column]
        lassign [pin_centre [lindex $loads 0]] x y
        set pins [lmap load $loads { get_pins [[$load getInst] getName]/[[$load getMTerm] getName] }]
        lappend pins {*}$beyond
        set repeater [insert_buffer -buffer_cell $repeater_cell -load_pins $pins \
          -location [list [expr {double($x) / $dbu}] [expr {double($south_row) / $dbu}]] \
          -buffer_name grant_repeater -net_name grant_span]
        lappend kept $repeater
        set beyond [get_pins -of_objects $repeater -filter "direction == input"]
      }
      lappend heads {*}$beyond
    }

    # The driver beside the source pin takes the source column and both
    # chains.
    set pins [lmap load [dict get $columns $source_column] { get_pins [[$load getInst] getName]/[[$load getMTerm] getName] }]
    lappend pins {*}$heads
    set source_row [expr {$source_y < ($south_top + $north_bottom) / 2 ? $south_row : $north_row}]
    set driver [insert_buffer -buffer_cell $repeater_cell -load_pins $pins \
      -location [list [expr {double($source_x) / $dbu}] [expr {double($source_row) / $dbu}]] \
      -buffer_name grant_driver -net_name grant_span]
    lappend kept $driver
    foreach cell $kept {
      set_dont_touch $cell
      set_dont_touch [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
    set_dont_touch [get_nets -of_objects [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
    incr trees
  }
}
puts "grant trees: $trees nets, $removed repair buffers taken out"
detailed_placement
