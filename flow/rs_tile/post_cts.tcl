# CONSTRAINTS WITH THE TREE
# Port delays count from the mean clock arrival once the tree is built, so
# the SDC is read again. Its path comes under a name of its own, since the
# flow may drop SDC_FILE ahead of this stage.
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# SCAN ENABLE AT THE TILE GATE
# The flow leaves scan_en free, so its functional budget reaches the tile
# gate's test enable, which is clocked at the root of the tree. Sign-off holds
# scan_en low in the functional mode and times it at the shift period, so
# setup repair leaves that pin alone.
set_false_path -setup -through [get_pins u_tile_gate.u_icg/SE]

# TIMING REPAIR
source $::env(TREE_REPAIR_TCL)
