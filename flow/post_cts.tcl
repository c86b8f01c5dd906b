# Clock tree completion and repair

set block [ord::get_db_block]

# Collect the nets of one tree that drive register clock pins
# Clock gates end the walk, so a register file never lands on a gated branch.
proc rtm_register_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match SDFH* [$master getName]]} {
        incr registers
      } elseif {[string match BUF* [$master getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc rtm_driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
  foreach bterm [$net getBTerms] {
    return [lrange [$bterm getFirstPinLocation] 1 2]
  }
  return {}
}

# Hang each register file clock pin on the nearest leaf of its own tree
set units [$block getDbUnitsPerMicron]
set farthest 0.0
foreach entry $::rtm_macro_clock_pins {
  lassign $entry inst_name pin root_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [rtm_register_leaves [$block findNet $root_name]] {
    set driver [rtm_driver_xy $leaf]
    if {![llength $driver]} {
      continue
    }
    lassign $driver x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 742 "cts: no register leaf found under $root_name for $inst_name/$pin"
  }
  $iterm connect $best
  set farthest [expr {max($farthest, double($best_distance) / $units)}]
}
puts [format "cts: %d register file clock pins hung on register leaves, the farthest %.1f um from its driver" \
  [llength $::rtm_macro_clock_pins] $farthest]
estimate_parasitics -placement

# Apply the skew schedule
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/skew_schedule.tcl

# Read the constraints again with the tree built
# Port delays then count from the mean arrival at the port registers.
set ::clock_tree_built 1
source $::env(RTM_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
puts "cts: before repair, setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

# Repair setup and hold at both corners
repair_timing_helper

# Legalize the repair buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "cts: after repair, setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
