# Oshogbo-RTM scan shift mode with the lock_lost change

source [file join [file dirname [info script]] .. shift.sdc]

# Snapshot status bit 4 into ring_clk
# The change's ring-side flop is a spare cell, which rtm_capture_pins does not
# find under u_snapshot_sync, so it gets the bound and the hold exception of
# status bits 0 to 3 by name. The held bit is stable while the request toggle
# crosses, as for the other bits of the snapshot.
set lock_lost_capture [get_pins spare_45_b_flop_ring_clk_2/D]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to $lock_lost_capture 941.1
set_false_path -hold -from [get_clocks core_clk] -to $lock_lost_capture
