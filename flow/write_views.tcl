# PLACED VIEWS
# DEF for the checks and sign-off, Verilog without tap cells for equivalence.
read_db $::env(LEVEL_DB)
write_def $::env(LEVEL_DEF)
write_verilog -remove_cells {TAPCELL*} $::env(LEVEL_NETLIST)
