# Routed wire drawn into the keep-out, for the floorplan check
# RTM_DB=routed.odb RTM_FAULT_DB=fault.odb openroad -exit tests/cases/keepout_wire_fault.tcl
# then scripts/check_floorplan fault.odb must fail with "keep-out: wire of".

read_db $::env(RTM_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set side [expr {[$die dy] / 4}]

# Give an unrouted net a single M4 segment across the middle of the keep-out
set net [odb::dbNet_create $block rtm_fault_keepout_wire]
set encoder [odb::dbWireEncoder]
set wire [odb::dbWire_create $net]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M4] ROUTED
$encoder addPoint [expr {[$die xMin] + $side / 4}] [expr {[$die yMin] + $side / 2}]
$encoder addPoint [expr {[$die xMin] + 3 * $side / 4}] [expr {[$die yMin] + $side / 2}]
$encoder end
puts "fault: [$net getName] drawn on M4 inside the keep-out"
write_db $::env(RTM_FAULT_DB)
