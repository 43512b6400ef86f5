# CLOCKS
create_clock -name core_clk -period 1066.66 [get_ports core_clk]
set_clock_uncertainty -setup 32 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST CONTROLS
# Scan is off in this mode. The layout flow sets SCAN_ENABLE_FREE to leave
# both controls free, so that shift paths and clock-gate test enables get
# their own timing and hold repair.
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# RESET
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$core -max 590 [get_ports core_rst_n]

# ALLOCATION AND FLUSH
# Input budgets are the top's placed arrivals at the tile pins plus 10% for
# routing, rounded up to 10 ps.
set payload {}
foreach field {uop* load store dest_valid dest_tag* sptr* age*} {
  lappend payload alloc0_$field alloc1_$field
}
set_input_delay {*}$core -min 0 [get_ports $payload]
set_input_delay {*}$core -max 810 [get_ports $payload]
set_input_delay {*}$core -min 0 [get_ports {alloc0_src* alloc1_src*}]
set_input_delay {*}$core -max 610 [get_ports {alloc0_src* alloc1_src*}]
set_input_delay {*}$core -min 0 [get_ports {alloc0_valid alloc1_valid}]
set_input_delay {*}$core -max 450 [get_ports {alloc0_valid alloc1_valid}]
set_input_delay {*}$core -min 0 [get_ports *_barrier]
set_input_delay {*}$core -max 850 [get_ports *_barrier]
set_input_delay {*}$core -min 0 [get_ports flush_*]
set_input_delay {*}$core -max 300 [get_ports flush_*]

# WAKEUP, CANCEL AND STORE EVENTS
# The broadcasts keep 320 ps, below the top's 334 ps, because they start the
# tile's own wakeup-to-select path. The top must deliver them earlier.
set_input_delay {*}$core -min 0 [get_ports bcast_*]
set_input_delay {*}$core -max 320 [get_ports bcast_*]
set_input_delay {*}$core -min 0 [get_ports ext_*]
set_input_delay {*}$core -max 570 [get_ports ext_*]
set_input_delay {*}$core -min 0 [get_ports cancel_pipe*]
set_input_delay {*}$core -max 710 [get_ports cancel_pipe*]
set_input_delay {*}$core -min 0 [get_ports stq_*]
set_input_delay {*}$core -max 410 [get_ports stq_*]

# ISSUE, GRANT AND CREDITS
# Output budgets are the time that the top's paths take from the tile pin,
# uncertainty included.
set_output_delay {*}$core -min 0 [get_ports issue_*]
set_output_delay {*}$core -max 820 [get_ports issue_*]
set_output_delay {*}$core -min 0 [get_ports grant_*]
set_output_delay {*}$core -max 930 [get_ports grant_*]
set_output_delay {*}$core -min 0 [get_ports busy]
set_output_delay {*}$core -max 490 [get_ports busy]
set_output_delay {*}$core -min 0 [get_ports free_count*]
set_output_delay {*}$core -max 650 [get_ports free_count*]
set_output_delay {*}$core -min 0 [get_ports drop_count*]
set_output_delay {*}$core -max 820 [get_ports drop_count*]

# SCAN
set_input_delay {*}$core -min 0 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core -max 700 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
set_output_delay {*}$core -max 700 [get_ports scan_out*]
