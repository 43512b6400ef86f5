# NEIGHBOURS
# Every endpoint is timed in each check, first without and then with
# switching neighbours, and written to crosstalk.tsv with the group of its
# worst path. The worst path of each group with neighbours is then timed
# again without them, stage by stage. The constraints are read once, so the
# flat script's own report that follows counts the neighbours.
source [file join [file dirname [info script]] crosstalk_aim.tcl]

set macros {}
foreach cell [get_cells -quiet *] {
  if {[get_property $cell is_macro]} {
    dict set macros [get_full_name $cell] 1
  }
}

# GROUPS
# A path is named by its first matching rule, from its ports, its start and
# end registers and the block pins that it crosses (in:PIN, out:PIN). In a
# flat netlist a crossing is read where the path steps into or out of a
# block instance, from the net of the pin inside, which carries the name of
# the block's port. Every path that no rule takes is other. The table
# script lists the groups in the order of the rules below.
proc crossings {pins} {
  set found {}
  set previous ""
  set block [block_of [lindex $pins 0]]
  foreach pin $pins {
    set name [get_full_name $pin]
    set parts [split $name /]
    set inside [block_of $pin]
    if {[llength $parts] == 2 && [dict exists $::macros [lindex $parts 0]]} {
      lappend found [expr {[get_property $pin direction] eq "output" ? "out" : "in"}]:[lindex $parts 1]
    }
    if {$inside ne $block} {
      if {$block ne ""} {
        lappend found out:[block_port $block $previous]
      }
      if {$inside ne ""} {
        lappend found in:[block_port $inside $pin]
      }
      set block $inside
    }
    set previous $pin
  }
  return $found
}

proc block_of {pin} {
  set parts [split [get_full_name $pin] /]
  expr {[llength $parts] > 2 ? [lindex $parts 0] : ""}
}

proc block_port {block pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1} {
    error "no single net at [get_full_name $pin]"
  }
  string range [get_full_name $net] [string length $block/] end
}

proc crossed_any {crossed patterns} {
  foreach pattern $patterns {
    if {[lsearch -glob $crossed $pattern] >= 0} {
      return 1
    }
  }
  return 0
}

proc path_group {end pins} {
  set start [$end startpoint]
  set finish [$end endpoint]
  set start_port [expr {[$start is_top_level_port] ? [get_full_name $start] : ""}]
  set end_port [expr {[$finish is_top_level_port] ? [get_full_name $finish] : ""}]
  set start_name [start_name $start]
  set end_name [get_full_name $finish]
  set crossed [crossings $pins]

  if {$end_port eq "" && [string match */ENA $end_name]
      && [string match ICG* [get_property [$finish instance] ref_name]]} {
    return {clock-gate enables}
  }
  if {[string match fill_in_* $start_port]} {
    return {fill bus in}
  }
  if {[string match fill_out_* $end_port]} {
    return {fill bus out}
  }
  if {[string match u_fill_bus.* $start_name] && [string match u_fill_bus.* $end_name]} {
    return {fill bus between the stages}
  }
  if {[string match issue_* $end_port]} {
    return {issue_ outputs}
  }
  if {[string match grant_* $end_port] || [string match bcast_* $start_port]
      || [crossed_any $crossed {out:grant_* in:bcast_*}]} {
    return {grant broadcasts}
  }
  if {[regexp {^(wake_|cancel_|ext_)} $start_port] || [crossed_any $crossed {in:ext_* in:cancel_pipe*}]} {
    return {wakeup and cancel fan-out}
  }
  if {[regexp {^alloc[01]_} $start_port] || [crossed_any $crossed {in:alloc0_* in:alloc1_*}]} {
    return {allocation buses}
  }
  if {[string match disp_* $start_port]} {
    return {disp_ inputs}
  }
  if {$start_port eq "" && $end_port eq "" && ![llength $crossed] && [dict size $::macros] == 0} {
    set start_block [lindex [split $start_name /] 0]
    set end_block [lindex [split $end_name /] 0]
    if {$::top eq "rs_tile" || ([string match u_tile* $start_block] && $start_block eq $end_block)} {
      return {tile select and tag match}
    }
  }
  return other
}

# A path's pins run from its endpoint back to the clock's source, so they
# are turned round and begin at the startpoint.
proc data_pins {end} {
  set pins [lreverse [[$end path] pins]]
  set start [get_full_name [$end startpoint]]
  set at [lsearch -exact [lmap pin $pins { get_full_name $pin }] $start]
  if {$at < 0} {
    error "the path to [get_full_name [$end endpoint]] does not pass its startpoint $start"
  }
  lrange $pins $at end
}

