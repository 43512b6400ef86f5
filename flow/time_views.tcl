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
# macros that the SDC's port references leave out.
foreach file $::env(VIEW_LEFS) {
  read_lef $file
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
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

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
close $report
file rename -force $::env(VIEW_REPORT).part $::env(VIEW_REPORT)
