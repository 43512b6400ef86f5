set failures 0
proc verdict {ok what} {
  puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $what]
  if {!$ok} { incr ::failures }
}

# SETTINGS
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
proc setting {name} {
  if {![dict exists $::settings $name]} { error "$name is not set in $::env(CHECK_CONFIG)" }
  dict get $::settings $name
}

# DESIGN
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set level $::env(CHECK_LEVEL)

# ROUTING LAYERS
set top_layer [dict get {rs_tile M5 duckweed_rs M7} $level]
verdict [expr {[setting MAX_ROUTING_LAYER] eq $top_layer && [setting MIN_ROUTING_LAYER] eq "M2"}] \
  "routing layers M2 to [setting MAX_ROUTING_LAYER], limit $top_layer"
set allowed [dict get {rs_tile {M3 M5} duckweed_rs {M4 M5 M6 M7}} $level]
set signal_pins 0
set off_layer {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  incr signal_pins
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ni $allowed} { lappend off_layer [$bterm getName] }
    }
  }
}
verdict [expr {$signal_pins > 0 && ![llength $off_layer]}] \
  "$signal_pins signal pins on [join $allowed /][expr {[llength $off_layer] ? ", not: [lrange $off_layer 0 4]" : ""}]"

# PIN SIDES
proc pin_box {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
proc pin_side {bterm} {
  lassign [pin_box $bterm] x0 y0 x1 y1
  set edges [list [expr {$y0}] bottom [expr {$::die_height - $y1}] top [expr {$x0}] left [expr {$::die_width - $x1}] right]
  lindex [lsort -real -stride 2 -index 0 $edges] 1
}
# Each rule: patterns, edge, and the span along the edge (empty: anywhere).
proc side_rule {patterns side {from {}} {to {}}} {
  set wrong {}
  set count 0
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set name [$bterm getName]
    set hit 0
    foreach pattern $patterns { if {[string match $pattern $name]} { set hit 1 } }
    if {!$hit} continue
    incr count
    lassign [pin_box $bterm] x0 y0 x1 y1
    set along [expr {$side in {top bottom} ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
    if {[pin_side $bterm] ne $side || ($from ne "" && ($along < $from || $along > $to))} { lappend wrong $name }
  }
  verdict [expr {$count && ![llength $wrong]}] "$count pins [expr {$patterns eq "*" ? "" : "[join $patterns { }] "}]on the $side edge[expr {$from ne "" ? [format " within %.1f-%.1f" $from $to] : ""}][expr {[llength $wrong] ? ", not: [lrange $wrong 0 4]" : ""}]"
}

# TILE
if {$level eq "rs_tile"} {
  set aspect [expr {$die_height / $die_width}]
  verdict [expr {$aspect >= 2.2 && $aspect <= 2.5}] [format "tile aspect 1:%.3f, within 1:2.2 to 1:2.5" $aspect]
  side_rule * top
  lassign [pin_box [$block findBTerm core_clk]] x0 y0 x1 y1
  verdict [expr {[pin_side [$block findBTerm core_clk]] eq "top" && abs(($x0 + $x1) / 2 - $die_width / 2) < 1.0}] \
    [format "core_clk at %.2f um on the top edge, centre %.2f" [expr {($x0 + $x1) / 2}] [expr {$die_width / 2}]]
}

# TOP
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rs_tile"} {
    regexp {(\d+)$} [$inst getName] -> index
    dict set tiles $index $inst
  }
}
if {$level eq "duckweed_rs"} {
  set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
  verdict [expr {$aspect <= 1.2}] [format "die %.1f x %.1f um, aspect %.3f, at most 1.2" $die_width $die_height $aspect]
  verdict [expr {[dict size $tiles] == 8}] "[dict size $tiles] tiles placed"

  # Rows, orientation and pin edges facing the spine.
  set spine_bottom [tcl::mathfunc::min {*}[lmap {index inst} $tiles { expr {$index >= 4 ? [[$inst getBBox] yMin] : inf} }]]
  set spine_top 0
  set columns {}
  dict for {index inst} $tiles {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set want [expr {$index < 4 ? "R0" : "MX"}]
    lappend columns [list [um [$box xMin]] [um [$box xMax]]]
    verdict [expr {$orient eq $want}] "tile $index [$inst getName] orientation $orient, wanted $want"
  }
  set south [lmap index {0 1 2 3} { dict get $tiles $index }]
  set north [lmap index {4 5 6 7} { dict get $tiles $index }]
  set spine_bottom [um [tcl::mathfunc::max {*}[lmap inst $south { [$inst getBBox] yMax }]]]
  set spine_top [um [tcl::mathfunc::min {*}[lmap inst $north { [$inst getBBox] yMin }]]]
  verdict [expr {$spine_top > $spine_bottom}] [format "spine from %.2f to %.2f um, %.2f um high" $spine_bottom $spine_top [expr {$spine_top - $spine_bottom}]]

  # Channels between neighbouring columns.
  foreach row [list $south $north] name {south north} {
    set boxes [lsort -real -index 0 [lmap inst $row { list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]] }]]
    for {set i 1} {$i < 4} {incr i} {
      set gap [expr {[lindex $boxes $i 0] - [lindex $boxes [expr {$i - 1}] 1]}]
      verdict [expr {$gap > 0 && $gap <= 12.0}] [format "%s channel %d: %.2f um, at most 12" $name $i $gap]
    }
  }

  # Keep-outs: no cell in a tile or in the fill bus band.
  set bands {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box getDX] == [$die dx] && [$box yMin] > [$die yMin] && [$box yMax] < [$die yMax]} { lappend bands $box }
  }
  verdict [expr {[llength $bands] == 1}] "[llength $bands] cell-free band across the die"
  set inside {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rs_tile" || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach keep [concat $bands [lmap {index tile} $tiles { $tile getBBox }]] {
      if {$x > [$keep xMin] && $x < [$keep xMax] && $y > [$keep yMin] && $y < [$keep yMax]} { lappend inside [$inst getName] }
    }
  }
  verdict [expr {![llength $inside]}] "no cell in a tile or the band[expr {[llength $inside] ? ", but [llength $inside]: [lrange $inside 0 3]" : ""}]"

  # Pin edges by interface.
  set middle [lsort -real -index 0 [lmap inst [list [dict get $tiles 1] [dict get $tiles 2]] { list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]] }]]
  set middle_from [lindex $middle 0 0]
  set middle_to [lindex $middle 1 1]
  side_rule {disp_* credit_* core_rst_n} top $middle_from $middle_to
  side_rule {issue_*} bottom [um [[[dict get $tiles 0] getBBox] xMin]] [um [[[dict get $tiles 3] getBBox] xMax]]
  side_rule {wake_* cancel_* ahb_* fabric_* fill_out_*} right
  side_rule {stq_* fill_in_*} left
  lassign [pin_box [$block findBTerm core_clk]] x0 y0 x1 y1
  set centre [expr {($x0 + $x1) / 2}]
  set channel_from [um [[[dict get $tiles 1] getBBox] xMax]]
  set channel_to [um [[[dict get $tiles 2] getBBox] xMin]]
  verdict [expr {[pin_side [$block findBTerm core_clk]] eq "top" && $centre > $channel_from && $centre < $channel_to}] \
    [format "core_clk at %.2f um on the north edge, over the middle channel %.2f-%.2f" $centre $channel_from $channel_to]
}