proc pin_or_port {name} {
  set found [get_pins -quiet $name]
  if {![llength $found]} {
    set found [get_ports -quiet $name]
  }
  if {[llength $found] != 1} {
    error "no single pin or port $name"
  }
  return $found
}

# ENDPOINTS
# One path to every endpoint. A check that finds no endpoint, or endpoints
# that differ between the two passes, stops the session. The path points of
# a search over every endpoint lost their handles on the flat netlist, past
# about 2,000 ends, so the pins come from each path and the points of each
# group's worst path from a search of its own.
set table [open $out/$mode/crosstalk.tsv w]
set worst_paths {}
proc endpoints {pass side check} {
  set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "$check: no endpoint"
  }
  foreach end $ends {
    set group [path_group $end [data_pins $end]]
    set slack [picoseconds [$end slack]]
    set name [get_full_name [$end endpoint]]
    puts $::table [join [list end $check $pass $slack $group $name [start_name [$end startpoint]]] \t]
    if {$pass ne "with"} continue
    if {[dict exists $::worst_paths $check $group] && $slack >= [lindex [dict get $::worst_paths $check $group] 0]} continue
    dict set ::worst_paths $check $group [list $slack $name [start_name [$end startpoint]]]
  }
  llength $ends
}

neighbours off
set counts {}
foreach side {max min} check {setup hold} {
  dict set counts $check [endpoints without $side $check]
}
neighbours on
foreach side {max min} check {setup hold} {
  if {[endpoints with $side $check] != [dict get $counts $check]} {
    error "$check: the endpoints differ with neighbours counted"
  }
}
dict for {check groups} $worst_paths {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  dict for {group path} $groups {
    set name [lindex $path 1]
    set end [lindex [find_timing_paths -path_delay $side -to [pin_or_port $name]] 0]
    if {[picoseconds [$end slack]] != [lindex $path 0]} {
      error "$check: the worst path of $group to $name is not found again"
    }
    set stages {}
    foreach point [get_property $end points] {
      lappend stages [list [get_full_name [get_property $point pin]] [$point edge] [get_property $point arrival]]
    }
    dict set worst_paths $check $group [linsert $path end $stages]
  }
}

# STAGES
# The same pins and edges timed without neighbours. A stage is a cell with
# the wire that it drives, the first one with its clock path too. The three
# that moved most against the check are listed (later for setup, sooner for
# hold), after the change of the required time.
neighbours off
dict for {check groups} $worst_paths {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  dict for {group path} $groups {
    lassign $path slack name start stages
    set words {}
    foreach stage $stages {
      lassign $stage pin edge
      lappend words [expr {$edge eq "^" ? "-rise_through" : "-fall_through"}] [pin_or_port $pin]
    }
    set again [find_timing_paths -path_delay $side {*}$words -to [pin_or_port $name]]
    if {[llength $again] != 1} {
      error "$check: the worst path of $group to $name is not found without neighbours"
    }
    set plain [lindex $again 0]
    set points [get_property $plain points]
    if {[llength $points] != [llength $stages]} {
      error "$check: the worst path of $group to $name takes other pins without neighbours"
    }
    set gains {}
    set owner ""
    set previous {}
    foreach stage $stages point $points {
      set pin [get_property $point pin]
      if {$owner eq "" || ([get_property $pin direction] eq "output" && ![$pin is_top_level_port])} {
        set owner [start_name $pin]
      }
      set times [list [lindex $stage 2] [get_property $point arrival]]
      set step [expr {[llength $previous] ? ([lindex $times 0] - [lindex $previous 0]) - ([lindex $times 1] - [lindex $previous 1])
                                          : [lindex $times 0] - [lindex $times 1]}]
      dict set gains $owner [expr {([dict exists $gains $owner] ? [dict get $gains $owner] : 0.0) + $step}]
      set previous $times
    }
    set sign [expr {$check eq "setup" ? 1 : -1}]
    set required [expr {([lindex $stages end 2] + $sign * $slack)
                        - ([get_property [lindex $points end] arrival] + $sign * [picoseconds [$plain slack]])}]
    set order [expr {$check eq "setup" ? "-decreasing" : "-increasing"}]
    set ranked [lrange [lsort -real $order -index 1 [lmap {stage gain} $gains { list $stage $gain }]] 0 2]
    set labels [lmap item $ranked {
      set cell [get_cells -quiet [lindex $item 0]]
      format "%s (%s) %+.1f" [lindex $item 0] [expr {[llength $cell] ? [get_property $cell ref_name] : "port"}] [lindex $item 1]
    }]
    puts $table [join [list path $check $group [picoseconds [$plain slack]] $slack $start $name \
      [format %+.1f $required] [join $labels ", "]] \t]
  }
}
neighbours on
puts $table "done"
close $table
