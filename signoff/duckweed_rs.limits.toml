# Duckweed-RS top: eight rs_tile instances, the spine logic and the grid from the bumps.

kind = "block"
kit = "asap7"
cells = 32000                  # twice the planned 16,000 cells of the top alone

[limits]
ir_drop_pct = 2.1              # the top's share of 2.4% at full load, which is 3% at 1.25 times full load

[timing]
max_delay_ns = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.06667            # 7500 MT/s divided by 8
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

# PORTS IN SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# PORTS IN FUNCTIONAL MODE
[[timing.port]]
name = ["disp_*", "core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.43]

[[timing.port]]
name = ["credit_*"]
modes = ["func"]
output_ns = [0.0, 0.43]

[[timing.port]]
name = ["wake_*", "cancel_*"]
modes = ["func"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = ["stq_*", "fill_in_*"]
modes = ["func"]
input_ns = [0.0, 0.53]

[[timing.port]]
name = ["fill_out_*"]
modes = ["func"]
output_ns = [0.0, 0.53]

[[timing.port]]
name = ["issue_*"]
modes = ["func"]
output_ns = [0.0, 0.48]

[[timing.port]]
name = ["ahb_*", "fabric_rst_n"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# GOALS
[[goal]]
figure = "bench_issue_rate"            # issues per pipe per cycle over the workload's steady window
min = 1.0

[[goal]]
figure = "bench_dispatch_to_issue_cycles"
max = 6

[[goal]]
figure = "bench_wakeup_loop_cycles"    # a load's issue to its dependent's issue
min = 2
max = 2

# OUTLINE AT RTL FREEZE
[[goal]]
figure = "die_area_um2"                # 264.816 x 315.360 um, aspect 1.191, from 52% tile utilization and the spine's tracks
max = 83600
