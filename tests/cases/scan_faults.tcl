# five chain faults on the slice, each on a chain of its own; chains 0, 4
# and 7 stay intact and must still pass
set db [ord::get_db]
set block [ord::get_db_block]

proc fault_net { name } {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# chain 1: a link cut at its 800th flop
set flop [lindex [chain_flops 1] 799]
[$flop findITerm SI] disconnect

# chain 2: an inverter in front of its 500th flop
set flop [lindex [chain_flops 2] 499]
set link [[$flop findITerm SI] getNet]
set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] fault_chain2_inverter]
[$inverter findITerm A] connect $link
set inverted [fault_net fault_chain2_inverted]
[$inverter findITerm Y] connect $inverted
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $inverted

# chain 3: its 1000th flop bypassed
set flops [chain_flops 3]
set bypassed [lindex $flops 999]
set next [lindex $flops 1000]
[$next findITerm SI] disconnect
[$next findITerm SI] connect [[$bypassed findITerm SI] getNet]
[$bypassed findITerm SI] disconnect

# chain 5: scan_out no longer gated by scan_en
set net [[$block findBTerm "scan_out\[5\]"] getNet]
while { 1 } {
  set driver [$net getFirstOutput]
  set inst [$driver getInst]
  if { [regexp {^AND2x} [[$inst getMaster] getName]] } {
    break
  }
  set net [[$inst findITerm A] getNet]
}
[$inst findITerm B] disconnect
[$inst findITerm B] connect [[$inst findITerm A] getNet]

# chain 6: one flop added after its 200th
set flop [lindex [chain_flops 6] 199]
set next [lindex [chain_flops 6] 200]
set extra [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] fault_chain6_extra]
foreach pin {CLK SE} {
  [$extra findITerm $pin] connect [[$flop findITerm $pin] getNet]
}
[$extra findITerm SI] connect [[$flop findITerm QN] getNet]
set extra_net [fault_net fault_chain6_extra_qn]
[$extra findITerm QN] connect $extra_net
[$next findITerm SI] disconnect
[$next findITerm SI] connect $extra_net
