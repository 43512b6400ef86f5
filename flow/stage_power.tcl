# POWER ESTIMATE OF A STAGE
# Typical corner, wires estimated from the placement, and the timer's
# default activity at the inputs. It compares layouts of the top at the same
# stage, and is no sign-off figure. The tiles' views carry no power.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach flavour {RVT LVT SLVT} {
  foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_TT_nldm_2*.lib*]] {
    if {[string match *_250407.lib* $file]} continue
    read_liberty $file
  }
}
foreach file $::env(LEVEL_LIBS) {
  read_liberty $file
}
read_db $::env(LEVEL_DB)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set block [ord::get_db_block]
if {[llength [get_cells -quiet clkbuf*]]} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
estimate_parasitics -placement
report_power -digits 3

set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  incr placed
}
puts "placed cells, without fill and tiles: $placed"
report_design_area
