# PORT REFERENCES
# laypnr times an output delay's reference register on its early clock path
# and credits reconvergence pessimism, where sign-off's OpenSTA takes the
# register's late arrival. On the tile's grant_ outputs that made 16 ps at
# SS. Each delay with a reference pin is therefore set against its clock
# alone, with the register's late arrival (early for -min) added to an
# input's delay and taken off an output's, which is how sign-off counts it.
#
# The register is the one that sign-off took in the same mode and corner,
# read from its effective SDC (CROSSTALK_REFERENCE_SDCS, a list of mode and
# file). Without one it is chosen as sign-off's helper chooses it: the
# rising-edge register of the level's own logic, outside blocks, macros and
# clock gates, whose mean arrival lies nearest the mean of them all. These
# are laypnr's arrivals, so the choice can fall on another register near
# the mean than sign-off's would.
set reference_sdcs [expr {[info exists ::env(CROSSTALK_REFERENCE_SDCS)] ? $::env(CROSSTALK_REFERENCE_SDCS) : {}}]
set signoff_references {}
if {[llength $reference_sdcs]} {
  if {![dict exists $reference_sdcs $mode]} {
    error "no effective SDC of sign-off for mode $mode"
  }
  set file [open [dict get $reference_sdcs $mode]]
  set text [read $file]
  close $file
  foreach {line clock pin} [regexp -all -inline -line \
      {^set_(?:in|out)put_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    if {[dict exists $signoff_references $clock] && [dict get $signoff_references $clock] ne $pin} {
      error "sign-off's SDC gives $clock two reference registers"
    }
    dict set signoff_references $clock $pin
  }
  if {![dict size $signoff_references]} {
    error "no port reference in [dict get $reference_sdcs $mode]"
  }
}

set reference_arrivals {}
proc at_mean_arrival {clock} {
  set_propagated_clock [get_clocks $clock]
  if {[dict size $::signoff_references]} {
    if {![dict exists $::signoff_references $clock]} {
      error "sign-off's SDC has no reference register for $clock"
    }
    set reference [get_pins -quiet [dict get $::signoff_references $clock]]
    if {![llength $reference]} {
      error "sign-off's reference register [dict get $::signoff_references $clock] is not in the netlist"
    }
    set source "sign-off's"
  } else {
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set instance [$pin instance]
      if {[string first / [get_full_name $instance]] >= 0 || [get_property $instance is_macro]} continue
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
    set reference [lindex $ranked 0 1]
    set source "own"
  }
  set early [get_property $reference arrival_min_rise]
  set late [get_property $reference arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    error "no clock arrival at [get_full_name $reference]"
  }
  dict set ::reference_arrivals [get_full_name $reference] [list $early $late]
  note "  $clock port reference ($source): [get_full_name $reference], early [format %.1f $early] ps, late [format %.1f $late] ps"
  list -clock $clock -reference_pin $reference
}

# DELAYS AGAINST THE CLOCK
proc plain_delay {command direction words} {
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    return [$command {*}$words]
  }
  set name [get_full_name [lindex $words $at+1]]
  if {![dict exists $::reference_arrivals $name]} {
    error "$name is no port reference of at_mean_arrival"
  }
  lassign [dict get $::reference_arrivals $name] early late
  set words [lreplace $words $at $at+1]
  set sides {}
  foreach side {-min -max} {
    if {$side in $words} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {-min -max}
  }
  set values [lsearch -all -inline -regexp $words {^-?[0-9.]+(e-?[0-9]+)?$}]
  if {[llength $values] != 1} {
    error "no single delay value in: $words"
  }
  set at [lsearch -exact $words [lindex $values 0]]
  foreach side $sides {
    set arrival [expr {$side eq "-max" ? $late : $early}]
    set delay [expr {$direction eq "input" ? [lindex $values 0] + $arrival : [lindex $values 0] - $arrival}]
    set line [lreplace $words $at $at $delay]
    if {$side ni $line} {
      set line [linsert $line 0 $side]
    }
    $command {*}$line
  }
}

if {[info commands ::crosstalk_input_delay] eq ""} {
  rename ::set_input_delay ::crosstalk_input_delay
  rename ::set_output_delay ::crosstalk_output_delay
  proc ::set_input_delay {args} { plain_delay ::crosstalk_input_delay input $args }
  proc ::set_output_delay {args} { plain_delay ::crosstalk_output_delay output $args }
}
