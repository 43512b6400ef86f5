include = ["signoff/duckweed_rs.limits.toml", "signoff/duckweed_rs.bumps.toml", "signoff/duckweed_rs.common.toml"]
design = "designs/duckweed_rs.json"

# RELEASE 1.2
# The frozen RTL and its routed top, the start of the handshake ECO.
[files]
synth = "build/duckweed_rs/synth/duckweed_rs.v"
def = "build/duckweed_rs/frozen/duckweed_rs.def"
gds = "build/duckweed_rs/frozen/duckweed_rs.gds"

# RELEASE 1.1
# The block's power at full load and the top's cell area, against 76.997 mW
# and 7,062 um2 of release 1.0.
[[goal]]
figure = "power_mw"
max = 72.4

[[goal]]
figure = "cell_area_um2"
max = 7062
