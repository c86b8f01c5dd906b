# Spare flop spliced into a scan chain, for the floorplan check
# RTM_DB=placed.odb RTM_FAULT_DB=fault.odb openroad -exit tests/cases/spare_chain_fault.tcl
# then scripts/check_floorplan fault.odb must fail with "spares: flop ... is on scan chain".

read_db $::env(RTM_DB)
set block [ord::get_db_block]

# Take the first core_clk spare flop and the lock unit's locked flop
set spare NULL
set victim NULL
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$spare eq "NULL" && [string match spare_*_b_flop_core_clk_* $name]} {
    set spare $inst
  }
  if {$victim eq "NULL" && [string match {u_gearbox_lock.locked$*} $name]} {
    set victim $inst
  }
}
if {$spare eq "NULL" || $victim eq "NULL"} {
  error "no core_clk spare flop or no u_gearbox_lock.locked flop in the database"
}

# Put the spare flop in front of the locked flop on its chain
set chain_net [[$victim findITerm SI] getNet]
if {$chain_net eq "NULL"} {
  error "[$victim getName] has no scan input net"
}
# The row's tie net is dont_touch, so release it for the move and hold it again
set tie_net [[$spare findITerm SI] getNet]
set link [odb::dbNet_create $block rtm_fault_spare_chain]
$tie_net setDoNotTouch 0
[$spare findITerm SI] disconnect
$tie_net setDoNotTouch 1
[$spare findITerm SI] connect $chain_net
[$spare findITerm QN] connect $link
[$victim findITerm SI] disconnect
[$victim findITerm SI] connect $link
puts "fault: [$spare getName] spliced into the chain on [$chain_net getName], ahead of [$victim getName]"
write_db $::env(RTM_FAULT_DB)
