# Floorplan and scan check

set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc finish {} {
  global failures
  if {$failures} {
    puts "FLOORPLAN FAIL ($failures)"
    exit 1
  }
  puts "FLOORPLAN PASS"
  exit 0
}

proc stop {message} {
  puts "FAIL $message"
  puts "FLOORPLAN FAIL (input)"
  exit 1
}

# Read the flow settings
set config_file [expr {[info exists ::env(RTM_FLOW_CONFIG)] ? $::env(RTM_FLOW_CONFIG) : "flow/config.mk"}]
if {![file readable $config_file]} {
  stop "settings: cannot read $config_file"
}
set settings {}
set handle [open $config_file]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $handle
foreach name {RTM_UTILIZATION RTM_ASPECT_RATIO PLACE_DENSITY MAX_ROUTING_LAYER} {
  if {![dict exists $settings $name] || [dict get $settings $name] eq ""} {
    stop "settings: $name is not set in $config_file"
  }
}
set utilization_target [dict get $settings RTM_UTILIZATION]
set density [dict get $settings PLACE_DENSITY]
set top_layer_name [dict get $settings MAX_ROUTING_LAYER]
if {![string is double -strict $utilization_target] || ![string is double -strict $density]} {
  stop "settings: RTM_UTILIZATION or PLACE_DENSITY is not a number"
}
puts "settings: utilization $utilization_target%, density $density, top layer $top_layer_name"

# Read the placed database
if {![info exists ::env(RTM_ODB)]} {
  stop "database: RTM_ODB is not set"
}
if {![file readable $::env(RTM_ODB)]} {
  stop "database: cannot read $::env(RTM_ODB)"
}
if {[catch {read_db $::env(RTM_ODB)} message]} {
  stop "database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "database: $::env(RTM_ODB) holds no block"
}
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
puts "database: $::env(RTM_ODB)"

proc um {value} {
  global units
  return [expr {double($value) / $units}]
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
if {abs($width - [dict get $settings RTM_ASPECT_RATIO] * $height) > 0.06} {
  fail "outline: die is [format %.2f $width] x [format %.2f $height] um, not 2:1"
}
if {abs([um [$core dx]] - [dict get $settings RTM_ASPECT_RATIO] * [um [$core dy]]) > 0.06} {
  fail "outline: core is [format %.2f [um [$core dx]]] x [format %.2f [um [$core dy]]] um, not 2:1"
}
puts [format "outline: %.2f x %.2f um" $width $height]

# Keep-out
set side [expr {[$die dy] / 4}]
set keep_x0 [$die xMin]
set keep_y0 [$die yMin]
set keep_x1 [expr {$keep_x0 + $side}]
set keep_y1 [expr {$keep_y0 + $side}]

proc in_keepout {box} {
  global keep_x0 keep_y0 keep_x1 keep_y1
  return [expr {[$box xMin] < $keep_x1 && [$box xMax] > $keep_x0 && [$box yMin] < $keep_y1 && [$box yMax] > $keep_y0}]
}

# Check that the keep-out is blocked for placement and routing
set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $keep_x0 && [$box yMin] <= $keep_y0 && [$box xMax] >= $keep_x1 && [$box yMax] >= $keep_y1} {
    set placement_blocked 1
  }
}
if {!$placement_blocked} {
  fail "keep-out: no hard placement blockage covers it"
}
set top_level [[$tech findLayer $top_layer_name] getRoutingLevel]
set routing_blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $keep_x0 && [$box yMin] <= $keep_y0 && [$box xMax] >= $keep_x1 && [$box yMax] >= $keep_y1} {
    lappend routing_blocked [[$box getTechLayer] getName]
  }
}
for {set level 1} {$level <= $top_level} {incr level} {
  set layer [$tech findRoutingLayer $level]
  if {[$layer getName] ni $routing_blocked} {
    fail "keep-out: [$layer getName] is not blocked"
  }
}

