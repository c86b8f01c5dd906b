# Flow checks after global placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Fail on unconstrained endpoints, unclocked registers and loops
sta::redirect_string_begin
check_setup -verbose
set report [string trim [sta::redirect_string_end]]
if {$report ne ""} {
  puts $report
  utl::error FLW 731 "check_setup: the constraints leave problems"
}
puts "check_setup: clean"

# Hold every register file to a legal placement
set core [$block getCoreArea]
set die [$block getDieArea]
set keepout [expr {[$die dy] / 4}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    utl::error FLW 732 "macros: $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    utl::error FLW 733 "macros: $name is in [$inst getOrient], not R0 or MY"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 734 "macros: $name lies outside the core"
  }
  if {[$box xMin] < [$die xMin] + $keepout && [$box yMin] < [$die yMin] + $keepout} {
    utl::error FLW 735 "macros: $name enters the south-west keep-out"
  }
  foreach other $macros {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      utl::error FLW 736 "macros: $name overlaps $other_name"
    }
  }
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "macros: [llength $macros] register files placed legally"

# Connect the cells that placement added, then check every supply
global_connect
source $::env(FLOW_DIR)/check_supply.tcl
