# Slew and setup repair by threshold voltage

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Read the ECO block with its final report's parasitics
set source_dir $::env(RTM_SWAP_SOURCE_DIR)
read_db $source_dir/6_final.odb
read_sdc $source_dir/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $source_dir/6_final.spef
}
set db [ord::get_db]
set block [ord::get_db_block]

# List the pins over their slew limit
proc rtm_slew_violators {} {
  set report [file join $::env(REPORTS_DIR) swap_slew.rpt]
  report_check_types -max_slew -violators > $report
  set pins {}
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $stream
  return $pins
}

# Swap the drivers of those pins to SLVT
# After the ECO's new route, two pins read 0.337 ns against 0.32 ns behind a
# BUFx2 that the ECO had read at 0.316 ns. The SLVT cell has the same
# footprint and pins, so no wire changes and the block needs only a new GDS.
for {set round 1} {$round <= 3} {incr round} {
  set swapped 0
  foreach pin [rtm_slew_violators] {
    set driver ""
    foreach iterm [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match spare_* [$driver getName]] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} [[$driver getMaster] getName] -> stem]} {
      continue
    }
    $driver swapMaster [$db findMaster ${stem}SL]
    puts "swap: [$driver getName] to ${stem}SL for $pin"
    incr swapped
  }
  puts "swap: round $round, $swapped drivers swapped"
  if {$swapped == 0} {
    break
  }
}

# Swap the logic on paths that fail setup to SLVT
# On the second release candidate the ECO's split buffers (RVT) sat on the
# root count's term-to-flag paths, which the ECO's repair read at +13.6 ps
# on placement estimates and its final report at -27.1 ps on the new route.
# Here the block has its extracted parasitics, and a swap changes no wire.
# Paths within 5 ps of failing are swapped too, for the sign-off's own
# extraction.
source $::env(FLOW_DIR)/vt_swap.tcl
for {set round 1} {$round <= 8} {incr round} {
  set swapped [rtm_swap_failing 5]
  puts [format "swap: SLVT round %d, %d cells swapped, setup WNS %.1f ps, hold WNS %.1f ps" $round $swapped \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  if {$swapped == 0} {
    break
  }
}

set left [llength [rtm_slew_violators]]
puts [format "swap: %d pins over their slew limit, setup WNS %.1f ps, hold WNS %.1f ps" $left \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Hand the block to the final report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
orfs_write_sdc $::env(RESULTS_DIR)/6_final.sdc
