# Skew schedule correction at global route

# Route the tree and its neighbours globally
# The placement estimate takes every clock wire as M5, but long tap wires
# route on M6 and M7 and leaf nets partly on M2 to M4, so the third pass's
# groups landed 5 to 70 ps earlier against the mean than the schedule set.
# Each group that reads early is delayed once more here with global-route
# parasitics. A late group is only reported: raising it destroys a net,
# which the router's parasitics then no longer follow (EST-0104).
source $::env(FLOW_DIR)/route.tcl
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing

foreach {group clock patterns offset} $rtm_skew_schedule {
  set pins [get_pins $patterns]
  set reference [rtm_mean_arrival [all_registers -clock $clock -edge_triggered -clock_pins]]
  set target [expr {$reference + $offset}]
  set before [expr {[rtm_mean_arrival $pins] - $reference}]
  set step 20
  while {[rtm_mean_arrival $pins] < $target - $rtm_skew_tolerance && $step < 26} {
    global_route -start_incremental
    rtm_delay $group $pins $step
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    incr step
  }
  puts [format "skew: %s at global route, planned %+.0f ps, %+.1f ps before and %+.1f ps after correction" \
    $group $offset $before [expr {[rtm_mean_arrival $pins] - $reference}]]
}
