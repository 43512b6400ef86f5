# INPUTS
set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set netlists $::env(FLAT_NETLISTS)
set top_spef $::env(FLAT_SPEF)
set block_spefs $::env(FLAT_BLOCK_SPEFS)
set modes $::env(FLAT_MODES)
set out $::env(FLAT_REPORTS)
if {![llength $netlists] || ![llength $modes]} {
  error "no netlist or no mode given"
}
if {[dict size $block_spefs] * 2 != [llength $block_spefs] || [dict size $modes] * 2 != [llength $modes]} {
  error "an instance or a mode is named twice"
}
foreach file [concat $netlists $top_spef [dict values $block_spefs] [dict values $modes]] {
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
  # The SDC takes its port budgets from the mean arrival of the built tree.
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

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
