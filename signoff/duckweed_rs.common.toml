patience = 3                    # eight tiles under the top lengthen the netlist simulations and the deck

[vars]
workload = "workload"           # -D workload=idle or partial for the power ratios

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

# INPUTS THAT NO LOGIC READS
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the counter and control registers are 16 bits wide, so the upper half of the write data is not stored; htrans bit 0 marks a burst beat, and every beat is taken as a single transfer"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_core.ack", "u_ahb_slave.req"]
reason = "request and acknowledge of the AHB handshake, each through two flops in the receiving domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_ahb_slave.u_core_reset_sync.meta", "u_ahb_slave.u_core_reset_sync.rst_n"]
reason = "the core reset reaches the fabric domain with asynchronous assertion and synchronous release"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.req_addr", "u_ahb_slave.req_write", "u_ahb_slave.req_wdata", "u_ahb_core.read_data"]
reason = "held by the sending side from before its request or acknowledge rises until the handshake ends, and taken by the other side only after the synchronized edge"

# In shift mode scan_en is free, and it also opens the core side's capture
# gate, so the payload's qualifier is not the synchronized request alone.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["u_ahb_slave.req_wdata"]
reason = "in shift mode the capture registers' gate is also opened by scan_en; with scan_en high they shift their chain and take no payload, and with it low they take it only after the synchronized request, as in functional mode"

[[crossing]]
scheme = "static"
from = ["u_tile*.free_count"]
to = ["u_credit.credit_count"]
reason = "free_count[5] of each tile is always 0 at DEPTH 16, so the tile's timing view gives it no arc and it reads as unclocked"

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
