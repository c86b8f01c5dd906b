# Spare flop with its scan enable on the scan_en net, for the floorplan check
# RTM_DB=placed.odb RTM_FAULT_DB=fault.odb openroad -exit tests/cases/spare_enable_fault.tcl
# then scripts/check_floorplan fault.odb must fail with "spares: flop ... has SE on".

read_db $::env(RTM_DB)
set block [ord::get_db_block]

# Take the first ring_clk spare flop
set spare NULL
foreach inst [$block getInsts] {
  if {[string match spare_*_b_flop_ring_clk_* [$inst getName]]} {
    set spare $inst
    break
  }
}
if {$spare eq "NULL"} {
  error "no ring_clk spare flop in the database"
}

# Move its scan enable from the row's tie net to the scan enable port's net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  error "scan_en is missing or unconnected"
}
# The row's tie net is dont_touch, so release it for the move and hold it again
set enable [$spare findITerm SE]
set tie_net [$enable getNet]
puts "fault: [$spare getName] had SE on [$tie_net getName], now on [[$enable_port getNet] getName]"
$tie_net setDoNotTouch 0
$enable disconnect
$tie_net setDoNotTouch 1
$enable connect [$enable_port getNet]
write_db $::env(RTM_FAULT_DB)
