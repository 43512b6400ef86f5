# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 32 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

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

# PORTS
set inputs [get_ports {core_rst_n alloc* flush_* bcast_* ext_* cancel_pipe* stq_* scan_in* scan_en}]
set_input_delay {*}$core -min 0 $inputs
set_input_delay {*}$core -max 3200 $inputs
set_output_delay {*}$core -min 0 [all_outputs]
set_output_delay {*}$core -max 3200 [all_outputs]
