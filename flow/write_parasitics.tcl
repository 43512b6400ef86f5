# PARASITICS FOR HAND-OFF
# The routed DEF is extracted with the kit's rules and via resistances, as
# sign-off extracts it. The flow's own 6_final.spef comes from the layout
# tool's extractor, which reads about 9% more wire capacitance on the same
# layout and moved the top's worst setup by 6 ps against sign-off.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(VIEW_BLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(LEVEL_DEF)

# setRC.tcl gives the via resistances in the library's units, so one library
# is read ahead of it.
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
source $platform/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(LEVEL_SPEF)
