# SCAN CHAINS
# SCAN_CHAINS lists {clock scan_in_port scan_out_port} for each chain. The scan
# flops of one clock are shared among that clock's chains in vertical strips
# of equal count. Each chain runs down the left half of its strip and back up
# the right half in short horizontal bands, so that it starts and ends near
# the pin edge. An SDFH flop drives the next SI from QN, so every stage
# inverts; a chain of odd length ends in an inverter, which makes every chain
# pass its scan_in value to scan_out unchanged. A chain of even length ends
# in a buffer, which keeps the port load off the functional net.
set block [ord::get_db_block]

proc scan_location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst
}

# The net that a port drives inside the block, past its input buffer if any.
proc scan_input_net {block port} {
  set net [[$block findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# The net whose driver feeds an output port, past its output buffer if any;
# the tie cell that the RTL left there is removed.
proc scan_output_net {block port} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$driver getInst]
        }
      }
    } elseif {[string match TIE* $master]} {
      odb::dbInst_destroy $inst
    }
  }
  return $net
}

# Down the left half and up the right half, in bands of about a dozen flops
# that alternate in direction.
proc scan_order {flops} {
  set flops [lsort -integer -index 0 $flops]
  set half [expr {[llength $flops] / 2}]
  set order {}
  foreach part [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] direction {down up} {
    if {![llength $part]} continue
    set ys [lmap flop $part { lindex $flop 1 }]
    set low [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    set band [expr {max(1, ($high - $low) * 12 / [llength $part])}]
    set banded [lmap flop $part { list [expr {($high - [lindex $flop 1]) / $band}] {*}$flop }]
    set banded [lsort -integer -index 1 $banded]
    set banded [lsort -integer -increasing -index 0 $banded]
    if {$direction eq "up"} { set banded [lreverse $banded] }
    set rows {}
    foreach flop $banded { dict lappend rows [lindex $flop 0] [lrange $flop 1 end] }
    set flip 0
    foreach {row members} $rows {
      lappend order {*}[expr {$flip ? [lreverse $members] : $members}]
      set flip [expr {!$flip}]
    }
  }
  return $order
}

set chains [dict create]
foreach {clock scan_in scan_out} $::env(SCAN_CHAINS) {
  dict lappend chains $clock [list $scan_in $scan_out]
}

set inverter [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
dict for {clock ports} $chains {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [scan_location $inst]
    }
  }
  set flops [lsort -integer -index 0 $flops]
  set count [llength $ports]
  set index 0
  foreach pair $ports {
    lassign $pair scan_in scan_out
    set first [expr {[llength $flops] * $index / $count}]
    set last [expr {[llength $flops] * ($index + 1) / $count - 1}]
    set order [scan_order [lrange $flops $first $last]]
    incr index

    # A synchronizer's first stage must not end a chain.
    if {[string match *meta* [[lindex $order end 2] getName]]} {
      set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }

    set net [scan_input_net $block $scan_in]
    foreach flop $order {
      set inst [lindex $flop 2]
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan]
        [$inst findITerm QN] connect $net
      }
    }
    set out_net [scan_output_net $block $scan_out]
    set tail [lindex $order end]
    set master [expr {[llength $order] % 2 ? $inverter : $buffer}]
    set stage [odb::dbInst_create $block $master scan_end_[string map {[ _ ] {}} $scan_out]]
    $stage setLocation {*}[lrange $tail 0 1]
    $stage setPlacementStatus PLACED
    [$stage findITerm A] connect $net
    [$stage findITerm Y] connect $out_net
    puts "Scan chain $scan_in -> $scan_out on $clock: [llength $order] flops"
  }
}

# The chain-end cells are new, so their supply pins join VDD and VSS here.
global_connect
