read_db $::env(LEVEL_DB)
set block [ord::get_db_block]

# CLASSES
# A cell that the flow inserted is counted by what it serves: the net that
# it buffers is followed back through buffers and inverters to the first
# other driver, a port or a tile pin. Cells of the synthesized netlist keep
# their own names and count as logic.
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]}
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Root of a buffered net: {kind name}
proc root_of {net} {
  for {set depth 0} {$depth < 200} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return [list none [$net getName]]
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq "rs_tile"} {
      return [list tile [[$driver getMTerm] getName]]
    }
    if {![is_repeater $inst] || [input_net $inst] eq "NULL"} {
      return [list cell [$inst getName]]
    }
    set net [input_net $inst]
  }
  error "cell classes: buffer chain of over 200 stages at [$net getName]"
}

proc drives_output_port {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      if {[llength [[$iterm getNet] getBTerms]]} {
        return 1
      }
    }
  }
  return 0
}

proc net_class {kind name} {
  switch -glob -- "$kind $name" {
    "tile grant_*" { return "grant broadcasts" }
    "tile *" { return "other tile outputs" }
    "port fill_in_*" { return "fill bus" }
    "cell u_fill_bus*" { return "fill bus" }
    "port core_clk" - "port fabric_clk" { return "clock" }
    "port scan_en" - "port test_mode" { return "scan controls" }
    "port *" { return "other input ports" }
    default { return "top logic" }
  }
}

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set cell [$master getName]
  if {[$master isBlock]} {
    set class "hardened tiles"
  } elseif {[string match FILLER* $cell] || [string match DECAP* $cell]} {
    set class "fill and decap"
  } elseif {[string match TAPCELL* $cell] || [$master getType] eq "CORE_WELLTAP" || [string match PHY_* $name]} {
    set class "taps and row ends"
  } elseif {[string match clkbuf* $name] || [string match clkload* $name]} {
    set class "clock tree"
  } elseif {[string match grant_* $name]} {
    set class "grant chains"
  } elseif {[regexp {^(rebuffer|load_slew|max_length|hold|input|output|wire|split|remap|eco_slew|eco_hold|place|gate_clone|clone)} $name -> prefix]} {
    if {$prefix eq "output" || ([drives_output_port $inst] && $prefix ne "hold")} {
      set class "output ports"
    } elseif {$prefix eq "input"} {
      set class "input port buffers"
    } elseif {$prefix eq "hold" || $prefix eq "eco_hold"} {
      set class "hold buffers"
    } elseif {$prefix eq "remap" || $prefix eq "gate_clone" || $prefix eq "clone"} {
      set class "timing repair: restructured logic"
    } else {
      set net [input_net $inst]
      if {$net eq "NULL"} {
        set class "timing and slew repair: top logic"
      } else {
        set class "timing and slew repair: [net_class {*}[root_of $net]]"
      }
    }
  } else {
    set class "synthesized logic"
  }
  dict incr counts $class
  incr total
}

set placed 0
puts [format "%-48s %8s" class cells]
foreach class [lsort [dict keys $counts]] {
  puts [format "%-48s %8d" $class [dict get $counts $class]]
  if {$class ni {"fill and decap" "hardened tiles"}} {
    incr placed [dict get $counts $class]
  }
}
puts [format "%-48s %8d" "placed cells (no fill, no tiles)" $placed]
puts [format "%-48s %8d" "all instances" $total]
