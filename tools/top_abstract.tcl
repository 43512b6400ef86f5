# TOP ABSTRACT
# Written by laypnr, whose write_abstract_lef keeps shapes as drawn within
# -edge_detail of the boundary, so that the pins on the die edge stay
# reachable, and closes every busy layer inside.
read_db $::env(LEVEL_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set name [$block getName]
set lef $::env(VIEW_LEF)

# SUPPLY PINS
# The top has no supply ports, and without them write_abstract_lef makes
# every shape of the grid a pin, down to the M1 rails. Each supply net gets a
# port made of its straps above the signal layers, which the package's bumps
# feed, so that the rest of its grid is written as obstruction.
set signal_level [[$tech findLayer $::env(VIEW_TOP_LAYER)] getRoutingLevel]
set spans {}
set widths {}
set supplies {}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
  set bterm [odb::dbBTerm_create $net [$net getName]]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set pin [odb::dbBPin_create $bterm]
  set count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] <= $signal_level} continue
      set layer_name [$layer getName]
      odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        dict lappend spans $layer_name [list [$box yMin] [$box yMax]]
        dict lappend widths $layer_name [expr {[$box yMax] - [$box yMin]}]
      } else {
        dict lappend spans $layer_name [list [$box xMin] [$box xMax]]
        dict lappend widths $layer_name [expr {[$box xMax] - [$box xMin]}]
      }
      incr count
    }
  }
  if {!$count} {
    error "[$net getName] has no strap above $::env(VIEW_TOP_LAYER)"
  }
  $pin setPlacementStatus FIRM
  lappend supplies [$net getName]
  puts "supply pin [$net getName]: $count straps"
}

set strap_layers [lsort [dict keys $spans]]
write_abstract_lef -edge_detail 1.0 $lef

# STRAP LAYER OBSTRUCTIONS
# The straps come out as obstructions over their own pins and leave the
# layers open between them. Each strap layer is blocked instead everywhere
# but along the strap tracks, kept clear by the layer's spacing to a strap,
# so that the integrator's grid can join the straps and nothing else can
# cross the block there.
set die [$block getDieArea]
set rects {}
foreach layer_name $strap_layers {
  set layer [$tech findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  if {$horizontal} {
    lassign [list [$die yMin] [$die yMax] [$die dx]] low high length
  } else {
    lassign [list [$die xMin] [$die xMax] [$die dy]] low high length
  }
  set spacing [$layer getSpacing [tcl::mathfunc::max {*}[dict get $widths $layer_name]] $length]
  set free $low
  foreach span [lsort -integer -index 0 [dict get $spans $layer_name]] {
    lassign $span start end
    if {$start - $spacing > $free} {
      lappend rects $layer_name [list $free [expr {$start - $spacing}] $horizontal]
    }
    set free [expr {max($free, $end + $spacing)}]
  }
  if {$free < $high} {
    lappend rects $layer_name [list $free $high $horizontal]
  }
}

set file [open $lef]
set text [read $file]
close $file
set start [string first "\n  OBS\n" $text]
set end [string first "\n  END\nEND $name\n" $text $start]
if {$start < 0 || $end < 0} {
  error "no obstruction section in $lef"
}
set obstruction [string range $text $start $end]
foreach layer_name $strap_layers {
  regsub -all "    LAYER $layer_name ;\n(     RECT  \[-0-9. \]+ ;\n)+" $obstruction "" obstruction
}
set groups {}
foreach {layer_name band} $rects {
  lassign $band from to horizontal
  if {$horizontal} {
    set box [list [$die xMin] $from [$die xMax] $to]
  } else {
    set box [list $from [$die yMin] $to [$die yMax]]
  }
  dict append groups $layer_name [format "     RECT  %.3f %.3f %.3f %.3f ;\n" {*}[lmap value $box {expr {double($value) / $dbu}}]]
}
dict for {layer_name lines} $groups {
  append obstruction "    LAYER $layer_name ;\n$lines"
  puts "$layer_name obstruction: [regexp -all RECT $lines] bands"
}
set text [string replace $text $start $end $obstruction]

# Only straps may stand in a supply pin.
foreach net $supplies {
  if {![regexp "\n  PIN $net\n(.*?)\n  END $net\n" $text -> body]} {
    error "no supply pin $net in $lef"
  }
  foreach {-> layer_name} [regexp -all -inline {LAYER (\S+) ;} $body] {
    if {$layer_name ni $strap_layers} {
      error "supply pin $net has a shape on $layer_name"
    }
  }
}

set file [open $lef w]
puts -nonewline $file $text
close $file
