# Queue tile, hardened once and placed eight times in duckweed_rs.
# Its port budgets follow the top's floorplan and are kept in the project's own configuration.

kind = "block"
kit = "asap7"
cells = 46000                  # twice the planned 23,000 cells of one tile

[limits]
ir_drop_pct = 0.3              # the tile's share of 2.4% at full load, which is 3% at 1.25 times full load

[timing]
max_delay_ns = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.06667            # 7500 MT/s divided by 8
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

# OUTLINE AT RTL FREEZE
[[goal]]
figure = "die_area_um2"                # 54.864 x 122.040 um, 52% utilization at floorplan
max = 6700
