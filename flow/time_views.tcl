# LIBRARIES OF ONE CORNER
# The sequential library may come from a run-time copy whose clock-gate arcs
# have no condition (see tools/views.mk).
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set sequential [expr {[info exists ::env(VIEW_SEQ_DIR)] ? $::env(VIEW_SEQ_DIR) : "$platform/lib/NLDM"}]
foreach flavour {RVT LVT SLVT} {
  foreach name [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
                  OA_${flavour}_${corner}_nldm_211120.lib.gz SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
  read_liberty $sequential/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
foreach file $::env(VIEW_LIBS) {
  read_liberty $file
}

# NETLIST AND PARASITICS
# OpenROAD links a netlist only against LEF masters, which also tell it the
# macros that the SDC's port references leave out. sta links against the
# Liberty cells and reads no LEF.
if {[info commands read_lef] ne ""} {
  foreach file $::env(VIEW_LEFS) {
    read_lef $file
  }
}
foreach file $::env(VIEW_NETLISTS) {
  read_verilog $file
}
link_design $::env(VIEW_TOP)
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
}
# Each instance of a block takes the block's own file.
foreach {block file} $::env(VIEW_BLOCK_SPEFS) {
  set instances [get_cells -quiet -filter "ref_name == $block" *]
  if {![llength $instances]} {
    error "no instance of $block"
  }
  foreach instance $instances {
    read_spef -path [get_full_name $instance] $file
  }
}

# CONSTRAINTS
# With VIEW_OWN_REFERENCES set, the SDC's port references come from the
# rule of flat timing in place of the sign-off helper: the level's own
# rising-edge registers, outside every block instance and without clock
# gates, and among them the one whose arrival midway between early and late
# lies nearest the mean. The helper would count a block's registers too
# once the block is linked flat.
set blocks [expr {[info exists ::env(VIEW_BLOCK_PINS)] ? $::env(VIEW_BLOCK_PINS) : ""}]
set ::clock_tree_built 1
set sdc $::env(VIEW_SDC)
if {[info exists ::env(VIEW_OWN_REFERENCES)] && $::env(VIEW_OWN_REFERENCES)} {
  proc at_mean_arrival {clock} {
    if {![get_property [get_clocks $clock] is_propagated]} {
      set_propagated_clock [get_clocks $clock]
    }
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set instance [$pin instance]
      if {[string first / [get_full_name $instance]] >= 0} continue
      if {[get_property $instance ref_name] in $::blocks} continue
      if {[llength [get_pins -quiet -of_objects $instance -filter "direction == output && is_clock == 1"]]} continue
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {$early eq "" || $late eq ""} continue
      dict set arrivals $pin [expr {($early + $late) / 2.0}]
    }
    if {![dict size $arrivals]} {
      error "no register of the level's own logic on $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set ranked [lsort -real -index 0 [lmap {pin time} $arrivals { list [expr {abs($time - $mean)}] $pin }]]
    list -clock $clock -reference_pin [lindex $ranked 0 1]
  }
  set file [open $sdc]
  set text [read $file]
  close $file
  set helper {^\s*source\s+\S*/sdc\.tcl\s*$}
  if {[regexp -all -line $helper $text] != 1} {
    error "$sdc does not load the port reference helper exactly once"
  }
  regsub -line $helper $text "" text
  set sdc $::env(VIEW_REPORT).sdc
  set file [open $sdc w]
  puts -nonewline $file $text
  close $file
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# A pin's slack with reconvergence credit takes the credit of its
# endpoint's worst path, not of the paths through the pin, so a comparison
# of pin slacks can turn the credit off on both sides.
if {[info exists ::env(VIEW_NO_CRPR)] && $::env(VIEW_NO_CRPR)} {
  set ::sta_crpr_enabled 0
}

# RESULTS
# Times in ps. A side without any check reads "none".
set report [open $::env(VIEW_REPORT).part w]
proc picoseconds {value} {
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return none
  }
  format %.3f $value
}
puts $report "corner\t$corner"
puts $report "sdc\t$::env(VIEW_SDC)"

# PARASITICS READ
# A driver without parasitics counts only where its net reaches a load, as
# an unused input has no wire.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  error "no parasitic annotation report"
}
set loose 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "the annotation report names no pin of the design: $name"
  }
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr loose
        break
      }
    }
    $edges finish
  }
}
puts $report "unannotated\t$loose"

# WORST SLACK
foreach side {max min} check {setup hold} {
  puts $report "worst\t$check\t[picoseconds [sta::time_sta_ui [sta::worst_slack_cmd $side]]]"
}

# PORT REFERENCES
# The register that the sign-off helper takes for each clock's mean arrival,
# and the clock's early and late arrival there, from which a port delay with
# that reference pin counts.
if {[info commands at_mean_arrival] ne ""} {
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set words [at_mean_arrival $clock_name]
    set at [lsearch $words -reference_pin]
    if {$at < 0} {
      error "$clock_name has no reference register"
    }
    set pin [lindex $words $at+1]
    set early [picoseconds [get_property $pin arrival_min_rise]]
    set late [picoseconds [get_property $pin arrival_max_rise]]
    puts $report "reference\t$clock_name\t[get_full_name $pin]\t$early\t$late"
  }
}

# PORTS
# A clock's own port is marked, since its slack is that of every path that
# its clock reaches.
if {[info exists ::env(VIEW_PORTS)] && $::env(VIEW_PORTS)} {
  set sources {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      lappend sources [get_full_name $pin]
    }
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set kind [expr {$name in $sources ? "clock" : "data"}]
    set setup [picoseconds [get_property $port slack_max]]
    set hold [picoseconds [get_property $port slack_min]]
    puts $report "port\t$name\t[get_property $port direction]\t$setup\t$hold\t$kind"
  }
}

# BLOCK PINS
# Slack at every pin of every instance of the blocks named, on the setup
# and hold paths through it. A block timed flat has hierarchical pins with
# no timing of their own, so an input takes its worst load inside the
# instance and an output its worst load outside, top-level ports included.
foreach block $blocks {
  set instances [get_cells -quiet -filter "ref_name == $block" *]
  if {![llength $instances]} {
    error "no instance of $block"
  }
  foreach instance $instances {
    set prefix [get_full_name $instance]/
    set hierarchical [get_property $instance is_hierarchical]
    foreach pin [get_pins -of_objects $instance] {
      set direction [get_property $pin direction]
      set loads [list $pin]
      if {$hierarchical} {
        set loads {}
        set inside [expr {$direction eq "input"}]
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
          set load [$connected next]
          if {[$load is_load] && ([$load is_leaf] || [$load is_top_level_port])
              && ([string first $prefix [get_full_name $load]] == 0) == $inside} {
            lappend loads $load
          }
        }
        $connected finish
      }
      set kind data
      foreach load $loads {
        if {[sta::is_clock $load]} {
          set kind clock
        }
      }
      set setup none
      set hold none
      foreach end $loads {
        foreach side {max min} variable {setup hold} {
          set slack [picoseconds [get_property $end slack_$side]]
          if {$slack ne "none" && ([set $variable] eq "none" || $slack < [set $variable])} {
            set $variable $slack
          }
        }
      }
      puts $report "pin\t[get_full_name $pin]\t$direction\t$setup\t$hold\t$kind\t[llength $loads]"
    }
  }
}
close $report
file rename -force $::env(VIEW_REPORT).part $::env(VIEW_REPORT)
