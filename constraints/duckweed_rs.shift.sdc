# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 32 [get_clocks {core_clk fabric_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST CONTROLS
# test_mode is held high for the whole test. scan_en is an input like the
# others, so its paths to every scan enable and clock-gate test enable are
# timed, as it falls for capture and rises for the next shift.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# CORE PORTS
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 19} {incr bit} {
  lappend core_scan_in scan_in\[$bit\]
  lappend core_scan_out scan_out\[$bit\]
}
set core_inputs [get_ports [concat disp_* core_rst_n wake_* cancel_* stq_* fill_in_* $core_scan_in]]
set core_outputs [get_ports [concat credit_* fill_out_* issue_* $core_scan_out]]
set_input_delay {*}$core -min 0 $core_inputs
set_input_delay {*}$core -max 3000 $core_inputs
set_output_delay {*}$core -min 0 $core_outputs
set_output_delay {*}$core -max 3000 $core_outputs

# FABRIC PORTS
set ahb_inputs {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}
set ahb_outputs {ahb_hreadyout ahb_hresp ahb_hrdata*}
set_input_delay {*}$fabric -min 0 [get_ports [concat $ahb_inputs fabric_rst_n {scan_in[19]}]]
set_input_delay {*}$fabric -max 3000 [get_ports [concat $ahb_inputs fabric_rst_n {scan_in[19]}]]
set_output_delay {*}$fabric -min 0 [get_ports [concat $ahb_outputs {scan_out[19]}]]
set_output_delay {*}$fabric -max 3000 [get_ports [concat $ahb_outputs {scan_out[19]}]]

# SCAN ENABLE
# scan_en is timed from core_clk's reference to every scan enable and
# clock-gate test enable on that clock. The AHB slave's are on fabric_clk,
# and every path between the clocks is held to 1 ns, which a port with 3 ns
# outside the block cannot meet, so they are held at 1 and left untimed.
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max 3000 [get_ports scan_en]
set_case_analysis 1 [get_pins -of_objects [get_cells u_ahb_slave.*] -filter "name == SE"]

# CLOCK CROSSINGS
# As in functional mode: the handshake and reset synchronizers are the only
# paths between the clocks, bounded to 1 ns without clock latency and with
# no hold check. No chain crosses, since each chain keeps to one clock.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
