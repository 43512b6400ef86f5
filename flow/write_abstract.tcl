# BLOCK VIEWS
# One corner a session: with several corners loaded, every view would take
# the slow corner's clock-to-output. The SDC comes without set_driving_cell,
# which would otherwise count a port driver into every arc of the model, and
# without uncertainty, which the top applies itself. It keeps the derates,
# so that each setup and hold check of the model holds the block's own
# derated data and clock paths, as flat timing sees them. The delay arcs
# stay underated, since the top derates them again.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
foreach flavour {RVT LVT SLVT} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${corner}_nldm_2*.lib*] {
    # the platform's lists leave out a later copy of the fast SIMPLE library
    if {[string match *_250407.lib* $file]} continue
    read_liberty $file
  }
}
read_db $::env(LEVEL_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LEVEL_SPEF)

set name [[ord::get_db_block] getName]
set_clock_latency -source 0 [all_clocks]
report_clock_latency -include_internal_latency
set library ${name}_[string tolower $corner]
write_timing_model -library_name $library $::env(VIEW_DIR)/$library.lib

# UNDERATED VIEW
# The same model without derates, from which the top writes its own timing
# view, whose arcs are all underated.
if {[info exists ::env(VIEW_UNDERATED_DIR)]} {
  file mkdir $::env(VIEW_UNDERATED_DIR)
  unset_timing_derate
  write_timing_model -library_name $library $::env(VIEW_UNDERATED_DIR)/$library.lib
}

# ABSTRACT
# The timing views for the top's layout flow alone leave out the LEF.
if {$corner eq "SS" && ![info exists ::env(VIEW_TIMING_ONLY)]} {
  # The routed tile uses every layer up to M5, so its shapes are grown and
  # merged. Within 1 um of the edge they stay as drawn, so that the top's
  # router can reach the pins on the spine edge between them.
  set lef $::env(VIEW_DIR)/$name.lef
  write_abstract_lef -edge_detail 1.0 $lef

  # M6 OBSTRUCTIONS
  # The tile routes its signals up to M5, and M6 holds only the supply
  # straps. The grown M6 shapes are replaced by the straps themselves, so
  # that the top can route across the tile on M6 between them.
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set rects {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
        lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" \
          [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
          [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }
  set file [open $lef]
  set text [read $file]
  close $file
  set obstruction [string first "\n  OBS\n" $text]
  set whole {    LAYER M6 ;\n(     RECT  [-0-9. ]+ ;\n)+}
  if {$obstruction < 0 || ![llength $rects] ||
      ![regsub -start $obstruction $whole $text "    LAYER M6 ;\n[join $rects \n]\n" text]} {
    error "no M6 obstruction or no M6 strap in $lef"
  }
  set file [open $lef w]
  puts -nonewline $file $text
  close $file
  puts "M6 obstruction: [llength $rects] straps"
}
