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

# UNITS
# Registers, clock gates and ties keep the name of their unit. Every other
# cell serves the units that its output reaches through cells without a
# unit: register data pins, tile input pins and output ports. Scan pins
# count as scan, so that the scan-enable tree and the hold buffers between
# chain flops stay out of the units whose flops they pass. A cell that
# also reaches functional pins counts for those alone, because the next
# flop of a chain is only a side load on a functional net.
set hierarchy_units {
  u_dispatch "dispatch register and steering"
  u_steer "dispatch register and steering"
  u_store_table "store-status table"
  u_wake_ports "wakeup and cancel fan-out"
  u_credit "credit return"
  u_counters "performance counters"
  u_ahb_core "AHB-Lite slave"
  u_ahb_slave "AHB-Lite slave"
  u_fill_bus "fill bus"
  u_reset "reset stages"
  u_root_gate "clock tree and root gate"
}

proc is_sequential {master} {
  regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC_DFF)} [$master getName]
}

proc own_unit {inst} {
  global hierarchy_units
  set name [$inst getName]
  if {[string match clkbuf* $name] || [string match clkload* $name]} {
    return "clock tree and root gate"
  }
  if {![regexp {^(u_[a-z0-9_]+)\.} $name -> hierarchy]} {
    return ""
  }
  if {![dict exists $hierarchy_units $hierarchy]} {
    error "cell classes: no unit for $hierarchy ($name)"
  }
  return [dict get $hierarchy_units $hierarchy]
}

proc tile_pin_unit {pin} {
  switch -glob -- $pin {
    alloc* - flush_* { return "dispatch register and steering" }
    bcast_* - ext_* - cancel_* - stq_* { return "wakeup and cancel fan-out" }
    core_rst_n { return "reset stages" }
    core_clk { return "clock tree and root gate" }
    scan_* - test_mode { return "scan" }
    default { error "cell classes: no unit for tile pin $pin" }
  }
}

proc port_unit {port} {
  switch -glob -- $port {
    credit_* { return "credit return" }
    fill_out_* { return "fill bus" }
    issue_* { return "issue outputs" }
    ahb_* { return "AHB-Lite slave" }
    scan_out* { return "scan" }
    default { error "cell classes: no unit for output port $port" }
  }
}

proc sink_units {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return [list [tile_pin_unit $pin]]
  }
  set unit [own_unit $inst]
  if {[is_sequential $master]} {
    switch -- $pin {
      SE - SI { return [list scan] }
      CLK { return [list "clock tree and root gate"] }
    }
    if {$unit eq ""} {
      error "cell classes: register [$inst getName] has no unit"
    }
  }
  if {$unit ne ""} {
    return [list $unit]
  }
  return [reached_units $inst]
}

# A cell met again before its own units are known closes a combinational
# loop.
proc reached_units {inst} {
  global reached
  set name [$inst getName]
  if {[info exists reached($name)]} {
    if {$reached($name) eq "pending"} {
      error "cell classes: combinational loop through $name"
    }
    return $reached($name)
  }
  set reached($name) pending
  set units {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend units [port_unit [$bterm getName]]
      }
    }
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal]} {
        lappend units {*}[sink_units $sink]
      }
    }
  }
  set reached($name) [lsort -unique $units]
}

proc cell_units {inst class} {
  switch -- $class {
    "hardened tiles" { return [list "tile macros"] }
    "fill and decap" - "taps and row ends" { return [list "fill, decap and taps"] }
  }
  set unit [own_unit $inst]
  if {$unit ne ""} {
    return [list $unit]
  }
  set units [reached_units $inst]
  if {[llength $units] > 1} {
    set units [lsearch -all -inline -exact -not $units scan]
  }
  if {![llength $units]} {
    return [list unloaded]
  }
  return $units
}

# One line per instance when CLASS_TABLE names a file: name, class, units.
# Names are written without the database's escapes, as the power reports
# give them.
if {[info exists ::env(CLASS_TABLE)]} {
  set table [open $::env(CLASS_TABLE) w]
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
  if {[info exists table]} {
    puts $table [join [list [string map {\\ {}} $name] $class [join [cell_units $inst $class] ";"]] "\t"]
  }
}
if {[info exists table]} {
  close $table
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
