# CLOCKS
create_clock -name core_clk -period 1066.66 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 32 [get_clocks {core_clk fabric_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST CONTROLS
# Scan is off in this mode. The layout flow sets SCAN_ENABLE_FREE to leave
# both controls free, so that shift paths and clock-gate test enables get
# their own timing and hold repair.
# Left free, they would also reach every scan flop's enable within the
# functional period. Those paths are timed in shift mode, so the flow leaves
# out their functional setup.
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# DISPATCH AND CREDITS (NORTH)
set_input_delay {*}$core -min 0 [get_ports {disp_* core_rst_n}]
set_input_delay {*}$core -max 430 [get_ports {disp_* core_rst_n}]
set_output_delay {*}$core -min 0 [get_ports credit_*]
set_output_delay {*}$core -max 430 [get_ports credit_*]

# WAKEUP AND CANCEL (EAST)
set_input_delay {*}$core -min 0 [get_ports {wake_* cancel_*}]
set_input_delay {*}$core -max 375 [get_ports {wake_* cancel_*}]

# STORE STATUS AND FILL BUS IN (WEST)
set_input_delay {*}$core -min 0 [get_ports {stq_* fill_in_*}]
set_input_delay {*}$core -max 530 [get_ports {stq_* fill_in_*}]

# FILL BUS OUT (EAST)
set_output_delay {*}$core -min 0 [get_ports fill_out_*]
set_output_delay {*}$core -max 530 [get_ports fill_out_*]

# ISSUE (SOUTH)
set_output_delay {*}$core -min 0 [get_ports issue_*]
set_output_delay {*}$core -max 480 [get_ports issue_*]

# AHB-LITE (EAST)
set ahb_inputs {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}
set ahb_outputs {ahb_hreadyout ahb_hresp ahb_hrdata*}
set_input_delay {*}$fabric -min 0 [get_ports [concat $ahb_inputs fabric_rst_n]]
set_input_delay {*}$fabric -max 1250 [get_ports [concat $ahb_inputs fabric_rst_n]]
set_output_delay {*}$fabric -min 0 [get_ports $ahb_outputs]
set_output_delay {*}$fabric -max 1250 [get_ports $ahb_outputs]

# SCAN
# Bits 0 to 18 are chains on core_clk, bit 19 the fabric chain.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 19} {incr bit} {
  lappend core_scan_in scan_in\[$bit\]
  lappend core_scan_out scan_out\[$bit\]
}
set_input_delay {*}$core -min 0 [get_ports [concat $core_scan_in scan_en test_mode]]
set_input_delay {*}$core -max 500 [get_ports [concat $core_scan_in scan_en test_mode]]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_output_delay {*}$core -max 500 [get_ports $core_scan_out]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[19]}]
set_input_delay {*}$fabric -max 500 [get_ports {scan_in[19]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[19]}]
set_output_delay {*}$fabric -max 500 [get_ports {scan_out[19]}]

# CLOCK CROSSINGS
# The AHB request and acknowledge, the core reset into the fabric domain and
# the request and read data that the handshake holds stable are the only
# paths between the two asynchronous clocks. Each ends at a two-flop
# synchronizer or is sampled only after one, so it is bounded to 1 ns
# without clock latency and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
