include = ["signoff/duckweed_rs.limits.toml", "signoff/duckweed_rs.bumps.toml"]
design = "designs/duckweed_rs.json"

[vars]
workload = "workload"           # -D workload=idle or partial for the power ratios

[files]
synth = "build/duckweed_rs/synth/duckweed_rs.v"
def = "build/duckweed_rs/final/duckweed_rs.def"
gds = "build/duckweed_rs/final/duckweed_rs.gds"

[[mode]]
name = "func"
sdc = ["constraints/duckweed_rs.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/duckweed_rs.shift.sdc"]

[[macro]]
name = "rs_tile"
lef = "build/rs_tile/views/rs_tile.lef"
gds = "build/rs_tile/final/rs_tile.gds"
lib = { slow = "build/rs_tile/views/rs_tile_ss.lib", typical = "build/rs_tile/views/rs_tile_tt.lib", fast = "build/rs_tile/views/rs_tile_ff.lib" }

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
