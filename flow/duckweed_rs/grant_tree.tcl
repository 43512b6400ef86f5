# GRANT BROADCASTS
# Each tile's grant outputs reach the broadcast inputs of all eight tiles in
# one cycle, the top's part of the wakeup loop. Slew and length repair
# leaves chains of small buffers and inverter pairs on these nets, up to 17
# stages between the farthest tiles. Each net gets a chain of its own instead: a strong driver
# beside the source pin, and one repeater at each other tile column along
# the spine, which drives that column's north and south pins and the next
# repeater outwards. The chains are kept from later repairs.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set repeater_cell BUFx12f_ASAP7_75t_SL

proc is_repeater {inst} {
  set name [[$inst getMaster] getName]
  regexp {^(BUF|HB|INV|CKINV)} $name
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Repeaters between a net's driver and its other loads, and those loads:
# {repeaters pins}. Inverters count as repeaters, so a load must lie behind
# an even number of them.
proc repeater_tree {net inversions} {
  set repeaters {}
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || ![is_repeater $inst] || [output_net $inst] eq "NULL"} {
      if {$inversions % 2} {
        error "grant tree: [$inst getName]/[[$iterm getMTerm] getName] lies behind an odd number of inverters"
      }
      lappend pins $iterm
      continue
    }
    set inverting [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
    lassign [repeater_tree [output_net $inst] [expr {$inversions + $inverting}]] below_repeaters below_pins
    lappend repeaters $inst {*}$below_repeaters
    lappend pins {*}$below_pins
  }
  list $repeaters $pins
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

    # Take out the repair buffers and inverters, so that the pin drives all
    # eight loads.
    lassign [repeater_tree $net 0] repeaters pins
    set inner_nets {}
    foreach repeater $repeaters {
      foreach pin [$repeater getITerms] {
        if {[$pin getNet] ne "NULL" && [$pin getNet] ne $net} {
          lappend inner_nets [$pin getNet]
        }
        $pin disconnect
      }
      odb::dbInst_destroy $repeater
    }
    foreach pin $pins {
      if {[$pin getNet] ne $net} {
        $pin disconnect
        $pin connect $net
      }
    }
    foreach inner [lsort -unique $inner_nets] {
      if {[llength [$inner getITerms]] == 0 && [llength [$inner getBTerms]] == 0} {
        odb::dbNet_destroy $inner
      }
    }
    incr removed [llength $repeaters]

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
puts "grant trees: $trees nets, $removed repair buffers and inverters taken out"
detailed_placement
