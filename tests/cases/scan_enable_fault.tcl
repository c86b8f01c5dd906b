# Scan flop with its scan enable tied low, for the scan shift simulation
# RTM_DB=placed.odb RTM_FAULT_NETLIST=fault.v openroad -exit tests/cases/scan_enable_fault.tcl
# then scripts/scan_shift fault.v must fail on the chain that holds the flop.

read_db $::env(RTM_DB)
set block [ord::get_db_block]

# Find a tie-low output
set low NULL
foreach inst [$block getInsts] {
  if {[string match TIELO* [[$inst getMaster] getName]]} {
    set low [[$inst findITerm L] getNet]
    break
  }
}
if {$low eq "NULL"} {
  error "no tie-low cell in the database"
}

# Tie low the scan enable of the flop that drives ring_out_valid, so that
# the chain still traces but the flop loads its functional input in shift
set net [[$block findBTerm ring_out_valid] getNet]
set flop NULL
while {$flop eq "NULL"} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    error "ring_out_valid has no flop behind it"
  }
  if {[string match SDF* [[$driver getMaster] getName]]} {
    set flop $driver
  } else {
    set net [[$driver findITerm A] getNet]
  }
}
set enable [$flop findITerm SE]
puts "fault: [$flop getName] had SE on [[$enable getNet] getName], now on tie-low net [$low getName]"
$enable disconnect
$enable connect $low
write_verilog $::env(RTM_FAULT_NETLIST)
