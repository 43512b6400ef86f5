# PIN GROUPS
# Every signal pin is on the spine edge (the top edge as drawn). The
# allocation buses come from the crossbar at the centre of the spine, so they
# take the middle of the edge, away from the middle channel's mouth. From
# left to right: issue, then reset, scan, store events, cancel and external
# wakeups, then grant and credits, allocation and flush, and the broadcasts.
# Each group gets a share of the edge in proportion to its pin count.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set left [expr {double([$die xMin]) / $dbu}]
set right [expr {double([$die xMax]) / $dbu}]
set top [expr {double([$die yMax]) / $dbu}]

set groups {
  {issue_*}
  {core_rst_n scan_* test_mode stq_* cancel_pipe* ext_*}
  {grant_* free_count* drop_count* busy}
  {alloc0_* alloc1_* flush_*}
  {bcast_*}
}
set members {}
foreach patterns $groups {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || $name eq "core_clk"} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  lappend members $names
}
set total [llength [concat {*}$members]]
set signals [llength [lmap bterm [$block getBTerms] { if {[$bterm getSigType] eq "SIGNAL"} { set bterm } else continue }]]
if {$total != $signals - 1} {
  error "pin groups hold $total of the [expr {$signals - 1}] signal pins besides core_clk"
}

# CLOCK
# The clock enters at the centre of the edge, above the tile gate.
set centre [expr {0.432 * round(($left + $right) / 2 / 0.432) + 0.012}]
place_pin -pin_name core_clk -layer M5 -location [list $centre $top] -pin_size {0.024 0.432}

# SIGNALS
set start $left
foreach names $members {
  set end [expr {$start + ($right - $left) * [llength $names] / $total}]
  set_io_pin_constraint -pin_names $names -region top:[format %.3f $start]-[format %.3f $end]
  set start $end
}
place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks
