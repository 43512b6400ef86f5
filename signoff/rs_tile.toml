include = "signoff/rs_tile.limits.toml"
design = "designs/rs_tile.json"

[vars]
workload = "workload"           # -D workload=idle or partial for the power ratios

[files]
synth = "build/rs_tile/synth/rs_tile.v"
def = "build/rs_tile/final/rs_tile.def"
gds = "build/rs_tile/final/rs_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/rs_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rs_tile.shift.sdc"]

# PORT BUDGETS
# The tile's own budgets, derived from the top's placed timing: inputs at the
# top's arrival plus 10% for routing, outputs at what the top's paths take
# from the tile pin. The broadcasts keep 0.32 ns, since they start the
# tile's wakeup-to-select path.
[[timing.port]]
name = ["alloc0_valid", "alloc1_valid"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["alloc0_uop*", "alloc1_uop*", "alloc0_load", "alloc1_load", "alloc0_store", "alloc1_store", "alloc0_dest_*", "alloc1_dest_*", "alloc0_sptr*", "alloc1_sptr*", "alloc0_age*", "alloc1_age*"]
modes = ["func"]
input_ns = [0.0, 0.81]

[[timing.port]]
name = ["alloc0_src*", "alloc1_src*"]
modes = ["func"]
input_ns = [0.0, 0.61]

[[timing.port]]
name = ["alloc0_barrier", "alloc1_barrier"]
modes = ["func"]
input_ns = [0.0, 0.85]

[[timing.port]]
name = ["flush_*"]
modes = ["func"]
input_ns = [0.0, 0.30]

[[timing.port]]
name = ["bcast_*"]
modes = ["func"]
input_ns = [0.0, 0.32]

[[timing.port]]
name = ["ext_*"]
modes = ["func"]
input_ns = [0.0, 0.57]

[[timing.port]]
name = ["cancel_pipe*"]
modes = ["func"]
input_ns = [0.0, 0.71]

[[timing.port]]
name = ["stq_*"]
modes = ["func"]
input_ns = [0.0, 0.41]

[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.59]

[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.70]

[[timing.port]]
name = ["issue_*"]
modes = ["func"]
output_ns = [0.0, 0.82]

[[timing.port]]
name = ["grant_*"]
modes = ["func"]
output_ns = [0.0, 0.93]

[[timing.port]]
name = ["busy"]
modes = ["func"]
output_ns = [0.0, 0.49]

[[timing.port]]
name = ["free_count*"]
modes = ["func"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["drop_count*"]
modes = ["func"]
output_ns = [0.0, 0.82]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.70]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# PORTS THAT CARRY NO LOGIC AT DEPTH 16
[[allow]]
what = "constant_output"
names = ["free_count[5]"]
reason = "free_count is 6 bits wide for depths up to 32; at DEPTH 16 at most 16 entries leave in a cycle, so bit 5 is always 0"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile's scan port list holds test_mode for the top's scan interface; the tile has no logic that test_mode selects, since its gates take scan_en"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# POWER
# Measured over the bench's steady window, which leaves out reset and the
# drain at the end of each run.
[power]
workload = "test=$workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
