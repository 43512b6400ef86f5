read_db $::env(LEVEL_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# NAMES ONLY
# For an earlier stage only the names of its cells are written, so that
# each inserted cell can be traced to the stage that first held it.
if {[info exists ::env(CENSUS_NAMES)]} {
  set out [open $::env(CENSUS_NAMES) w]
  foreach inst [$block getInsts] {
    puts $out [string map {\\ {}} [$inst getName]]
  }
  close $out
  exit
}

# INSERTED CELLS
# One line for each cell that the flow inserted: its master, place, the
# net that it drives, the loads on that net and the farthest of them.
proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set out [open $::env(CENSUS_DIR)/cells.tsv w]
puts $out [join {instance cell x_um y_um in_net out_net loads reach_um} "\t"]
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(rebuffer|load_slew|max_length|hold|input|output|wire|split|remap|eco_slew|eco_hold|gate_clone|clone|clkbuf|clkload|grant_)} $name]} {
    continue
  }
  lassign [centre [$inst getBBox]] x y
  set in_net -
  set out_net -
  set loads 0
  set reach 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal] && $in_net eq "-"} {
      set in_net [$net getName]
    }
    if {![$iterm isOutputSignal]} continue
    set out_net [$net getName]
    lappend nets $out_net
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      incr loads
      lassign [centre [$sink getBBox]] sx sy
      set reach [expr {max($reach, abs($sx - $x) + abs($sy - $y))}]
    }
    foreach bterm [$net getBTerms] {
      incr loads
      set box [$bterm getBBox]
      lassign [centre $box] sx sy
      set reach [expr {max($reach, abs($sx - $x) + abs($sy - $y))}]
    }
  }
  puts $out [join [list [string map {\\ {}} $name] [[$inst getMaster] getName] \
    [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]] \
    [string map {\\ {}} $in_net] [string map {\\ {}} $out_net] $loads [format %.2f [expr {double($reach) / $dbu}]]] "\t"]
}
close $out

# ROUTED LENGTH BY LAYER
# The nets that those cells drive, as routed.
report_wire_length -net [lsort -unique $nets] -detailed_route -verbose -file $::env(CENSUS_DIR)/wires.txt
