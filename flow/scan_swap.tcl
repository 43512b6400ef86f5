# SCAN FLOP SWAP
# Each DFFHQNx1..3 becomes the SDFH flop of the same drive and flavour. The new
# cell takes the old name and nets, with SE on scan_en and SI left open until
# the chains are stitched after global placement, and the placement group of
# the old flop, if any. Flops with an asynchronous
# clear (DFFASRHQN, the reset synchronizers) have no scan twin and stay.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$old_master getName] -> size flavour]} continue
  set new_master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $new_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}
puts "Scan swap: $swapped flops"
