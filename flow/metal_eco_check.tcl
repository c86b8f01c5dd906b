# Design rule check around the nets that a metal-only change routed
#
# Reads the block that the metal-only ECO stage wrote and runs the router's
# rule check in a window of 2 um around each routed net's wire, with
# overlapping windows merged. Exits with
# status 1 on any marker that names a routed net, and on a net that is
# missing or has no wire, and lists the untouched nets that such markers name.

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
set changed {}
foreach name $names {
  dict set changed $name 1
}

# Read a report's markers as type, layer, box and source nets
proc read_markers {report} {
  set markers {}
  set handle [open $report]
  set marker {}
  while {[gets $handle line] >= 0} {
    if {[regexp {violation type: (.*)$} $line -> type]} {
      set marker [list type [string trim $type] nets {} place {}]
    } elseif {[regexp {srcs: (.*)$} $line -> sources]} {
      set nets {}
      foreach source [split [string trim $sources]] {
        if {[regexp {^net:(.+)$} $source -> net]} {
          lappend nets $net
        }
      }
      dict set marker nets $nets
    } elseif {[regexp {bbox = (.*)$} $line -> place]} {
      dict set marker place [string trim $place]
      lappend markers $marker
    }
  }
  close $handle
  return $markers
}

# Take each routed net's window, the bounding box of its wire shapes and
# vias with the margin, and merge windows that overlap, so that a change
# whose nets share an area is checked in one call
set windows {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name in the block"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "$name has no wire"
  }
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
  lappend windows [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}] [list $name]]
}
set merged 1
while {$merged} {
  set merged 0
  set kept {}
  foreach window $windows {
    lassign $window x0 y0 x1 y1 members
    set joined 0
    for {set i 0} {$i < [llength $kept]} {incr i} {
      lassign [lindex $kept $i] a0 b0 a1 b1 others
      if {$x0 <= $a1 && $a0 <= $x1 && $y0 <= $b1 && $b0 <= $y1} {
        lset kept $i [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}] [concat $others $members]]
        set joined 1
        set merged 1
        break
      }
    }
    if {!$joined} {
      lappend kept $window
    }
  }
  set windows $kept
}

set index 0
set seen {}
set change_markers 0
set other_markers 0
set offenders {}
foreach window $windows {
  lassign $window x0 y0 x1 y1 members
  set category metal_eco_[incr index]
  set report $::env(REPORTS_DIR)/$category.rpt
  drt::check_drc -box [list $x0 $y0 $x1 $y1] -output_file $report -marker_name $category
  if {[$block findMarkerCategory $category] eq "NULL" || ![file readable $report]} {
    fail "the rule check in window $index left no marker category or report"
  }

  # Count each marker once, as the change's if a routed net is among its sources
  set window_change 0
  set window_other 0
  foreach marker [read_markers $report] {
    if {[dict exists $seen $marker]} {
      continue
    }
    dict set seen $marker 1
    set ours 0
    foreach source [dict get $marker nets] {
      if {[dict exists $changed $source]} {
        set ours 1
      }
    }
    if {$ours} {
      incr window_change
      # Supply nets are never routed again
      foreach source [dict get $marker nets] {
        set source_net [$block findNet $source]
        if {![dict exists $changed $source] && $source_net ne "NULL" && ![$source_net isSpecial]} {
          dict set offenders $source 1
        }
      }
      puts "metal_eco_check: [dict get $marker type] between [join [dict get $marker nets] {, }] at [dict get $marker place]"
    } else {
      incr window_other
    }
  }
  incr change_markers $window_change
  incr other_markers $window_other
  puts [format "metal_eco_check: window %d of %d routed nets, (%.3f %.3f) to (%.3f %.3f) um, %d markers of routed nets, %d of untouched nets alone, %s" \
    $index [llength $members] {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $units}}] $window_change $window_other [file tail $report]]
}

# Hand the untouched nets that a marker names to the next routing round
if {[info exists ::env(RTM_METAL_ECO_CHECK_OFFENDERS)]} {
  set handle [open $::env(RTM_METAL_ECO_CHECK_OFFENDERS) w]
  puts -nonewline $handle [join [dict keys $offenders] "\n"]
  close $handle
}

# A marker whose sources are untouched nets alone was in the base block
# already, since none of their shapes moved, so only the routed nets' count
puts "metal_eco_check: $other_markers markers of untouched nets alone, present before the change"
if {$change_markers} {
  fail "$change_markers design rule markers of the routed nets, with [dict size $offenders] untouched nets"
}
puts "metal_eco_check: [llength $names] routed nets, no marker of a routed net"
exit 0
