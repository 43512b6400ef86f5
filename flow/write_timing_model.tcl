# TIMING VIEW OF ONE CORNER
# As for the tile: one corner a session, since with several loaded every view
# would take the slow corner's clock-to-output, and an SDC without driving
# cells, derates and uncertainty, which the integrator applies. Macros are
# read as their own views of the same corner.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
foreach flavour {RVT LVT SLVT} {
  foreach name [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
                  OA_${flavour}_${corner}_nldm_211120.lib.gz SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
                  SEQ_${flavour}_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
foreach file $::env(VIEW_BLOCK_LIBS) {
  read_liberty $file
}

read_db $::env(LEVEL_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LEVEL_SPEF)

set name [[ord::get_db_block] getName]
set library ${name}_[string tolower $corner]
set_clock_latency -source 0 [all_clocks]
report_clock_latency -include_internal_latency
write_timing_model -library_name $library $::env(VIEW_DIR)/$library.lib
