# INPUTS
set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set netlists $::env(FLAT_NETLISTS)
set top_spef $::env(FLAT_SPEF)
set block_spefs $::env(FLAT_BLOCK_SPEFS)
set modes $::env(FLAT_MODES)
set out $::env(FLAT_REPORTS)
set block_libs [expr {[info exists ::env(FLAT_LIBS)] ? $::env(FLAT_LIBS) : {}}]
if {![llength $netlists] || ![llength $modes]} {
  error "no netlist or no mode given"
}
if {[dict size $block_spefs] * 2 != [llength $block_spefs] || [dict size $modes] * 2 != [llength $modes]} {
  error "an instance or a mode is named twice"
}
foreach file [concat $netlists $top_spef [dict values $block_spefs] [dict values $modes] $block_libs] {
  if {![file isfile $file]} {
    error "missing file $file"
  }
}
file mkdir $out

# The layout flow's setting would leave scan_en and test_mode free in the
# functional mode, so it is dropped here whatever the caller passes.
unset -nocomplain ::env(SCAN_ENABLE_FREE)

# LIBRARIES
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  read_liberty $nldm/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  read_liberty $nldm/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
}

# Blocks that stand in the netlist as timing models.
foreach file $block_libs {
  read_liberty $file
}

# NETLISTS
foreach file $netlists {
  read_verilog $file
}

