# PLACED TIMING AT THE SLOW CORNER
# Ideal clocks and placement parasitics, with the sign-off mode's own SDC.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach flavour {RVT LVT SLVT} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*] {
    read_liberty $file
  }
}
if {[info exists ::env(LEVEL_LIBS)]} {
  foreach file $::env(LEVEL_LIBS) {
    read_liberty $file
  }
}
read_db $::env(LEVEL_DB)
read_sdc $::env(LEVEL_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set out $::env(REPORT_DIR)
file mkdir $out
report_worst_slack -max -digits 1 > $out/wns.txt
report_tns -digits 1 > $out/tns.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $out/setup_paths.txt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 > $out/setup_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
report_design_area > $out/area.txt
puts "[exec cat $out/wns.txt] [exec cat $out/tns.txt]"
