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

# Buffer core_clk at its pin
# The inputs' assumed driver (BUFx4) charged the 90 um wire from the pin to
# the tree's root by itself, 33 to 39 ps with a 90 ps slew at global route,
# and that stage lies on every core_clk path. A BUFx24 at the pin drives the
# wire instead.
set clock_port [$block findBTerm core_clk]
lassign [$clock_port getFirstPinLocation] found pin_x pin_y
if {!$found} {
  utl::error FLW 743 "cts: core_clk has no placed pin"
}
insert_buffer -net [[$clock_port getNet] getName] -buffer_cell BUFx24_ASAP7_75t_SL \
  -buffer_name core_clk_input -net_name core_clk_input_net \
  -location [list [expr {double($pin_x) / $units}] [expr {double($pin_y) / $units + 1.0}]]
set input_buffer [[lindex [[$clock_port getNet] getITerms] 0] getInst]
puts "cts: core_clk buffered at its pin by [$input_buffer getName]"

# Apply the skew schedule, then correct it at global route
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW_DIR)/skew_schedule.tcl
source $::env(FLOW_DIR)/skew_correct.tcl

# Read the constraints again with the tree built
# Port delays then count from the mean arrival at the port registers.
set ::clock_tree_built 1
source $::env(RTM_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
puts "cts: before repair, setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

# Hold the spare flops from here on
# They stay free until the tree is built, since the tree builder stops on a
# dont_touch clock net. Later repair and swap steps must leave them alone.
set held 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    incr held
  }
}
puts "cts: $held spare flops held"

# Repair setup and hold at both corners
repair_timing_helper

# Legalize the repair buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "cts: after repair, setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
