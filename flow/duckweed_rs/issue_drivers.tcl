# ISSUE DRIVERS
# The issue outputs leave each tile through its small port buffer and run
# from the spine to the south edge on M7, 90 um and more. Where the first
# repeater sits far down that wire, the tile's buffer drives some 25 fF of
# resistive wire, which its timing view can only take as a lumped load. A
# strong buffer beside each tile pin takes the wire instead, so that the
# tile drives a short stub. The buffers are kept from later repairs, which
# still repeat the wire behind them.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set issue_cell $::env(ISSUE_DRIVER_CELL)

# Spine rows beside each row of tiles
set south_top 0
set north_bottom [[$block getDieArea] yMax]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rs_tile"} continue
  lappend tiles $inst
  if {[$inst getOrient] eq "R0"} {
    set south_top [expr {max($south_top, [[$inst getBBox] yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [[$inst getBBox] yMin])}]
  }
}
set south_row [expr {double($south_top) / $dbu + 2.0}]
set north_row [expr {double($north_bottom) / $dbu - 2.0}]

set drivers 0
foreach inst $tiles {
  foreach iterm [$inst getITerms] {
    if {![string match issue_* [[$iterm getMTerm] getName]] || ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set box [$iterm getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {[$inst getOrient] eq "R0" ? $south_row : $north_row}]
    set driver [insert_buffer -buffer_cell $issue_cell -net [$net getName] -location [list $x $y] \
      -buffer_name issue_driver -net_name issue_wire]
    set_dont_touch $driver
    set_dont_touch [get_nets -of_objects [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
    incr drivers
  }
}
puts "issue drivers: $drivers tile pins"
if {$drivers == 0} {
  error "issue drivers: no issue output of a tile found"
}
detailed_placement
