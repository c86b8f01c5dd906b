# Revision bit folded onto another cell's constant, for the floorplan check
# RTM_DB=placed.odb RTM_FAULT_DB=fault.odb openroad -exit tests/cases/revision_tie_fault.tcl
# then scripts/check_floorplan fault.odb must fail with "revision: bit 3 has no tie cell".

read_db $::env(RTM_DB)
set block [ord::get_db_block]

# Find bit 3's tie cell and a tie-low cell outside the revision register and the spares
set victim NULL
set other NULL
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {$name eq "u_ring_node.g_revision\[3\].g_low.u_tie"} {
    set victim $inst
  } elseif {$other eq "NULL" && [string match TIELO* [[$inst getMaster] getName]] \
              && ![string match u_ring_node.g_revision* $name] && ![string match spare_* $name]} {
    set other $inst
  }
}
if {$victim eq "NULL" || $other eq "NULL"} {
  error "no tie cell for revision bit 3, or no other tie-low cell"
}
set constant [[$other findITerm L] getNet]
if {$constant eq "NULL"} {
  error "[$other getName] drives no net"
}

# Move the bit's loads to the other constant and remove its tie cell and net
# Both are dont_touch, so release them first.
set net [[$victim findITerm L] getNet]
$victim setDoNotTouch 0
$net setDoNotTouch 0
set moved 0
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $constant
    incr moved
  }
}
puts "fault: [$victim getName] removed, with $moved of its load pins moved to the output of [$other getName] ([$constant getName])"
odb::dbInst_destroy $victim
odb::dbNet_destroy $net
write_db $::env(RTM_FAULT_DB)
