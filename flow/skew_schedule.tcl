# Skew schedule

# Planned offsets from the mean arrival of the clock at its registers, in ps
# The register file write pins need 55 ps of hold after derating, and the
# placed timing leaves the reads 570 ps and the writes 430 ps of setup slack,
# so the buffers in the south are clocked 50 ps early. The FIFOs sit in the
# north corners, the far ends of the core_clk tree, which has no earlier tap
# there, so their core_clk pins are only brought back to the mean. No loop
# register is scheduled, because no listed loop was within 60 ps of failing
# at placement (the worst paths were in the gearbox and lock unit).
#
# group             clock     sinks                                            offset
set rtm_skew_schedule {
  codeword_buffer   core_clk  {u_decoder.u_codeword_buffer.g_bank*/wclk
                               u_decoder.u_codeword_buffer.g_bank*/rclk}       -50
  elastic_buffer    core_clk  {u_elastic_buffer.g_bank*/wclk
                               u_elastic_buffer.g_bank*/rclk}                  -50
  fifo_core_side    core_clk  {u_rx_fifo.u_memory.u_macro/rclk
                               u_tx_fifo.u_memory.u_macro/wclk}                0
}

# Mean slow-corner arrival at a list of clock pins
proc rtm_mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Tap a group one level higher in the tree through a buffer of its own
# The buffer stands at the driver of the higher net, so that the trunk sees
# only its input pin and not the wire to the register files.
proc rtm_raise {group pins step} {
  set block [ord::get_db_block]
  set by_net {}
  foreach pin $pins {
    dict lappend by_net [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
  }
  set index 0
  dict for {net_name group_pins} $by_net {
    set net [$block findNet $net_name]
    set driver [rtm_net_driver $net]

    # Climb past a tap buffer of an earlier step
    set tap ""
    if {$driver ne "" && [string match skew_* [$driver getName]]} {
      set tap $driver
      set driver [rtm_net_driver [[$tap findITerm A] getNet]]
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      continue
    }
    set parent [[$driver findITerm A] getNet]
    set above [rtm_net_driver $parent]
    if {$above eq ""} {
      continue
    }
    lassign [[$above findITerm Y] getAvgXY] found x y

    # Drive the group from a new buffer at the higher net's driver
    set name skew_${group}_tap_${step}_$index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] $name]
    # A net never shares its buffer's name: Verilog allows one name for both
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $output
    foreach pin $group_pins {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $output
    }
    if {$tap ne "" && [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $tap
      odb::dbNet_destroy $net
    }
    incr index
  }
}

proc rtm_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Add one buffer between each net and each register file's pins on it
# A BUFx4 that drove two register files' clock pins on one net came out 60 ps
# slower than one that drove a single file, and put the codeword buffer
# group 60 ps late against its plan. The buffer is SLVT: an RVT one left
# that group at -18.0 ps after the tree and -24.6 ps at global route against
# its plan of -50 ps, and the SLVT cell of the same footprint at -33.0 and
# -39.7 ps.
proc rtm_delay {group pins step} {
  set by_load {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend by_load [list [[$iterm getNet] getName] [[$iterm getInst] getName]] [get_full_name $pin]
  }
  set index 0
  dict for {load names} $by_load {
    set net [lindex $load 0]
    set name skew_${group}_${step}_$index
    insert_buffer -net $net -load_pins $names -buffer_cell BUFx4_ASAP7_75t_SL -buffer_name $name -net_name ${name}_net
    estimate_parasitics -placement
    incr index
  }
}

# Bring each group to its offset
# The tree builder ignores set_clock_latency on pins, so a group is moved up
# the tree while it is late and then buffered down to its plan.
set rtm_skew_tolerance 10.0
foreach {group clock patterns offset} $rtm_skew_schedule {
  set pins [get_pins $patterns]
  set reference [rtm_mean_arrival [all_registers -clock $clock -edge_triggered -clock_pins]]
  set target [expr {$reference + $offset}]
  set step 0
  while {[rtm_mean_arrival $pins] > $target + $rtm_skew_tolerance && $step < 6} {
    rtm_raise $group $pins $step
    estimate_parasitics -placement
    incr step
  }
  while {[rtm_mean_arrival $pins] < $target - $rtm_skew_tolerance && $step < 12} {
    rtm_delay $group $pins $step
    estimate_parasitics -placement
    incr step
  }
  puts [format "skew: %s, %d sinks on %s planned %+.0f ps, placed %+.1f ps from the mean of %.1f ps" \
    $group [llength $pins] $clock $offset [expr {[rtm_mean_arrival $pins] - $reference}] $reference]
}
