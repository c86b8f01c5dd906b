# Spare cell clusters

# Share the tables with the procedures below, since ORFS sources hooks
# inside a procedure
global block segments rows_at occupied tie_master points held

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Cells of one cluster, in its two rows
# The lower row holds the gates for the syndrome and encoder networks, the
# upper row the flops and the gates for control changes. The kit has no
# two-input multiplexer, so an AO22 with an inverter stands in for one.
set lower_row {
  xor2 XOR2x1_ASAP7_75t_L 2
  xnor2 XNOR2x1_ASAP7_75t_L 2
  ao21 AO21x1_ASAP7_75t_L 1
  ao22 AO22x1_ASAP7_75t_L 1
  inv INVx2_ASAP7_75t_L 2
}
set upper_row {
  flop SDFHx1_ASAP7_75t_L 2
  oa21 OA21x2_ASAP7_75t_L 1
  oa22 OA22x2_ASAP7_75t_L 1
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2 NOR2x1_ASAP7_75t_L 1
  buf BUFx2_ASAP7_75t_L 1
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 781 "spares: no master $name"
  }
  return $master
}

# Find the free row segments
# Rows are already cut round the register files and the keep-out, so only
# tap cells and other fixed cells take sites away.
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$row getSite]]
}
set segments [lsort -integer -index 0 $segments]
set row_height [[lindex $segments 0 4] getHeight]
set site_width [[lindex $segments 0 4] getWidth]
set rows_at [dict create]
foreach segment $segments {
  dict lappend rows_at [lindex $segment 0] $segment
}

set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend occupied $y [list [$box xMin] [$box xMax]]
  }
}

proc free_span {y x0 x1} {
  global rows_at occupied
  if {![dict exists $rows_at $y]} {
    return 0
  }
  set inside 0
  foreach segment [dict get $rows_at $y] {
    lassign $segment row_y row_x0 row_x1
    if {$x0 >= $row_x0 && $x1 <= $row_x1} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $occupied $y]} {
    foreach span [dict get $occupied $y] {
      lassign $span used_x0 used_x1
      if {$x0 < $used_x1 && $used_x0 < $x1} {
        return 0
      }
    }
  }
  return 1
}

proc row_width {cells} {
  set width 0
  foreach {kind name count} $cells {
    incr width [expr {$count * [[spare_master $name] getWidth]}]
  }
  return [expr {$width + [$::tie_master getWidth]}]
}

proc row_orient {y} {
  return [lindex [dict get $::rows_at $y] 0 3]
}

# Find a clock by its port
proc clock_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 782 "spares: clock port $port has no net"
  }
  return [$bterm getNet]
}

# Lay one row of a cluster from x, tying every input to the row's own tie cell
proc lay_row {prefix y x cells clock_nets} {
  global block
  set orient [row_orient $y]
  set tie [odb::dbInst_create $block $::tie_master ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_net]
  [$tie findITerm L] connect $tie_net
  set placed [list $tie]
  set flops 0
  foreach {kind name count} $cells {
    set master [spare_master $name]
    for {set n 0} {$n < $count} {incr n} {
      if {$kind eq "flop"} {
        set clock [lindex $clock_nets $flops]
        set inst [odb::dbInst_create $block $master ${prefix}_flop_[lindex $clock 0]_$n]
        [$inst findITerm CLK] connect [lindex $clock 1]
        foreach pin {D SE SI} {
          [$inst findITerm $pin] connect $tie_net
        }
        incr flops
      } else {
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$n]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        lappend ::held $inst
      }
      lappend placed $inst
    }
  }
  foreach inst $placed {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  lappend ::held $tie $tie_net
  return $placed
}

# Find the FIFO register files, which mark the RX and TX corners
proc macro_centre {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  utl::error FLW 783 "spares: no register file matches $pattern"
}
set rx_centre [macro_centre *u_rx_fifo*]
set tx_centre [macro_centre *u_tx_fifo*]

# Find the grid points
# Twelve columns and six rows of about 20 um put every point of the core
# within 14.4 um of a grid point. A point in the keep-out is dropped.
set columns 12
set rows 6
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $rows}]
set keepouts {}
foreach blockage [$block getBlockages] {
  lappend keepouts [$blockage getBBox]
}
set points {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set grid_x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set grid_y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
    set blocked 0
    foreach box $keepouts {
      if {$grid_x >= [$box xMin] && $grid_x <= [$box xMax] && $grid_y >= [$box yMin] && $grid_y <= [$box yMax]} {
        set blocked 1
      }
    }
    if {$blocked} {
      puts [format "spares: grid point %d,%d at (%.1f, %.1f) um lies in the keep-out, dropped" \
        $column $row [expr {double($grid_x) / $units}] [expr {double($grid_y) / $units}]]
      continue
    }
    lappend points [list $column $row $grid_x $grid_y]
  }
}