# Check that nothing stands in it
set inside 0
foreach inst [$block getInsts] {
  if {[in_keepout [$inst getBBox]]} {
    fail "keep-out: cell [$inst getName] lies in it"
    incr inside
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[in_keepout $box]} {
        fail "keep-out: pin [$bterm getName] lies in it"
        incr inside
      }
    }
  }
}
set wire_paths [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set wire_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[in_keepout $box]} {
        fail "keep-out: supply wire of [$net getName] on [[$box getTechLayer] getName] lies in it"
        incr inside
        break
      }
    }
  }
  # A routed net's segments and vias come from a path iterator, since odb's
  # Tcl interface has no list of wire shapes
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $wire_paths begin $wire
    set found 0
    while {!$found && [$wire_paths getNextPath $wire_path]} {
      while {[$wire_paths getNextShape $wire_shape]} {
        if {[in_keepout [$wire_shape cget -shape]]} {
          fail "keep-out: wire of [$net getName] lies in it"
          incr inside
          set found 1
          break
        }
      }
    }
  }
}
puts [format "keep-out: %.2f um square, %d objects inside" [um $side] $inside]

# Utilization over the core less the keep-out
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set usable [expr {[um [$core dx]] * [um [$core dy]] - [um [expr {$keep_x1 - [$core xMin]}]] * [um [expr {$keep_y1 - [$core yMin]}]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $usable}]
puts [format "utilization: %.1f%% (cells %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]
if {$utilization < $utilization_target - 2.0} {
  fail [format "utilization: %.1f%% is below the %s%% target, so the outline is too large" $utilization $utilization_target]
}
if {$utilization > 100.0 * $density} {
  fail [format "utilization: %.1f%% is above the placement density %s" $utilization $density]
}

# Pin sides
proc pin_box {bterm} {
  foreach pin [$bterm getBPins] {
    return [$pin getBBox]
  }
  return ""
}

set sides {left 0 right 0 top 0 bottom 0}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [pin_box $bterm]
  if {$box eq ""} {
    fail "pins: $name is not placed"
    continue
  }
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$x < 0.5} {
    set side left
  } elseif {$x > $width - 0.5} {
    set side right
  } elseif {$y > $height - 0.5} {
    set side top
  } else {
    set side bottom
  }
  dict incr sides $side
  switch -glob -- $name {
    rx_* {
      if {$side ne "left" || $y < [um $keep_y1]} {
        fail "pins: $name is on the $side edge at [format %.2f $y], not west above the keep-out"
      }
    }
    tx_* {
      if {$side ne "right"} {
        fail "pins: $name is on the $side edge, not east"
      }
    }
    ring_* {
      if {$side ne "top" || abs($x - $width / 2) > $width / 6} {
        fail "pins: $name is on the $side edge at [format %.2f $x], not north near the centre"
      }
    }
    core_clk -
    core_rst_n {
      if {$side ne "bottom" || abs($x - $width / 2) > 2.0} {
        fail "pins: $name is on the $side edge at [format %.2f $x], not at the centre of the south edge"
      }
    }
    scan_* {
      if {$side ne "bottom"} {
        fail "pins: $name is on the $side edge, not south"
      }
    }
    default {
      fail "pins: $name belongs to no interface"
    }
  }
}
puts "pins: west [dict get $sides left], east [dict get $sides right], north [dict get $sides top], south [dict get $sides bottom]"

# Register files
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set name [$inst getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  set centre_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {$orient ni {R0 MY}} {
    fail "macros: $name is in $orient, not R0 or MY"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macros: $name is not fixed"
  }
  switch -glob -- $name {
    u_rx_fifo.* {
      if {$orient ne "MY" || $centre_x > $width / 3} {
        fail "macros: RX FIFO $name is not west with its pins east"
      }
    }
    u_tx_fifo.* {
      if {$orient ne "R0" || $centre_x < 2 * $width / 3} {
        fail "macros: TX FIFO $name is not east with its pins west"
      }
    }
    u_elastic_buffer.* {
      if {$centre_x < 2 * $width / 3 || [um [$box yMin]] > $height / 2} {
        fail "macros: elastic buffer $name is not in the east third on the south edge"
      }
    }
    default {
      if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && abs($centre_x - $width / 2) > $width / 6} {
        fail "macros: codeword buffer $name is not near the south centre"
      }
    }
  }
}
if {$macros != 10} {
  fail "macros: found $macros register files, not 10"
}
puts "macros: $macros register files checked"

