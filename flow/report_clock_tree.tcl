# LIBRARIES OF ONE CORNER
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CLOCK_CORNER)
foreach flavour {RVT LVT SLVT} {
  foreach name [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
                  OA_${flavour}_${corner}_nldm_211120.lib.gz SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
                  SEQ_${flavour}_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
if {[info exists ::env(LEVEL_LIBS)]} {
  foreach file $::env(LEVEL_LIBS) {
    read_liberty $file
  }
}

# ROUTED DATABASE
read_db $::env(LEVEL_DB)
read_sdc $::env(LEVEL_SDC)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set_propagated_clock [all_clocks]

# The SDC's derates would stretch every latency by 5% either way, so they are
# taken off: the figures below are the corner's own delays.
unset_timing_derate

set report [open $::env(REPORT) w]
proc say {text} {
  puts $::report $text
  puts $text
}
set block [ord::get_db_block]
say "level [$block getName], corner $corner, extracted parasitics, propagated clocks, no derates"

# UTILIZATION
# Cells, taps and macros over the core, fillers and decaps left out.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
set spacers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    incr spacers
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set units [expr {double([$block getDbUnitsPerMicron])}]
say [format "core %.1f um2, cells taps and macros %.1f um2, utilization %.1f%% (%d fillers and decaps left out)" \
  [expr {$core_area / $units / $units}] [expr {$used / $units / $units}] [expr {100.0 * $used / $core_area}] $spacers]

# INSERTION DELAY AT THE SINKS
# Register clock pins and the clock pins of hardened blocks are reported
# apart: a block's own tree lies behind its pin, so its pin is meant to be
# early by that tree's delay.
proc insertion {clock kind sinks} {
  if {[llength $sinks] == 0} {
    return
  }
  set low ""
  set high ""
  set sum 0.0
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    set sum [expr {$sum + $arrival}]
    if {$low eq "" || $arrival < [lindex $low 0]} { set low [list $arrival [get_full_name $pin]] }
    if {$high eq "" || $arrival > [lindex $high 0]} { set high [list $arrival [get_full_name $pin]] }
  }
  say [format "clock %s, %d %s: insertion delay min %.1f mean %.1f max %.1f ps, spread %.1f ps" \
    $clock [llength $sinks] $kind [lindex $low 0] [expr {$sum / [llength $sinks]}] [lindex $high 0] \
    [expr {[lindex $high 0] - [lindex $low 0]}]]
  say "  earliest [lindex $low 1]"
  say "  latest [lindex $high 1]"
}

set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend blocks [get_cells [$inst getName]]
  }
}
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set block_pins {}
  set block_names {}
  foreach cell $blocks {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      foreach pin_clock [get_property $pin clocks] {
        if {[get_name $pin_clock] eq $name} {
          lappend block_pins $pin
          lappend block_names [get_full_name $pin]
        }
      }
    }
  }

  # The timer takes a block's clock pin for a register's, so those are
  # taken out of the registers.
  set registers {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[lsearch -exact $block_names [get_full_name $pin]] < 0} {
      lappend registers $pin
    }
  }
  if {[llength $registers] + [llength $block_pins] == 0} {
    say "clock $name: no sinks"
    continue
  }
  insertion $name "register clock pins" $registers
  insertion $name "block clock pins" $block_pins
}

# SKEW BETWEEN RELATED REGISTERS
# The timer's own skew also takes clock gates' enables as capture points,
# and adds the uncertainty.
say "report_clock_skew, setup then hold:"
close $report
report_clock_skew -setup -digits 1 >> $::env(REPORT)
report_clock_skew -hold -digits 1 >> $::env(REPORT)
