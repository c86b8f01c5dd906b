# Global-route trial of a built clock tree

set block_path $::env(RTM_TRIAL_ODB)
set output $::env(RTM_TRIAL_OUTPUT)
set clock_layers $::env(RTM_TRIAL_CLOCK_LAYERS)
set straps $::env(RTM_TRIAL_STRAPS)

read_db $block_path
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Take the grid back to the second pass's straps
# That grid had no M5 straps over the register files and M6 straps every
# 5.4 um, so the macro grid's M5 and every other core M6 pair are removed
# (second_pass), or only the M6 pairs (m6_second_pass).
if {$straps in {second_pass m6_second_pass}} {
  set core [$block getCoreArea]
  set removed_m5 0
  set removed_m6 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        set width [expr {min([$box getDX], [$box getDY]) / double($units)}]
        if {$layer eq "M5" && abs($width - 0.216) < 0.001 && $straps eq "second_pass"} {
          odb::dbSBox_destroy $box
          incr removed_m5
        } elseif {$layer eq "M6" && abs($width - 0.288) < 0.001} {
          set pair [expr {int(floor(([$box yMin] - [$core yMin]) / double($units) / 2.7))}]
          if {$pair % 2} {
            odb::dbSBox_destroy $box
            incr removed_m6
          }
        }
      }
    }
  }
  puts "trial: removed $removed_m5 register file M5 straps and $removed_m6 M6 straps"
}

# Route as the flow does, with the trial's clock layers
set_routing_layers -signal M2-M7 -clock $clock_layers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.25
set_global_routing_layer_adjustment M7 0.25
if {[info exists ::env(RTM_TRIAL_MACRO_ADJUSTMENT)]} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set region [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
      [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
    foreach layer {M5 M6 M7} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment $::env(RTM_TRIAL_MACRO_ADJUSTMENT)
    }
  }
  puts "trial: register file regions adjusted to $::env(RTM_TRIAL_MACRO_ADJUSTMENT) on M5 to M7"
}
# Pin access is left to the router, as in every trial
global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
write_db $output
puts "trial: done"