# Give each grid point its flops
# Every cluster has two core_clk flops. The two points nearest each FIFO add
# two flops of its clock. The points in the north half from the ring pins'
# third eastward to the TX transcoder add two ring_clk flops for the ring
# node and the snapshot and configuration registers, which placement puts
# east of the ring pins.
proc nearest_points {centre count} {
  set ranked {}
  foreach point $::points {
    lassign $point column row x y
    lappend ranked [list [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}] $column $row]
  }
  set chosen {}
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {
    lappend chosen "[lindex $entry 1],[lindex $entry 2]"
  }
  return $chosen
}
set rx_points [nearest_points $rx_centre 2]
set tx_points [nearest_points $tx_centre 2]

# Place each cluster at the nearest free place to its point
# A point on a register file moves up to 16 um. Only a cluster with extra
# flops is wider, so that the plain ones fit between the elastic buffer
# register files.
set lower_width [row_width $lower_row]
set flop_width [[spare_master SDFHx1_ASAP7_75t_L] getWidth]
set reach [expr {16 * $units}]
set clusters {}
foreach point $points {
  lassign $point column row grid_x grid_y
  set extra ""
  if {"$column,$row" in $rx_points} {
    set extra rx_clk
  } elseif {"$column,$row" in $tx_points} {
    set extra tx_clk
  } elseif {$row >= $rows / 2 && $column >= $columns / 3 && $column < 5 * $columns / 6} {
    set extra ring_clk
  }
  set upper_width [row_width $upper_row]
  if {$extra ne ""} {
    set upper_width [expr {$upper_width + 2 * $flop_width}]
  }
  set width [expr {max($lower_width, $upper_width)}]
  set best {}
  foreach segment $segments {
    set y [lindex $segment 0]
    if {abs($y - $grid_y) > $reach} {
      continue
    }
    for {set step 0} {$step * $site_width <= $reach} {incr step} {
      foreach sign {1 -1} {
        set x [expr {[lindex $segment 1] + (($grid_x - $width / 2 - [lindex $segment 1]) / $site_width + $sign * $step) * $site_width}]
        set distance [expr {hypot($x + $width / 2 - $grid_x, $y + $row_height - $grid_y)}]
        if {$distance > $reach || ([llength $best] && $distance >= [lindex $best 0])} {
          continue
        }
        if {[free_span $y $x [expr {$x + $width}]] && [free_span [expr {$y + $row_height}] $x [expr {$x + $width}]]} {
          set best [list $distance $x $y]
        }
      }
    }
  }
  if {![llength $best]} {
    puts [format "spares: grid point %d,%d at (%.1f, %.1f) um has no free place within 16 um, dropped" \
      $column $row [expr {double($grid_x) / $units}] [expr {double($grid_y) / $units}]]
    continue
  }
  lassign $best distance x y
  dict lappend occupied $y [list $x [expr {$x + $width}]]
  dict lappend occupied [expr {$y + $row_height}] [list $x [expr {$x + $width}]]
  lappend clusters [list $column $row $x $y $extra]
}

# Lay out the clusters
set core_net [clock_net core_clk]
set held {}
set spare_count 0
set spare_area 0
set flop_counts [dict create core_clk 0 rx_clk 0 tx_clk 0 ring_clk 0]
foreach cluster $clusters {
  lassign $cluster column row x y extra
  set prefix [format "spare_%02d" [expr {$row * $columns + $column}]]
  set clocks [list [list core_clk $core_net] [list core_clk $core_net]]
  set cells $upper_row
  if {$extra ne ""} {
    lappend clocks [list $extra [clock_net $extra]] [list $extra [clock_net $extra]]
    set cells [lreplace $cells 2 2 4]
  }
  set placed [concat \
    [lay_row ${prefix}_a $y $x $lower_row {}] \
    [lay_row ${prefix}_b [expr {$y + $row_height}] $x $cells $clocks]]
  foreach inst $placed {
    set master [$inst getMaster]
    incr spare_count
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
  }
  foreach clock $clocks {
    dict incr flop_counts [lindex $clock 0]
  }
}

# Connect the supplies, then hold the gates and ties
# global_connect skips cells marked dont_touch, so it must come first. The
# flops stay free, since the tree builder stops on a dont_touch clock net.
global_connect
foreach object $held {
  $object setDoNotTouch 1
}

# Report the spares apart from the logic
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match CORE* [$master getType]] && [$master getType] ne "CORE_WELLTAP" && ![string match spare_* [$inst getName]]} {
    set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
puts [format "spares: %d clusters, %d cells, %.1f um2, %.2f%% of the %.1f um2 of logic cells" \
  [llength $clusters] $spare_count [expr {$spare_area / $units / $units}] \
  [expr {100.0 * $spare_area / $logic_area}] [expr {$logic_area / $units / $units}]]
dict for {clock count} $flop_counts {
  puts "spares: $count flops on $clock"
}
