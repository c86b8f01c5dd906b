# Revision tie pairs

# Place a tie cell of the other polarity beside each revision tie cell
# Both are fixed where global placement put the bit's tie, so that a
# metal-only change can move the bit's net to the other cell.
set block [ord::get_db_block]
set db [ord::get_db]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Collect the rows and the sites already taken by fixed cells
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

set pairs 0
set partners {}
set farthest 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^u_ring_node\.g_revision\[(\d+)\]\.g_(high|low)\.u_tie$} $name -> bit polarity]} {
    continue
  }
  set other [expr {$polarity eq "high" ? "TIELOx1_ASAP7_75t_L" : "TIEHIx1_ASAP7_75t_L"}]
  set partner [odb::dbInst_create $block [$db findMaster $other] spare_revision_$bit]
  set width [expr {[[$inst getMaster] getWidth] + [[$partner getMaster] getWidth]}]
  lassign [$inst getLocation] want_x want_y

  # Find the nearest free pair of sites
  set best {}
  dict for {y segments} $rows_at {
    if {abs($y - $want_y) > 20 * $row_height} {
      continue
    }
    foreach segment $segments {
      lassign $segment x0 x1 orient
      set start [expr {$x0 + max(0, ($want_x - $x0) / $site_width) * $site_width}]
      for {set step 0} {$step < 400} {incr step} {
        foreach x [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
          if {$x < $x0 || $x + $width > $x1} {
            continue
          }
          set distance [expr {abs($x - $want_x) + abs($y - $want_y)}]
          if {[llength $best] && $distance >= [lindex $best 0]} {
            continue
          }
          set free 1
          if {[dict exists $taken $y]} {
            foreach span [dict get $taken $y] {
              if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
                set free 0
                break
              }
            }
          }
          if {$free} {
            set best [list $distance $x $y $orient]
          }
        }
      }
    }
  }
  if {![llength $best]} {
    utl::error FLW 787 "revision: no free sites for bit $bit"
  }
  lassign $best distance x y orient
  foreach cell [list $inst $partner] {
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus FIRM
    set x [expr {$x + [[$cell getMaster] getWidth]}]
  }
  dict lappend taken $y [list [lindex $best 1] $x]
  set farthest [expr {max($farthest, double($distance) / [$block getDbUnitsPerMicron])}]
  lappend partners $partner
  incr pairs
}
if {$pairs != 16} {
  utl::error FLW 788 "revision: $pairs tie pairs placed, not 16"
}

# Connect the supplies, then hold the partners
global_connect
foreach partner $partners {
  $partner setDoNotTouch 1
}
puts [format "revision: 16 tie pairs fixed, the farthest %.2f um from where placement put its tie" $farthest]
