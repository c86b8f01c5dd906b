# Routed timing ECO

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Read the routed block and its constraints
set source_dir $::env(RTM_ECO_SOURCE_DIR)
set stem $::env(RTM_ECO_SOURCE)
read_db $source_dir/$stem.odb
read_sdc $source_dir/$stem.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
puts "eco: read $stem from $source_dir"

# Annotate each corner with extracted parasitics
# extract_parasitics rewrites the routed wires in the database and drops the
# router's patches: the first ECO block, extracted before it was written, had
# 22,091 M2 minimum-area breaks that its router had not reported. The routed
# block is therefore read with the parasitics that its final report extracted
# (or sign-off's, when given), and the repaired block is written before it is
# extracted.
proc rtm_read_spef {files} {
  foreach corner {slow fast} {
    read_spef -corner $corner [dict get $files $corner]
  }
}
if {[info exists ::env(RTM_ECO_SPEF_DIR)]} {
  rtm_read_spef [dict create slow $::env(RTM_ECO_SPEF_DIR)/slow.spef fast $::env(RTM_ECO_SPEF_DIR)/fast.spef]
} else {
  set spef $source_dir/$stem.spef
  if {![file exists $spef]} {
    utl::error FLW 752 "eco: $spef is missing; run the final report of the routed block first"
  }
  rtm_read_spef [dict create slow $spef fast $spef]
}

proc rtm_report {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "eco: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}
rtm_report before

# Note each cell's master and place, and each net's pins, before the repair
source $::env(FLOW_DIR)/net_pins.tcl
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [rtm_net_pins $net]
}

# Repair on the extracted parasitics
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
# Split the nets whose extracted slew is over 85% of the limit (ASAP7's
# Liberty sets 320 ps on every standard-cell input). The new route moved the
# release candidate's worst pins by 10 ps at most, so 85% leaves margin.
source $::env(FLOW_DIR)/split_loads.tcl
rtm_split_slow_nets 320 0.85
# The first routed block had eight pins at 331 ps of slew against Liberty's
# 320 ps, behind long nets that placement parasitics had underestimated
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -verbose -repair_tns 100

# Swap the logic on failing paths to SLVT
# Repair stopped 14 ps short on the root-count paths of the second routed
# block with most of their cells still RVT. A swap keeps the footprint, so no
# cell moves. Paths within 10 ps of failing are swapped too, since the new
# route changes their wires.
source $::env(FLOW_DIR)/vt_swap.tcl
for {set round 1} {$round <= 8} {incr round} {
  set swapped [rtm_swap_failing 10]
  puts [format "eco: SLVT round %d, %d cells swapped, setup WNS %.1f ps" $round $swapped \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  if {$swapped == 0} {
    break
  }
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Find the new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    dict set changed $name 1
  }
}
puts "eco: [dict size $changed] cells new or resized"

# Legalize only the changed cells
# Locking the rest keeps the router from reopening every net near a gap.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Count the nets on a changed or moved cell, or whose pins changed
set dirty {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $changed $name] && [lindex [dict get $before $name] 1] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty [$net getName] $net
    }
  }
}
# Repair also swaps pins and moves loads between nets without changing a
# cell: the first ECO run left 379 nets whose old wires no longer met their
# pins. Every net whose pins differ from before is routed again too.
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [rtm_net_pins $net]} {
    dict set dirty $name $net
  }
}
puts "eco: [dict size $dirty] nets changed"

# Update the guides of the changed nets, then route every signal net again
# on its guides. Routing only the changed nets, with the other wires kept,
# left the router with 379 broken nets and a crash on the second routed
# block, and with over a million violations in its first pass once the
# changed pins were added.
global_route -end_incremental
set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $rerouted nets to route again on their guides"
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  utl::error FLW 751 "eco: nets are left unrouted"
}

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Hand the block to the final report as a filled database, written before
# extraction rewrites its wires
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
# The variant has no routed stage of its own to copy the final constraints from
orfs_write_sdc $::env(RESULTS_DIR)/6_final.sdc

# Report on fresh parasitics; the database is not written again
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_after.spef
rtm_read_spef [dict create slow $::env(RESULTS_DIR)/eco_after.spef fast $::env(RESULTS_DIR)/eco_after.spef]
rtm_report after
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/eco_electrical.rpt
puts "eco: electrical violators after the route"
report_check_types -max_slew -max_capacitance -max_fanout -violators
