# The placed netlist for eqcheck: tap cells left out, and the scan outputs
# taken off, since the RTL ties them low and only the stitched chains drive them.
read_db $::env(LEVEL_DB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(LEVEL_NETLIST)
