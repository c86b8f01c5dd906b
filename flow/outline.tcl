# Outline from utilization

source $::env(FLOW_DIR)/scan_swap.tcl
source $::env(FLOW_DIR)/revision_hold.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Sum cell and macro area of the scan netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core
# The core is twice as wide as high. The die adds two rows above and below,
# and twice that at the sides, so that the outer rails and their vias stay
# inside the die and the die is 2:1 as well. The keep-out is a square of a
# quarter of the die height at the die corner, and its part inside the core
# is not usable. Heights step by four rows so that the keep-out edge falls
# on a row boundary.
set margin_y 0.54
set margin_x [expr {$::env(RTM_ASPECT_RATIO) * $margin_y}]
set utilization [expr {$::env(RTM_UTILIZATION) / 100.0}]
set needed [expr {($cell_area + $macro_area) / $utilization}]
set height 1.08
while {1} {
  set width [expr {$::env(RTM_ASPECT_RATIO) * $height}]
  set side [expr {($height + 2 * $margin_y) / 4}]
  set usable [expr {$width * $height - ($side - $margin_x) * ($side - $margin_y)}]
  if {$usable >= $needed} {
    break
  }
  set height [expr {$height + 1.08}]
}

# Frozen outline
# The outline was derived as above from the scan netlist of the frozen RTL
# at six symbols a cycle, and is fixed from RTL freeze on. The derivation
# still runs and is printed, so a netlist that drifts shows here. Other
# symbols-per-cycle values, which are studies only, keep the derived outline.
set frozen_core {241.92 120.96}
set symbols 6
if {[info exists ::env(RTM_SYMBOLS_PER_CYCLE)]} {
  set symbols $::env(RTM_SYMBOLS_PER_CYCLE)
}
if {$symbols == 6} {
  lassign $frozen_core frozen_width frozen_height
  if {abs($frozen_width - $width) > 0.005 || abs($frozen_height - $height) > 0.005} {
    puts [format "outline: warning: the netlist derives a %.2f x %.2f um core, the frozen one is %.2f x %.2f um" \
      $width $height $frozen_width $frozen_height]
  }
  set width $frozen_width
  set height $frozen_height
  set side [expr {($height + 2 * $margin_y) / 4}]
  set usable [expr {$width * $height - ($side - $margin_x) * ($side - $margin_y)}]
}

# Hand the outline to the floorplan step
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$width + $margin_x}] [expr {$height + $margin_y}]]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %s, keep-out %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $width $height $::env(DIE_AREA) $side \
  [expr {100.0 * ($cell_area + $macro_area) / $usable}]]