proc picoseconds {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

proc worst {paths} {
  if {![llength $paths]} {
    return none
  }
  picoseconds [[lindex $paths 0] slack]
}

# Reference for a clock's port delays: the register of the level's own
# logic (outside the tile instances) whose clock arrival, midway between
# early and late, lies nearest the mean of them all.
proc at_mean_arrival {clock} {
  set_propagated_clock [get_clocks $clock]
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set instance [$pin instance]
    if {[string first / [get_full_name $instance]] >= 0} continue
    if {[llength [get_pins -quiet -of_objects $instance -filter "direction == output && is_clock == 1"]]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} continue
    dict set arrivals $pin [expr {($early + $late) / 2.0}]
  }
  if {![dict size $arrivals]} {
    error "no register of the top level on $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set ranked [lsort -real -index 0 [lmap {pin time} $arrivals { list [expr {abs($time - $mean)}] $pin }]]
  set reference [lindex $ranked 0 1]
  note "  $clock port reference: [get_full_name $reference], mean of [dict size $arrivals] registers [format %.1f $mean] ps"
  list -clock $clock -reference_pin $reference
}

proc start_name {pin} {
  if {[$pin is_top_level_port]} {
    return [get_full_name $pin]
  }
  get_full_name [$pin instance]
}

set summary [open $out/summary.txt w]
proc note {line} {
  puts $::summary $line
  puts $line
}

set failures {}
note "flat timing of $top at $corner"
note "netlists: [join $netlists {, }]"
note "parasitics: [expr {$top_spef eq {} ? {none} : $top_spef}] for $top"
dict for {instance file} $block_spefs {
  note "parasitics: $file for $instance"
}
if {[llength $block_libs]} {
  note "block models: [join $block_libs {, }]"
}

# A mode links the design anew, which drops the constraints and parasitics
# of the one before, so both are read again.
foreach {mode sdc} $modes {
  file mkdir $out/$mode
  note "\nmode $mode ($sdc)"
  if {![link_design -no_black_boxes $top]} {
    error "$top does not link: a cell is in no Liberty file"
  }

  # PARASITICS
  # The instance files join the top's at the instance pins. A top net on
  # more than one instance pin gets an entry from each, which the timer sums
  # with a warning (STA-3280), so that one is expected. Any other fails.
  set spefs {}
  if {$top_spef ne ""} {
    lappend spefs {} $top_spef
  }
  lappend spefs {*}$block_spefs
  set shared 0
  foreach {instance file} $spefs {
    if {$instance eq ""} {
      with_output_to_variable text {read_spef $file}
    } else {
      with_output_to_variable text {read_spef -path $instance $file}
    }
    puts -nonewline $text
    foreach message [regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} $text] {
      if {[string match {\[WARNING STA-3280\]*} $message]} {
        incr shared
      } else {
        lappend failures "$mode: $file not read cleanly: $message"
      }
    }
  }
  if {[dict size $block_spefs]} {
    note "  nets on several instance pins: $shared"
  }

  # ANNOTATION
  # Every driver without parasitics is listed, and those that reach a load
  # fail the check.
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set annotation [open $out/$mode/unannotated.txt w]
  puts -nonewline $annotation $text
  close $annotation
  set listed {unannotated {} {partially unannotated} {}}
  set counts {}
  set kind ""
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      dict set counts $kind $count
    } elseif {$kind ne "" && [regexp {^ (\S+)$} $line -> name]} {
      dict lappend listed $kind $name
    } elseif {[string trim $line] ne ""} {
      error "unparsed line in the annotation report: $line"
    }
  }
  set loaded {}
  foreach kind {unannotated {partially unannotated}} {
    if {![dict exists $counts $kind] || [dict get $counts $kind] != [llength [dict get $listed $kind]]} {
      error "annotation report without a full list of $kind drivers"
    }
    foreach name [dict get $listed $kind] {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        error "annotation report names no pin of the design: $name"
      }
      foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
          if {[[$edges next] role] eq "wire"} {
            lappend loaded $name
            break
          }
        }
        $edges finish
      }
    }
  }
  set blocks [lmap cell [get_cells -quiet -filter is_hierarchical==1 *] {get_full_name $cell}]
  set levels {}
  foreach name [lsort -unique $loaded] {
    set level [lindex [split $name /] 0]
    if {$level ni $blocks} {
      set level $top
    }
    dict incr levels $level
  }
  set unannotated [llength [dict get $listed unannotated]]
  set partial [llength [dict get $listed {partially unannotated}]]
  note "  nets without parasitics: $unannotated, partly annotated: $partial, with a load by level: [expr {[dict size $levels] ? $levels : 0}]"
  if {[dict size $levels]} {
    lappend failures "$mode: nets with a load lack parasitics: $levels"
  }

  # CONSTRAINTS
  # Port budgets count from the mean clock arrival at the level's own
  # registers, which sign-off sees with the tiles as macros. Linked flat, the
  # SDC's helper would count the tiles' registers too and move every budget
  # later, so its source line is taken out and at_mean_arrival above stands in.
  set file [open $sdc]
  set text [read $file]
  close $file
  set helper "source /opt/signoff/sdc.tcl"
  if {[regexp -all -line "^[string map {. \\.} $helper]\$" $text] != 1} {
    error "$sdc does not load the port reference helper exactly once"
  }
  regsub -line "^[string map {. \\.} $helper]\$" $text "" text

  set file [open $out/$mode/flat.sdc w]
  puts -nonewline $file $text
  close $file

  # HOOKS
  # A caller may give a script that replaces at_mean_arrival before the
  # constraints are read, and one that runs once they stand.
  if {[info exists ::env(FLAT_SDC_HOOK)]} {
    source $::env(FLAT_SDC_HOOK)
  }
  read_sdc $out/$mode/flat.sdc
  set_propagated_clock [all_clocks]
  if {[info exists ::env(FLAT_TIMING_HOOK)]} {
    source $::env(FLAT_TIMING_HOOK)
  }

  # SLACK
  foreach side {max min} check {setup hold} {
    set worst [sta::worst_slack_cmd $side]
    if {$worst > 1} {
      lappend failures "$mode: no $check check"
      note "  $check: no check"
      continue
    }
    set tns [sta::total_negative_slack_cmd $side]
    set violators [sta::endpoint_violation_count $side]
    note "  $check: worst [picoseconds $worst] ps, TNS [picoseconds $tns] ps, $violators violating endpoints"
    set ends [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    foreach end [lrange $ends 0 4] {
      note "    [picoseconds [$end slack]]  [start_name [$end startpoint]] -> [get_full_name [$end endpoint]]"
    }
    if {$worst < 0} {
      lappend failures "$mode: $check worst slack [picoseconds $worst] ps, $violators endpoints"
    }
    report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $out/$mode/$check.rpt
  }

  # NAMED PINS
  # Worst setup and hold paths through each pin given, with the clock paths
  # in full, to set beside sign-off's paths through the same tile pins.
  if {[info exists ::env(FLAT_THROUGH)] && $::env(FLAT_THROUGH) ne ""} {
    file delete $out/$mode/through.rpt
    foreach name $::env(FLAT_THROUGH) {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        set pin [get_ports -quiet $name]
      }
      if {![llength $pin]} {
        error "no pin or port $name to report through"
      }
      foreach side {max min} {
        report_checks -path_delay $side -through $pin -format full_clock_expanded -digits 1 >> $out/$mode/through.rpt
      }
    }
  }

  # BLOCK INSTANCES
  # The worst ends in each instance, of all paths and of those that start
  # in it too, to set beside the block timed alone.
  if {[llength $blocks]} {
    set starts {}
    set ends {}
    foreach pin [all_registers -clock_pins] {
      dict lappend starts [lindex [split [get_full_name $pin] /] 0] $pin
    }
    foreach pin [all_registers -data_pins] {
      dict lappend ends [lindex [split [get_full_name $pin] /] 0] $pin
    }
    foreach instance $blocks {
      if {![dict exists $starts $instance] || ![dict exists $ends $instance]} {
        note "  $instance: no registers"
        continue
      }
      set line "  $instance:"
      foreach side {max min} check {setup hold} {
        set all [find_timing_paths -path_delay $side -to [dict get $ends $instance] -sort_by_slack]
        set inside [find_timing_paths -path_delay $side -from [dict get $starts $instance] \
          -to [dict get $ends $instance] -sort_by_slack]
        append line " $check [worst $all] (inside [worst $inside])"
      }
      note $line
    }
  }
}

# VERDICT
note ""
foreach failure $failures {
  note "FAIL $corner $failure"
}
note "FLAT TIMING $corner: [expr {[llength $failures] ? {FAIL} : {PASS}}]"
close $summary
if {[llength $failures]} {
  error "flat timing fails at $corner"
}
