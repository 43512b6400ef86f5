# OPTIONS
set options [dict create -blackbox {}]
while {[llength $argv] && [lindex $argv 0] ne "--"} {
  set argv [lassign $argv key value]
  dict set options $key $value
}
set sources [lrange $argv 1 end]
set top [dict get $options -top]
set out [dict get $options -out]
file mkdir $out

# LIBRARIES
# SS corner in three flavours. Flops, clock gates and ties come from RVT, the
# base flavour, and LVT and SLVT serve the logic.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {R L SL} {
  set flavour [dict get {R RVT L LVT SL SLVT} $vt]
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
  foreach group {AO_*_SS_nldm_211120 INVBUF_*_SS_nldm_220122 OA_*_SS_nldm_211120 SIMPLE_*_SS_nldm_211120} {
    lappend libs $lib_dir/asap7sc7p5t_[string map [list * $flavour] $group].lib.gz
  }
}
set_thread_count [dict get $options -threads]
read_liberty $libs

# CELL CHOICE
# Scan flops are swapped in after the floorplan, and DFFHQx4 has no scan
# twin, so only rising-edge DFFHQN flops may be mapped.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL* ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL
  *DFF*_ASAP7_75t_L *DFF*_ASAP7_75t_SL TIE*_ASAP7_75t_L TIE*_ASAP7_75t_SL
}
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H} -per_port
set_port_buffer BUFx2_ASAP7_75t_R

# SOURCES
set boxes {}
foreach module [dict get $options -blackbox] {
  lappend boxes -blackbox $module
}
read_rtl -top $top -unit_per_file -ignore_assertions {*}$boxes $sources

# REGISTERS
# Every register of the RTL stays under its own name and polarity, so that
# equivalence and the scan swap can pair cells with the source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CONSTRAINTS
read_sdc -read_dir /opt/signoff [dict get $options -sdc]

# Port budgets count from the mean clock arrival at the registers, so the
# estimate takes every register as clocked at that arrival. A zero latency
# tells gatesyn to leave its own tree depth out of port paths.
set_clock_latency 0 [all_clocks]

synthesize -effort high -stages $out/stages
write_netlist $out/$top.v
write_register_record $out/$top.registers.tsv
report_results > $out/results.txt
report_estimate -path_count 10 > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