# Scan chains
proc flop_clock {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set input "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set inst [$candidate getInst]
        foreach pin {CLK A} {
          if {[$inst findITerm $pin] ne "NULL"} {
            set input [$inst findITerm $pin]
            break
          }
        }
        break
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Match names without the escapes that odb keeps before brackets
proc is_first_stage {name} {
  set name [string map {\\ ""} $name]
  return [expr {[string match *.first_stage* $name] || [string match {u_*_reset.stage\[0\]*} $name]}]
}

# Follow a scan net through buffer trees to the next scan input or the scan output
# Repair may split a flop's fanout into several buffers, so search every branch.
proc next_link {net port} {
  set pending [list $net]
  set visited 0
  while {[llength $pending] && $visited < 256} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    incr visited
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [list port $port]
      }
    }
    foreach iterm [$net getITerms] {
      set mterm [[$iterm getMTerm] getName]
      set master [[$iterm getInst] getMaster]
      if {$mterm eq "SI"} {
        return [list flop [$iterm getInst]]
      }
      if {$mterm eq "A" && [string match BUF* [$master getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return ""
}

set expected_clock {}
for {set chain 0} {$chain < 13} {incr chain} {
  dict set expected_clock $chain core_clk
}
dict set expected_clock 13 rx_clk
dict set expected_clock 14 tx_clk
dict set expected_clock 15 ring_clk

set chained {}
dict for {chain clock} $expected_clock {
  set input [$block findBTerm "scan_in\[$chain\]"]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    fail "scan: scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set length 0
  set last ""
  set link [next_link [$input getNet] "scan_out\[$chain\]"]
  while {[lindex $link 0] eq "flop"} {
    set flop [lindex $link 1]
    if {[dict exists $chained [$flop getName]]} {
      fail "scan: chain $chain meets [$flop getName] a second time"
      break
    }
    dict set chained [$flop getName] $chain
    incr length
    set last [$flop getName]
    set flop_clock [flop_clock [$flop findITerm CLK]]
    if {$flop_clock ne $clock} {
      fail "scan: chain $chain holds [$flop getName] on $flop_clock, not $clock"
    }
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
      set link ""
      break
    }
    set link [next_link $output "scan_out\[$chain\]"]
  }
  if {[lindex $link 0] ne "port"} {
    fail "scan: chain $chain does not reach scan_out\[$chain\]"
  }
  if {$length > 1000} {
    fail "scan: chain $chain holds $length flops, over 1,000"
  }
  if {$last ne "" && [is_first_stage $last]} {
    fail "scan: chain $chain ends on the synchronizer first stage $last"
  }
  puts "scan: chain $chain on $clock holds $length flops"
}
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    incr flops
    if {![dict exists $chained [$inst getName]]} {
      fail "scan: flop [$inst getName] is on no chain"
    }
  }
}
puts "scan: [dict size $chained] of $flops flops chained"

# Routing layers
if {$top_layer_name ne "M7"} {
  fail "layers: MAX_ROUTING_LAYER is $top_layer_name, not M7"
}
set supply_top 0

# Name the top metal of a shape, taking a via by its upper layer
proc shape_layer {box} {
  if {[$box isVia]} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      return [[[$box getBlockVia] getTopLayer] getName]
    }
    return [[$via getTopLayer] getName]
  }
  return [[$box getTechLayer] getName]
}

foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$tech findLayer [shape_layer $box]]
      if {[$layer getType] eq "ROUTING"} {
        set supply_top [expr {max($supply_top, [$layer getRoutingLevel])}]
        if {[$layer getRoutingLevel] > 7} {
          fail "layers: [$net getName] has a shape on [$layer getName], above M7"
          break
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        fail "layers: pin [$bterm getName] is on [[$box getTechLayer] getName], above M7"
      }
    }
  }
}
puts "layers: top routing layer $top_layer_name, highest supply shape on M$supply_top"

finish