# UTILIZATION AND KEEP-OUT OF THE DIE MARGIN
set cell_area 0.0
set outside {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
    lappend outside [$inst getName]
  }
  if {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
verdict [expr {![llength $outside]}] "every cell centre inside the core[expr {[llength $outside] ? ", not: [lrange $outside 0 3]" : ""}]"
if {$level eq "rs_tile"} {
  set target [setting TILE_UTILIZATION]
  set utilization [expr {100 * $cell_area / [um [$core dx]] / [um [$core dy]]}]
  verdict [expr {$target == 52 && $utilization >= $target - 1 && $utilization <= $target + 10}] \
    [format "utilization %.1f%% after placement, from %s%% at the floorplan" $utilization $target]
}

# SCAN CHAINS
# Each chain is followed from its scan_in port through buffers to the first
# SI, from each QN to the next SI, and to its scan_out port. Every SDFH flop
# must lie on exactly one chain, each chain on one clock, with an even
# number of inversions from end to end.
proc loads {net} {
  lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver {}
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set term [$inst findITerm $input]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} { return "" }
    set net [$term getNet]
  }
  return ""
}
# The next stage of a chain: an SI pin or the scan_out port behind the net,
# through buffers and inverters, with the inversions on the way.
proc next_stage {net scan_out} {
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue head]
    lassign $head net inverted
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $scan_out} { return [list port $bterm $inverted] }
    }
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst $inverted]
      }
    }
    if {[dict size $seen] > 200} continue
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|HB)} $master]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend queue [list $out [expr {$inverted + [string match INV* $master]}]] }
    }
  }
  return [list none {} 0]
}
set on_chain [dict create]
foreach {clock scan_in scan_out} [setting SCAN_CHAINS] {
  set net [[$block findBTerm $scan_in] getNet]
  set flops 0
  set inversions 0
  set clocks {}
  set last ""
  set ended 0
  while {$net ne "NULL"} {
    lassign [next_stage $net $scan_out] kind stage inverted
    incr inversions $inverted
    if {$kind eq "port"} {
      set ended 1
      break
    }
    if {$kind ne "flop" || [dict exists $on_chain [$stage getName]]} break
    dict set on_chain [$stage getName] 1
    incr flops
    incr inversions
    lappend clocks [clock_source [[$stage findITerm CLK] getNet]]
    set last [$stage getName]
    set net [[$stage findITerm QN] getNet]
  }
  set clocks [lsort -unique $clocks]
  verdict [expr {$ended && $flops > 0 && $clocks eq [list $clock] && $inversions % 2 == 0 && ![string match *meta* $last]}] \
    "chain $scan_in -> $scan_out: $flops flops on [join $clocks ,], [expr {$inversions % 2 ? "inverting" : "not inverting"}][expr {$ended ? "" : ", does not reach $scan_out"}]"
}
set loose 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} { incr loose }
}
verdict [expr {$loose == 0}] "$loose scan flops on no chain"

# SUPPLIES AND MACROS
# Every supply pin of every instance must sit on VDD or VSS, and every
# macro must be placed whole inside the core without overlapping another.
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {![llength $unconnected]}] \
  "[llength $unconnected] supply pins off VDD and VSS[expr {[llength $unconnected] ? ": [lrange $unconnected 0 4]" : ""}]"
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set illegal {}
foreach macro $macros {
  set box [$macro getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  if {![$macro isPlaced] || !$inside} { lappend illegal [$macro getName] }
  foreach other $macros {
    if {$other eq $macro || [string compare [$other getName] [$macro getName]] < 0} continue
    set o [$other getBBox]
    if {[$o xMin] < [$box xMax] && [$box xMin] < [$o xMax] && [$o yMin] < [$box yMax] && [$box yMin] < [$o yMax]} {
      lappend illegal "[$macro getName]/[$other getName]"
    }
  }
}
verdict [expr {![llength $illegal]}] \
  "[llength $macros] macros placed inside the core without overlap[expr {[llength $illegal] ? ", not: [lrange $illegal 0 4]" : ""}]"

puts "floorplan check: $failures failed"
exit [expr {$failures ? 1 : 0}]
