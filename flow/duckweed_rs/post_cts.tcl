# CONSTRAINTS WITH THE TREE
# Port delays count from the mean clock arrival once the tree is built, so
# the SDC is read again. Its path comes under a name of its own, since the
# flow may drop SDC_FILE ahead of this stage.
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# SCAN ENABLE AT THE CLOCK GATES
# The flow leaves scan_en free, so its functional budget reaches the test
# enables of the root gate and the store-table gates, which are clocked at
# the root of the tree. Sign-off holds scan_en low in the functional mode and
# times it at the shift period, so setup repair leaves those pins alone.
set gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]
set_false_path -setup -through [get_pins -of_objects $gates -filter "name == SE"]

# ISSUE OUTPUTS
source $::env(ISSUE_DRIVER_TCL)

# GRANT BROADCASTS
source $::env(GRANT_TREE_TCL)

# TIMING REPAIR
source $::env(TREE_REPAIR_TCL)
