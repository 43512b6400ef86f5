# LIBRARIES BY CORNER
# The repair sees the slow and the fast corner at once, each with the
# parasitics that sign-off extracted from the routed layout.
set platform $::env(FLOW_HOME)/platforms/asap7
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach flavour {RVT LVT SLVT} {
    foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${tag}_nldm_2*.lib*]] {
      if {[string match *_250407.lib* $file]} continue
      read_liberty -corner $corner $file
    }
  }
  foreach file $::env(ECO_BLOCK_LIBS_$tag) {
    read_liberty -corner $corner $file
  }
}

# ROUTED DATABASE
read_db $::env(LEVEL_DB)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
# Shift paths are repaired for hold with scan_en free. The setup of scan_en
# is timed in shift mode, at its own period, except at the AHB slave's scan
# enables, which that mode holds at 1.
set_false_path -setup -from [get_ports {scan_en test_mode}]
source $platform/setRC.tcl
read_spef -corner slow $::env(ECO_SPEF_SS)
read_spef -corner fast $::env(ECO_SPEF_FF)
puts "before the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# REPAIR
# Cells that the flow leaves out stay out. Only new and resized cells may
# move: the others are locked around the legalization.
set_dont_use $::env(ECO_DONT_USE)
remove_fillers
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend before $inst
  }
}
set_routing_layers -signal M2-$::env(ECO_TOP_LAYER) -clock M4-$::env(ECO_TOP_LAYER)
global_route -start_incremental

# REDUNDANT BUFFERS
# Where one repair buffer drives nothing but a second one beside it, the
# first only adds a stage: its driver can drive the second buffer itself over
# the same wire. Such a first buffer is removed when both are timing or slew
# repair buffers, within ECO_PAIR_DISTANCE um of each other. Hold buffers,
# which are there for their delay, port buffers, the clock tree and the
# cells kept from repairs (the grant chains) stay.
if {[info exists ::env(ECO_PAIR_DISTANCE)]} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach [expr {$::env(ECO_PAIR_DISTANCE) * $dbu}]
  proc is_repair_buffer {inst} {
    expr {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]
          && [regexp {^(rebuffer|load_slew|max_length|wire|split)} [$inst getName]]}
  }
  proc buffer_nets {inst} {
    set in NULL
    set out NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set in [$iterm getNet] }
      if {[$iterm isOutputSignal]} { set out [$iterm getNet] }
    }
    list $in $out
  }
  set removed {}
  set taken {}
  foreach inst [$block getInsts] {
    if {![is_repair_buffer $inst]} continue
    lassign [buffer_nets $inst] in out
    if {$in eq "NULL" || $out eq "NULL" || [$out isSpecial] || [$out getSigType] ne "SIGNAL"} continue
    if {[llength [$out getBTerms]] || [llength [$in getBTerms]] || [$out isDoNotTouch] || [$in isDoNotTouch]} continue
    set loads [lmap iterm [$out getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} continue
    set next [[lindex $loads 0] getInst]
    if {![is_repair_buffer $next] || [dict exists $taken [$next getName]]} continue
    lassign [$inst getLocation] x1 y1
    lassign [$next getLocation] x2 y2
    if {abs($x1 - $x2) + abs($y1 - $y2) > $reach} continue
    lappend removed [$inst getName]
    dict set taken [$inst getName] 1
  }
  puts "redundant buffers: [llength $removed] first buffers of side-by-side pairs"
  if {[llength $removed]} {
    remove_buffers {*}[lmap name $removed {get_cells $name}]
    # The cells to lock in the legalization below are those that remain,
    # since nothing has been added yet.
    set before [lmap inst [$block getInsts] {expr {[$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]}}]
  }
}

# SLEW
# Each pin over its slew limit gets a buffer halfway along the wire from its
# driver, which drives that pin alone. This leaves the rest of the net, and
# the top's grant repeater chains, as routed.
proc pin_centre {block name} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set slash [string last / $name]
  set iterm [[$block findInst [string range $name 0 [expr {$slash - 1}]]] findITerm [string range $name [expr {$slash + 1}] end]]
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
with_output_to_variable slews {report_check_types -max_slew -violators -digits 2}
set mended 0
foreach line [split $slews "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  # The grant chains are kept from repairs by dont_touch, which the buffer
  # must pass.
  [$block findNet [get_full_name $net]] setDoNotTouch 0
  [$block findInst [get_full_name [get_cells -of_objects $pin]]] setDoNotTouch 0
  lassign [pin_centre $block $name] load_x load_y
  lassign [pin_centre $block [get_full_name $driver]] driver_x driver_y
  insert_buffer -buffer_cell $::env(ECO_SLEW_CELL) -load_pins $pin \
    -location [list [expr {($load_x + $driver_x) / 2}] [expr {($load_y + $driver_y) / 2}]] \
    -buffer_name eco_slew -net_name eco_slew
  incr mended
}
puts "slew: $mended pins given a buffer of their own"

# SETUP AND HOLD
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin 0
# The legalizer takes the kit's fillers between cells of different
# threshold implants, which the repair may not use.
unset_dont_use $::env(ECO_DONT_USE)
foreach inst $before {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $before {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_route -end_incremental

# ROUTING
detailed_route -bottom_routing_layer M2 -top_routing_layer $::env(ECO_TOP_LAYER) \
  -output_drc $::env(ECO_DIR)/eco_drc.rpt -verbose 0
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

# RESULTS
estimate_parasitics -global_routing
puts "after the ECO, before extraction"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(ECO_DIR)/7_eco.odb
write_def $::env(ECO_DIR)/7_eco.def
write_verilog $::env(ECO_DIR)/7_eco.v
