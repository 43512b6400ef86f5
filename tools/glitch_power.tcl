# INPUTS
set top $::env(GLITCH_TOP)
set netlists $::env(GLITCH_NETLISTS)
set spef $::env(GLITCH_SPEF)
set block_spefs $::env(GLITCH_BLOCK_SPEFS)
set activities $::env(GLITCH_VCDS)
set scope $::env(GLITCH_SCOPE)
set corner $::env(GLITCH_CORNER)
set out $::env(GLITCH_OUT)
if {[dict size $block_spefs] * 2 != [llength $block_spefs] || [dict size $activities] * 2 != [llength $activities]} {
  error "an instance or a part is named twice"
}
foreach file [concat $netlists $spef [dict values $block_spefs] [dict values $activities] $::env(GLITCH_SDC)] {
  if {![file isfile $file]} {
    error "missing file $file"
  }
}
file mkdir $out

# The layout flow's setting would leave scan_en and test_mode free.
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

# DESIGN
# Each tile instance is linked from the tile's netlist, so that the tiles'
# outputs follow their logic.
foreach file $netlists {
  read_verilog $file
}
if {![link_design -no_black_boxes $top]} {
  error "$top does not link: a cell is in no Liberty file"
}
set ::clock_tree_built 1
read_sdc $::env(GLITCH_SDC)
read_spef $spef
dict for {instance file} $block_spefs {
  read_spef -path $instance $file
}

# ANNOTATION
# A driver without parasitics fails the session once it drives a load.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set report [open $out/unannotated.txt w]
puts -nonewline $report $text
close $report
set counted 0
set names {}
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) (?:partially )?unannotated drivers\.$} $line -> count]} {
    incr counted $count
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    lappend names $name
  } elseif {[string trim $line] ne ""} {
    error "unparsed line in the annotation report: $line"
  }
}
if {![regexp {Found \d+ unannotated drivers} $text] || $counted != [llength $names]} {
  error "annotation report without a full list of drivers"
}
foreach name $names {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet -of_objects [get_ports $name]]
  }
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    error "net of $name has loads but no parasitics"
  }
}

# REPLAYS
# Each part of the run is played from reset, once without gate delays and
# once with them, so that the glitch share is the difference of two plays
# of one input. A play leaves a table of its length and total, and one of
# the power of each group of instances: the top's own cells, and each tile.
proc matched {pattern text file} {
  set found [regexp -inline -line $pattern $text]
  if {![llength $found]} {
    error "no line like '$pattern' in $file"
  }
  lrange $found 1 end
}

proc write_play {stem glitch} {
  set channel [open ${stem}_profile.txt]
  set text [read $channel]
  close $channel
  lassign [matched {^Played (\d+) cycles of clock (\S+) from} $text ${stem}_profile.txt] cycles clock
  lassign [matched {^Energy:\s+\S+ J in (\S+) s:} $text ${stem}_profile.txt] seconds
  set rows [list [list cycles $cycles] [list clock $clock] [list seconds $seconds]]
  if {$glitch} {
    lassign [matched {^With delays: (\d+) of (\d+) edges of clocks} $text ${stem}_profile.txt] delayed edges
    lappend rows [list delayed_edges $delayed] [list edges $edges]
  }
  set channel [open ${stem}_power.txt]
  set text [read $channel]
  close $channel
  lassign [matched {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)\s+100\.0%} $text ${stem}_power.txt] total
  lappend rows [list total_w $total]
  set table [open ${stem}_play.tsv w]
  foreach row $rows {
    puts $table [join $row \t]
  }
  close $table
}

proc write_groups {file} {
  set sums {}
  foreach instance [sta::network_leaf_instances] {
    set name [get_full_name $instance]
    set slash [string first / $name]
    if {$slash >= 0} {
      set group [string range $name 0 [expr {$slash - 1}]]
    } elseif {[get_property [$instance liberty_cell] is_macro]} {
      set group macros
    } else {
      set group cells
    }
    set row [expr {[dict exists $sums $group] ? [dict get $sums $group] : {0 0.0 0.0 0.0 0.0}}]
    set power [sta::instance_power $instance [sta::cmd_scene]]
    set sum [list [expr {[lindex $row 0] + 1}]]
    foreach value $power total [lrange $row 1 end] {
      lappend sum [expr {$total + $value}]
    }
    dict set sums $group $sum
  }
  set table [open $file w]
  puts $table "group\tinstances\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  dict for {group row} $sums {
    puts $table [join [list $group {*}$row] \t]
  }
  close $table
}

dict for {part file} $activities {
  set stem $out/${part}_plain
  report_power_profile -input_vcd $file -scope $scope -port_nets > ${stem}_profile.txt
  report_power -digits 6 > ${stem}_power.txt
  write_play $stem 0
  write_groups ${stem}_groups.tsv

  set stem $out/${part}_glitch
  report_power_profile -input_vcd $file -scope $scope -glitch -port_nets > ${stem}_profile.txt
  report_power -digits 6 > ${stem}_power.txt
  write_play $stem 1
  write_groups ${stem}_groups.tsv
}
puts "REPLAYS FINISHED"
