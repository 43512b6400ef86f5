# ROUTED DATABASE
read_db $::env(LEVEL_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1

proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

# New cells sit first where their main neighbour is, and the legalization
# below moves them to free sites nearby.
proc add_cell {block master name location pins} {
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "cannot create $name of $master"
  }
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  dict for {pin net} $pins {
    [$cell findITerm $pin] connect $net
  }
  lappend ::eco_cells $cell
  return $cell
}

proc add_net {block name} {
  set net [odb::dbNet_create $block $name]
  lappend ::eco_nets $net
  return $net
}

# Each routed net whose pins change loses its wires and is routed again.
proc touch {net} {
  lappend ::touched_nets $net
}

set eco_cells {}
set eco_nets {}
set touched_nets {}

# The incremental global route follows every edit below. Fill goes out
# first and comes back after routing.
remove_fillers
set_routing_layers -signal M2-$::env(ECO_TOP_LAYER) -clock M4-$::env(ECO_TOP_LAYER)
global_route -start_incremental

# ANCHORS
set seen_low [find_inst $block {u_ahb_core.seen_low$_SDFFE_PP0P_}]
set seen_low_gate [[pin_net $seen_low D] getITerms]
set seen_low_logic NULL
foreach iterm $seen_low_gate {
  if {[$iterm isOutputSignal]} {
    set seen_low_logic [$iterm getInst]
  }
}
set request_sync [find_inst $block {u_ahb_core.u_req_sync.q$_DFF_P_}]
set request_low [pin_net $request_sync QN]
set core_reset [pin_net $seen_low_logic B]
set core_clock [pin_net $seen_low CLK]
set scan_enable [pin_net $seen_low SE]
set scan_previous [pin_net $seen_low SI]
set core_place [$seen_low getLocation]
if {[[$seen_low_logic getMaster] getName] ne "OA21x2_ASAP7_75t_R" || [pin_net $seen_low_logic A2] ne $request_low} {
  error "seen_low's next state is not (seen_low | !req_seen) & rst_n as in the frozen netlist"
}

set core_run [find_inst $block {u_ahb_slave.core_run_q2$_DFF_P_}]
set core_run_high NULL
foreach iterm [[pin_net $core_run QN] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
    set core_run_high [pin_net $inst Y]
  }
}
if {$core_run_high eq "NULL"} {
  error "no inverter gives core_run_q2 from its flop"
}

# CORE SIDE: SETTLE COUNTER
# A three-bit count from reset that stops at 7. The flops take the names that
# synthesis gives the patched RTL's register, and join scan chain 18 just
# ahead of seen_low.
set state {}
set state_low {}
set next {}
foreach bit {0 1 2} {
  lappend state_low [add_net $block eco_net_settle_qn$bit]
  lappend next [add_net $block eco_net_settle_d$bit]
}
set settled [add_net $block eco_net_settled]
foreach bit {0 1 2} {
  if {$bit == 0} {
    set scan_in $scan_previous
  } else {
    set scan_in [lindex $state_low [expr {$bit - 1}]]
  }
  add_cell $block SDFHx1_ASAP7_75t_R "u_ahb_core.settle\\\[$bit\\\]\$_SDFFE_PP0P_" $core_place \
    [dict create CLK $core_clock D [lindex $next $bit] QN [lindex $state_low $bit] SE $scan_enable SI $scan_in]
}
lassign $state_low low0 low1 low2
lassign $next next0 next1 next2
add_cell $block NOR3x1_ASAP7_75t_R eco_settled $core_place [dict create A $low0 B $low1 C $low2 Y $settled]
add_cell $block OA21x2_ASAP7_75t_R eco_settle_next0 $core_place [dict create A1 $low0 A2 $settled B $core_reset Y $next0]
set differ [add_net $block eco_net_settle_xor]
add_cell $block XOR2x1_ASAP7_75t_R eco_settle_xor $core_place [dict create A $low0 B $low1 Y $differ]
add_cell $block OA21x2_ASAP7_75t_R eco_settle_next1 $core_place [dict create A1 $differ A2 $settled B $core_reset Y $next1]
set carry [add_net $block eco_net_settle_carry]
add_cell $block OAI21x1_ASAP7_75t_R eco_settle_carry $core_place [dict create A1 $low0 A2 $low1 B $low2 Y $carry]
add_cell $block AND2x2_ASAP7_75t_R eco_settle_next2 $core_place [dict create A $carry B $core_reset Y $next2]
touch $core_reset
touch $core_clock
touch $scan_enable
touch $scan_previous

# CORE SIDE: LOW REQUEST ONLY ONCE SETTLED
set low_settled [add_net $block eco_net_low_settled]
add_cell $block AND2x2_ASAP7_75t_R eco_low_settled $core_place [dict create A $settled B $request_low Y $low_settled]
set pin [$seen_low_logic findITerm A2]
$pin disconnect
$pin connect $low_settled
touch $request_low

# SCAN CHAIN 18
# seen_low now follows settle[2], and the chain grows by three inverting
# stages. An even chain ends in a buffer rather than an inverter.
set pin [$seen_low findITerm SI]
$pin disconnect
$pin connect $low2
set chain_end [find_inst $block scan_end_scan_out_18]
if {[[$chain_end getMaster] getName] ne "INVx4_ASAP7_75t_R"} {
  error "scan chain 18 does not end in INVx4 as in the frozen netlist"
}
set end_in [pin_net $chain_end A]
set end_out [pin_net $chain_end Y]
set end_place [$chain_end getLocation]
odb::dbInst_destroy $chain_end
add_cell $block BUFx4_ASAP7_75t_R scan_end_scan_out_18 $end_place [dict create A $end_in Y $end_out]
touch $end_in
touch $end_out

# FABRIC SIDE: REQUEST HOLD WHILE THE CORE IS IN RESET
# Each bit of the slave's settle count is also cleared while core_run_q2 is
# low: its next state is ANDed with it.
set run_net_touched 0
foreach bit {0 1} {
  set flop [find_inst $block "u_ahb_slave.settle\\\[$bit\\\]\$_SDFFE_PP0P_"]
  set old_next [pin_net $flop D]
  set new_next [add_net $block eco_net_hold_d$bit]
  set pin [$flop findITerm D]
  $pin disconnect
  $pin connect $new_next
  add_cell $block AND2x2_ASAP7_75t_R eco_hold_next$bit [$flop getLocation] \
    [dict create A $old_next B $core_run_high Y $new_next]
  touch $old_next
}
touch $core_run_high
puts "handshake ECO: [llength $eco_cells] cells added, [llength $eco_nets] nets added, [llength $touched_nets] nets rewired"

# PLACEMENT
# Only the new cells may move.
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $eco_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# ROUTING
detailed_route -bottom_routing_layer M2 -top_routing_layer $::env(ECO_TOP_LAYER) \
  -output_drc $::env(ECO_DIR)/eco_drc.rpt -verbose 0
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

# RESULTS
foreach cell $eco_cells {
  puts "placed [$cell getName] [[$cell getMaster] getName] at [$cell getLocation]"
}
write_db $::env(ECO_DIR)/8_handshake.odb
write_def $::env(ECO_DIR)/8_handshake.def
write_verilog $::env(ECO_DIR)/8_handshake.v
