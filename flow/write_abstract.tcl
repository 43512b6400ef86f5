# BLOCK VIEWS
# One corner a session: with several corners loaded, every view would take
# the slow corner's clock-to-output. The SDC comes without set_driving_cell,
# which would otherwise count a port driver into every arc of the model.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
foreach flavour {RVT LVT SLVT} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${corner}_nldm_2*.lib*] {
    read_liberty $file
  }
}
read_db $::env(LEVEL_DB)
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set name [[ord::get_db_block] getName]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${name}_[string tolower $corner] $::env(VIEW_DIR)/${name}_[string tolower $corner].lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
