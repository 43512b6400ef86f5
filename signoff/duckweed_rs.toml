include = ["signoff/duckweed_rs.limits.toml", "signoff/duckweed_rs.bumps.toml", "signoff/duckweed_rs.common.toml"]
design = "designs/duckweed_rs_eco.json"

[files]
synth = "build/handshake/synth/duckweed_rs.v"
def = "build/duckweed_rs/final/duckweed_rs.def"
gds = "build/duckweed_rs/final/duckweed_rs.gds"

# HANDSHAKE ECO
# The released top is release 1.2's routed top with the register handshake
# change of eco/handshake.patch made by flow/eco_handshake.tcl. The ECO
# places only its new cells and the buffer at the end of scan chain 18.
[frozen]
start = "build/duckweed_rs/frozen/duckweed_rs.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["scan_end_scan_out_18", "u_ahb_core.settle[*]$_SDFFE_PP0P_"]
reason = "the three settle flops are new sinks of the AHB core's clock leaf, and scan chain 18, three stages longer, ends in a buffer where it ended in an inverter"

# RELEASE 1.1
# The block's power at full load and the top's cell area, against 76.997 mW
# and 7,062 um2 of release 1.0.
[[goal]]
figure = "power_mw"
max = 72.4

[[goal]]
figure = "cell_area_um2"
max = 7062

# ECO SIZE
# Three settle flops and seven gates on the core side and two gates on the
# fabric side. The last cell of scan chain 18 becomes a buffer, the only
# cell that moves, and no cell is removed.
[[goal]]
figure = "cells_added"
max = 12

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 1
