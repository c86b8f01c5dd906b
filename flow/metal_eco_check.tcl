# Design rule check around the nets that a metal-only change routed
#
# Reads the block that the metal-only ECO stage wrote and runs the router's
# rule check in a window of 2 um around each routed net's wire. Exits with
# status 1 on any marker, and on a net that is missing or has no wire.

proc fail {message} {
  puts "metal_eco_check: $message"
  exit 1
}

foreach name {RTM_METAL_ECO_CHECK_ODB RTM_METAL_ECO_CHECK_NETS REPORTS_DIR} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {[catch {read_db $::env(RTM_METAL_ECO_CHECK_ODB)} message]} {
  fail "cannot read $::env(RTM_METAL_ECO_CHECK_ODB): $message"
}
set block [ord::get_db_block]
set handle [open $::env(RTM_METAL_ECO_CHECK_NETS)]
set names [split [string trim [read $handle]] "\n"]
close $handle
if {![llength $names]} {
  fail "no routed net is listed in $::env(RTM_METAL_ECO_CHECK_NETS)"
}

set units [$block getDbUnitsPerMicron]
set margin [expr {2 * $units}]
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set pshape [odb::dbWirePathShape]
set markers 0
set index 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name in the block"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "$name has no wire"
  }
  # The window is the bounding box of the net's wire shapes and vias
  set box {}
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $pshape]} {
      set shape [$pshape cget -shape]
      set edges [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {![llength $box]} {
        set box $edges
        continue
      }
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [lindex $edges 0])}] [expr {min($y0, [lindex $edges 1])}] \
        [expr {max($x1, [lindex $edges 2])}] [expr {max($y1, [lindex $edges 3])}]]
    }
  }
  if {![llength $box]} {
    fail "$name has a wire without shapes"
  }
  lassign $box x0 y0 x1 y1
  set window [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  set category metal_eco_[incr index]
  set report $::env(REPORTS_DIR)/$category.rpt
  drt::check_drc -box $window -output_file $report -marker_name $category
  set found [$block findMarkerCategory $category]
  if {$found eq "NULL"} {
    fail "the rule check around $name left no marker category"
  }
  set count [$found getMarkerCount]
  puts [format "metal_eco_check: %s in (%.3f %.3f) to (%.3f %.3f) um, %d markers, %s" $name \
    {*}[lmap value $window {expr {double($value) / $units}}] $count [file tail $report]]
  incr markers $count
}
if {$markers} {
  fail "$markers design rule markers around the routed nets"
}
puts "metal_eco_check: [llength $names] routed nets, no marker"
exit 0
