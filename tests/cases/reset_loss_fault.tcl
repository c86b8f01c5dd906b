# Control output flop that no reset reaches, for the four-state reset check
# RTM_DB=placed.odb RTM_FAULT_NETLIST=fault.v openroad -exit tests/cases/reset_loss_fault.tcl
# then scripts/reset_xcheck fault.v must fail on ring_out_valid.

read_db $::env(RTM_DB)
set block [ord::get_db_block]

# Walk back from ring_out_valid through buffers and inverters to its flop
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

# Feed the flop from its own output instead of its reset gate, so that an
# unknown start is never cleared
set data [$flop findITerm D]
set output [[$flop findITerm QN] getNet]
puts "fault: [$flop getName] had D on [[$data getNet] getName], now on its own QN net [$output getName]"
$data disconnect
$data connect $output
write_verilog $::env(RTM_FAULT_NETLIST)
