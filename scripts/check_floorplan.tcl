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

proc clean_name {name} {
  return [string map {\\ ""} $name]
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

# Spare flops stay off the chains and are judged with the spare cells below
set flops 0
set functional_chained 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    if {[string match spare_* [$inst getName]]} {
      incr spare_flops
      continue
    }
    incr flops
    if {[dict exists $chained [$inst getName]]} {
      incr functional_chained
    } else {
      fail "scan: flop [$inst getName] is on no chain"
    }
  }
}
puts "scan: $functional_chained of $flops flops chained"
puts "scan: $spare_flops spare flops exempt from the chains"

# Edits of a metal-only change
# The edits file is run in a safe interpreter whose edit commands only note
# the net that each one leaves on a pin (empty for an open pin), so a loop
# or a variable in the file reads as it does in the flow.
set edits_file [expr {[info exists ::env(RTM_CHECK_EDITS)] ? $::env(RTM_CHECK_EDITS) : ""}]
set edit_pins {}
set edit_nets {}
set edit_count 0
set edit_cells {}

proc note_net {name} {
  global edit_nets edit_count
  if {[dict exists $edit_nets [clean_name $name]]} {
    error "net $name is created twice"
  }
  dict set edit_nets [clean_name $name] $name
  incr edit_count
}

proc note_pin {inst pin net} {
  global edit_pins edit_count
  dict set edit_pins [list [clean_name $inst] $pin] [list $inst $net]
  incr edit_count
}

proc note_connect {inst pin net} {
  note_pin $inst $pin $net
}

proc note_disconnect {inst pin} {
  note_pin $inst $pin ""
}

if {$edits_file ne ""} {
  if {![file readable $edits_file]} {
    stop "edits: cannot read $edits_file"
  }
  set handle [open $edits_file]
  set edits_text [read $handle]
  close $handle
  set reader [interp create -safe]
  interp alias $reader rtm_eco_create_net {} note_net
  interp alias $reader rtm_eco_move {} note_connect
  interp alias $reader rtm_eco_connect {} note_connect
  interp alias $reader rtm_eco_disconnect {} note_disconnect
  if {[catch {$reader eval $edits_text} message]} {
    stop "edits: $edits_file does not read as edits: $message"
  }
  interp delete $reader
  if {!$edit_count} {
    stop "edits: $edits_file makes no edit"
  }

  # Check that each pin is where the edits leave it
  set kinds [dict create "spare flops" 0 "spare gates" 0 "revision partners" 0 "base cells" 0]
  set pins_checked 0
  dict for {key entry} $edit_pins {
    lassign $key name pin
    lassign $entry raw_name net_name
    set inst [$block findInst $raw_name]
    if {$inst eq "NULL"} {
      fail "edits: no cell $name"
      continue
    }
    if {![dict exists $edit_cells $name]} {
      dict set edit_cells $name $inst
      if {[string match spare_revision_* $name]} {
        dict incr kinds "revision partners"
      } elseif {[string match spare_* $name]} {
        dict incr kinds [expr {[[$inst getMaster] isSequential] ? "spare flops" : "spare gates"}]
      } else {
        dict incr kinds "base cells"
      }
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "edits: $name has no pin $pin"
      continue
    }
    set actual [expr {[$iterm getNet] eq "NULL" ? "" : [clean_name [[$iterm getNet] getName]]}]
    if {$actual ne [clean_name $net_name]} {
      fail "edits: $name/$pin is [expr {$actual eq "" ? "open" : "on $actual"}], but the edits leave it [expr {$net_name eq "" ? "open" : "on [clean_name $net_name]"}]"
      continue
    }
    incr pins_checked
  }

  # Check that each new net holds the edits' pins and no other
  dict for {name raw_name} $edit_nets {
    set net [$block findNet $raw_name]
    if {$net eq "NULL"} {
      fail "edits: no net $name"
      continue
    }
    set expected {}
    dict for {key entry} $edit_pins {
      if {[clean_name [lindex $entry 1]] eq $name} {
        lappend expected [join $key /]
      }
    }
    set found {}
    foreach iterm [$net getITerms] {
      lappend found "[clean_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend found "port [$bterm getName]"
    }
    foreach pin $found {
      if {$pin ni $expected} {
        fail "edits: net $name has $pin, which the edits do not connect"
      }
    }
    foreach pin $expected {
      if {$pin ni $found} {
        fail "edits: net $name lacks $pin"
      }
    }
  }

  set kind_summary {}
  dict for {kind count} $kinds {
    lappend kind_summary "$count $kind"
  }
  puts "edits: $edit_count edits from $edits_file on [dict size $edit_cells] cells ([join $kind_summary {, }]) and [dict size $edit_nets] new nets"
  puts "edits: $pins_checked of [dict size $edit_pins] pins as the edits leave them"

  # Check every other pin against the base's connections
  set base_pins_file [expr {[info exists ::env(RTM_CHECK_BASE_PINS)] ? $::env(RTM_CHECK_BASE_PINS) : ""}]
  if {$base_pins_file ne ""} {
    set base_nets {}
    set handle [open $base_pins_file]
    while {[gets $handle line] >= 0} {
      if {[llength $line] != 3} {
        stop "edits: unexpected line in the base's pin connections: $line"
      }
      dict set base_nets [lrange $line 0 1] [lindex $line 2]
    }
    close $handle
    if {![dict size $base_nets]} {
      stop "edits: the base's pin connections are empty"
    }
    set pins_compared 0
    set pins_moved 0
    set pins_unnamed 0
    foreach inst [$block getInsts] {
      set name [clean_name [$inst getName]]
      foreach iterm [$inst getITerms] {
        set key [list $name [[$iterm getMTerm] getName]]
        set net [$iterm getNet]
        set actual [expr {$net eq "NULL" ? "-" : [clean_name [$net getName]]}]
        if {![dict exists $base_nets $key]} {
          fail "edits: [join $key /] is not in the base"
          continue
        }
        set before [dict get $base_nets $key]
        dict unset base_nets $key
        incr pins_compared
        if {$actual eq $before} {
          continue
        }
        incr pins_moved
        if {![dict exists $edit_pins $key]} {
          incr pins_unnamed
          fail "edits: [join $key /] moved from [expr {$before eq "-" ? "open" : $before}] to [expr {$actual eq "-" ? "open" : $actual}], which the edits do not name"
        }
      }
    }
    dict for {key before} $base_nets {
      fail "edits: [join $key /] of the base is not in the block"
    }
    puts "edits: $pins_compared pins compared with the base, $pins_moved moved, $pins_unnamed of them not named by the edits"
  }
}

# Spare cells
# A spare cell is free for a metal-only change only while every input is
# driven by a tie cell alone and its output is open.
proc tie_driver {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return ""
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1 || ![string match TIE* [[[lindex $drivers 0] getMaster] getName]]} {
    return ""
  }
  return [lindex $drivers 0]
}

proc net_name {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "no net"
  }
  return [$net getName]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc is_standard_cell {master} {
  return [expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

# Check the pins of a used spare cell that the edits leave alone
proc check_untouched_pins {inst name skip} {
  global edit_pins
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin in $skip || [dict exists $edit_pins [list $name $pin]]} {
      continue
    }
    if {[$iterm isInputSignal] && [tie_driver [$iterm getNet]] eq ""} {
      fail "spares: used cell $name has $pin on [net_name $iterm], not on a tie cell, and the edits do not connect it"
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      fail "spares: used cell $name drives [net_name $iterm] from $pin, which the edits do not connect"
    }
  }
}

set cluster_box {}
set free_flops {}
set free_gates {}
set partners {}
set used_flops 0
set used_gates 0
set spare_cells 0
set spare_area 0.0
set spare_flop_counts [dict create core_clk 0 rx_clk 0 tx_clk 0 ring_clk 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[regexp {^spare_revision_(\d+)$} $name -> bit]} {
    dict set partners $bit $inst
    continue
  }
  if {![regexp {^spare_(\d\d)_[ab]_(\w+)$} $name -> cluster kind]} {
    fail "spares: $name belongs to no cluster"
    continue
  }
  incr spare_cells
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "spares: $name is [$inst getPlacementStatus], not FIRM or LOCKED"
  }

  # Grow the cluster's box
  set box [$inst getBBox]
  if {[dict exists $cluster_box $cluster]} {
    lassign [dict get $cluster_box $cluster] x0 y0 x1 y1
    dict set cluster_box $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set cluster_box $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Check a flop's ties, clock and chain
  if {[$master isSequential]} {
    if {![regexp {^flop_(core_clk|rx_clk|tx_clk|ring_clk)_\d+$} $kind -> clock]} {
      fail "spares: flop $name names no clock"
      continue
    }
    if {![string match SDFH* [$master getName]]} {
      fail "spares: flop $name is a [$master getName], not a scan flop"
      continue
    }
    dict incr spare_flop_counts $clock

    # Check a flop that the edits use, as a functional flop without scan
    if {[dict exists $edit_cells $name]} {
      incr used_flops
      if {[dict exists $chained $name]} {
        fail "spares: used flop $name is on scan chain [dict get $chained $name]"
      }
      set enable [$inst findITerm SE]
      set low [tie_driver [$enable getNet]]
      if {$low eq "" || ![string match TIELO* [[$low getMaster] getName]]} {
        fail "spares: used flop $name has SE on [net_name $enable], not on a tie-low cell"
      }
      if {[tie_driver [[$inst findITerm SI] getNet]] eq ""} {
        fail "spares: used flop $name has SI on [net_name [$inst findITerm SI]], not on a tie cell"
      }
      set actual [flop_clock [$inst findITerm CLK]]
      if {$actual ne $clock} {
        fail "spares: used flop $name is clocked from [expr {$actual eq "" ? "no clock port" : $actual}], not $clock"
      }
      check_untouched_pins $inst $name {CLK SE SI}
      continue
    }

    set free 1
    if {[dict exists $chained $name]} {
      fail "spares: flop $name is on scan chain [dict get $chained $name]"
      set free 0
    }
    foreach pin {D SE SI} {
      set iterm [$inst findITerm $pin]
      if {[tie_driver [$iterm getNet]] eq ""} {
        fail "spares: flop $name has $pin on [net_name $iterm], not on a tie cell"
        set free 0
      }
    }
    set actual [flop_clock [$inst findITerm CLK]]
    if {$actual ne $clock} {
      fail "spares: flop $name is clocked from [expr {$actual eq "" ? "no clock port" : $actual}], not $clock"
      set free 0
    }
    if {[[$inst findITerm QN] getNet] ne "NULL"} {
      fail "spares: flop $name drives [net_name [$inst findITerm QN]]"
      set free 0
    }
    if {$free} {
      dict incr free_flops "$cluster $clock"
    }
    continue
  }

  # Check a tie cell and its net
  if {[string match TIE* [$master getName]]} {
    set net [[output_of $inst] getNet]
    if {![$inst isDoNotTouch]} {
      fail "spares: tie $name is not dont_touch"
    }
    if {$net eq "NULL"} {
      fail "spares: tie $name drives no net"
    } elseif {![$net isDoNotTouch]} {
      fail "spares: tie net [$net getName] is not dont_touch"
    }
    continue
  }

  # Check a gate's inputs and output
  if {![$inst isDoNotTouch]} {
    fail "spares: gate $name is not dont_touch"
  }
  if {[dict exists $edit_cells $name]} {
    incr used_gates
    check_untouched_pins $inst $name {}
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [tie_driver [$iterm getNet]] eq ""} {
      fail "spares: gate $name has [[$iterm getMTerm] getName] on [net_name $iterm], not on a tie cell"
      set free 0
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      fail "spares: gate $name drives [net_name $iterm]"
      set free 0
    }
  }
  if {$free} {
    dict incr free_gates $cluster
  }
}
if {![dict size $cluster_box]} {
  fail "spares: the block has no spare clusters"
}

# Centre each cluster on the box of its cells
set cluster_centre {}
dict for {cluster box} $cluster_box {
  lassign $box x0 y0 x1 y1
  dict set cluster_centre $cluster [list [um [expr {($x0 + $x1) / 2}]] [um [expr {($y0 + $y1) / 2}]]]
}

# Collect the other standard cells, the cells that lock_lost will join and
# the revision register's cells
set lock_lost_places {
  "lock unit" core_clk {^u_gearbox_lock\.locked(\$|$)}
  "snapshot core side" core_clk {^u_snapshot_sync\.held\[(\d+)\]}
  "snapshot ring side" ring_clk {^u_snapshot_sync\.ring_status\[\d+\]}
  "read multiplexer" ring_clk {^u_ring_node\.ring_out_data\[4\]}
}
set anchors {}
set revision_ties {}
set revision_flops {}
set logic_area 0.0
set unplaced 0
set cell_centres {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [clean_name [$inst getName]]
  if {![is_standard_cell $master] || [string match spare_* $name]} {
    continue
  }
  set logic_area [expr {$logic_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set box [$inst getBBox]
  lappend cell_centres [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] $name
  if {[regexp {^u_ring_node\.g_revision\[(\d+)\]\.g_(high|low)\.u_tie$} $name -> bit branch]} {
    dict lappend revision_ties $bit [list $branch $inst]
    continue
  }
  if {![$master isSequential]} {
    continue
  }
  if {[regexp {^u_ring_node\.ring_out_data\[(\d+)\]} $name -> bit]} {
    dict set revision_flops $bit $inst
  }
  foreach {place clock pattern} $lock_lost_places {
    if {[regexp $pattern $name -> index]} {
      dict lappend anchors $place [list [expr {[string is integer -strict $index] ? $index : 0}] $inst]
    }
  }
}
set placed [expr {$unplaced == 0}]

# Report the spares apart from the logic
set flop_summary {}
dict for {clock count} $spare_flop_counts {
  lappend flop_summary "$count $clock"
}
puts "spares: [dict size $cluster_box] clusters of $spare_cells cells, [dict size $partners] revision partners"
puts "spares: flops [join $flop_summary {, }]"
if {$edits_file ne ""} {
  puts "spares: $used_flops flops and $used_gates gates used by the edits, every other spare cell checked as unused"
}
puts [format "spares: %.1f um2, %.2f%% of the %.1f um2 of other standard cells" \
  $spare_area [expr {100.0 * $spare_area / $logic_area}] $logic_area]
puts [format "spares: utilization %.1f%% without the spare cells, %.1f%% with them" \
  [expr {100.0 * ($cell_area - $spare_area + $macro_area) / $usable}] $utilization]

# Find the standard cell farthest from every cluster
if {!$placed} {
  fail "spares: $unplaced standard cells are not placed, so no distance to a cluster is measured"
} elseif {[dict size $cluster_centre]} {
  set centres [concat {*}[dict values $cluster_centre]]
  set farthest 0.0
  set farthest_cell ""
  foreach {x y name} $cell_centres {
    set nearest Inf
    foreach {cluster_x cluster_y} $centres {
      set distance [expr {hypot($x - $cluster_x, $y - $cluster_y)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_cell [format "%s at (%.1f, %.1f) um" $name $x $y]
    }
  }
  puts [format "spares: every standard cell within %.1f um of a cluster centre, the farthest %s" $farthest $farthest_cell]
}

# Spare cells for lock_lost
# The sticky status bit takes core_clk flops and gates beside the lock unit
# and the snapshot's core side, and a ring_clk flop and gates beside the
# snapshot's ring side and bit 4 of the read multiplexer. The status bits
# are the top four bits of the held snapshot.
set lock_lost_reach 30.0
foreach {place clock pattern} $lock_lost_places {
  if {![dict exists $anchors $place]} {
    fail "lock_lost: no flop of the $place matches $pattern"
    continue
  }
  set cells [dict get $anchors $place]
  if {$place eq "snapshot core side"} {
    set cells [lrange [lsort -integer -decreasing -index 0 $cells] 0 3]
  }
  if {!$placed} {
    fail "lock_lost: the block is not placed, so the $place is not judged"
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach cell $cells {
    set box [[lindex $cell 1] getBBox]
    set sum_x [expr {$sum_x + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set sum_y [expr {$sum_y + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  }
  set x [expr {$sum_x / [llength $cells]}]
  set y [expr {$sum_y / [llength $cells]}]
  set best {}
  dict for {cluster centre} $cluster_centre {
    if {![dict exists $free_flops "$cluster $clock"]} {
      continue
    }
    set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $cluster]
    }
  }
  if {![llength $best]} {
    fail "lock_lost: no cluster has a free $clock flop for the $place"
    continue
  }
  lassign $best distance cluster
  set gates [expr {[dict exists $free_gates $cluster] ? [dict get $free_gates $cluster] : 0}]
  puts [format "lock_lost: %s at (%.1f, %.1f) um, nearest free %s flop in spare_%s at %.1f um, which has %d free %s flops and %d free gates" \
    $place $x $y $clock $cluster $distance [dict get $free_flops "$cluster $clock"] $clock $gates]
  if {$distance > $lock_lost_reach} {
    fail [format "lock_lost: the nearest free %s flop for the %s is %.1f um away, over %.0f um" $clock $place $distance $lock_lost_reach]
  }
}

# Revision register
# Each bit of the revision value must come from a tie cell of its own that
# reaches the bit's ring_out_data flop, so that a metal-only change can move
# the bit's net to the tie cell of the other polarity placed beside it.
proc literal_value {text} {
  set text [string map {_ ""} [string trim $text]]
  if {[string is integer -strict $text]} {
    return $text
  }
  if {[regexp {^\d*'([dhb])([0-9a-fA-F]+)$} $text -> base digits]} {
    return [scan $digits [dict get {d %d h %x b %b} $base]]
  }
  return ""
}

proc data_path {tie target} {
  set start [[output_of $tie] getNet]
  set parent [dict create [$start getId] {}]
  set pending [list $start]
  while {[llength $pending] && [dict size $parent] < 4096} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        if {[$inst getName] ne [$target getName] || [[$iterm getMTerm] getName] ne "D"} {
          continue
        }
        set path [list "[clean_name [$inst getName]] D"]
        while {1} {
          set path [linsert $path 0 [clean_name [$net getName]]]
          set step [dict get $parent [$net getId]]
          if {![llength $step]} {
            break
          }
          lassign $step net cell
          set path [linsert $path 0 "[clean_name [$cell getName]] ([[$cell getMaster] getName])"]
        }
        return [linsert $path 0 "[clean_name [$tie getName]] ([[$tie getMaster] getName])"]
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $parent [$next getId]]} {
          dict set parent [$next getId] [list $net $inst]
          lappend pending $next
        }
      }
    }
  }
  return {}
}

# Read the revision value from the package
# A change's value is in its patched copy of the package, named after the
# edits file, and a release's in the RTL that the flow read, since rtl/
# stays frozen.
if {[info exists ::env(RTM_CHECK_PACKAGE)] && $::env(RTM_CHECK_PACKAGE) ne ""} {
  set package_file $::env(RTM_CHECK_PACKAGE)
} elseif {$edits_file ne ""} {
  set package_file build/eco/[file rootname [file tail $edits_file]]/rtl/rtm_pkg.sv
} elseif {[info exists ::env(RTM_RTL_DIR)] && $::env(RTM_RTL_DIR) ne ""} {
  set package_file $::env(RTM_RTL_DIR)/rtm_pkg.sv
} else {
  set package_file rtl/rtm_pkg.sv
}
set revision_value ""
if {[file readable $package_file]} {
  set handle [open $package_file]
  set package_text [read $handle]
  close $handle
  set base [literal_value [lindex [regexp -inline {localparam\s+logic\s*\[7:0\]\s*BASE_REVISION\s*=\s*([^;]+);} $package_text] 1]]
  set metal [literal_value [lindex [regexp -inline {localparam\s+logic\s*\[7:0\]\s*METAL_REVISION\s*=\s*([^;]+);} $package_text] 1]]
  if {$base ne "" && $metal ne ""} {
    set revision_value [expr {($base << 8) | $metal}]
  }
}
if {$revision_value eq ""} {
  fail "revision: cannot read BASE_REVISION and METAL_REVISION from $package_file"
} else {
  puts [format "revision: 0x%08x from %s, base-layer revision %d, metal revision %d" $revision_value $package_file $base $metal]

  # Partners are placed after global placement
  set partners_due [expr {$placed || [dict size $partners]}]
  if {!$partners_due} {
    puts "revision: the block is not placed, so no partner tie cell is expected yet"
  }
  dict for {bit ties} $revision_ties {
    if {$bit > 15} {
      fail "revision: tie cell for bit $bit, which the register does not have"
    }
  }
  set good_bits 0
  for {set bit 0} {$bit < 16} {incr bit} {
    set high [expr {($revision_value >> $bit) & 1}]
    set branch [expr {$high ? "high" : "low"}]
    set errors 0

    # Find the bit's tie cell
    # A bit that a metal change has flipped keeps the tie cell of its base
    # value, open, and takes its constant from the partner beside it.
    set ties [expr {[dict exists $revision_ties $bit] ? [dict get $revision_ties $bit] : {}}]
    if {![llength $ties]} {
      fail "revision: bit $bit has no tie cell u_ring_node.g_revision\[$bit\].g_$branch.u_tie, so its constant was folded"
      continue
    }
    if {[llength $ties] > 1} {
      fail "revision: bit $bit has [llength $ties] tie cells"
      continue
    }
    lassign [lindex $ties 0] tie_branch tie
    set tie_name [clean_name [$tie getName]]
    set tie_wanted [expr {$tie_branch eq "high" ? "TIEHI*" : "TIELO*"}]
    set other [expr {$tie_branch eq "high" ? "TIELO*" : "TIEHI*"}]
    if {![string match $tie_wanted [[$tie getMaster] getName]]} {
      fail "revision: bit $bit tie cell $tie_name is a [[$tie getMaster] getName], not $tie_wanted"
      incr errors
    }
    if {![$tie isDoNotTouch]} {
      fail "revision: bit $bit tie cell $tie_name is not dont_touch"
      incr errors
    }
    set partner [expr {[dict exists $partners $bit] ? [dict get $partners $bit] : ""}]
    set moved [expr {$tie_branch ne $branch}]
    if {$moved} {
      if {$partner eq "" || ![dict exists $edit_cells spare_revision_$bit]} {
        fail "revision: bit $bit has the tie cell $tie_name, but the value needs $branch and the edits do not move the bit to spare_revision_$bit"
        continue
      }
      set source $partner
      set idle $tie
      puts "revision: bit $bit moved from $tie_name to spare_revision_$bit by the edits"
    } else {
      set source $tie
      set idle $partner
    }
    set source_name [clean_name [$source getName]]

    # Check that the source alone drives its net
    set net [[output_of $source] getNet]
    if {$net eq "NULL"} {
      if {$moved} {
        fail "revision: bit $bit partner $source_name drives no net"
      } else {
        fail "revision: bit $bit tie cell $tie_name drives no net, so its constant was folded"
      }
      continue
    }
    set drivers [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      }
    }
    if {$drivers != 1} {
      fail "revision: bit $bit net [$net getName] has $drivers drivers, not $source_name alone"
      incr errors
    }
    if {![$net isDoNotTouch]} {
      fail "revision: bit $bit net [$net getName] is not dont_touch"
      incr errors
    }

    # Trace the bit to its flop
    if {![dict exists $revision_flops $bit]} {
      fail "revision: bit $bit has no flop u_ring_node.ring_out_data\[$bit\]"
      continue
    }
    set path [data_path $source [dict get $revision_flops $bit]]
    if {![llength $path]} {
      fail "revision: bit $bit net [$net getName] of $source_name reaches no ring_out_data\[$bit\] D pin through logic alone, so its constant was folded"
      continue
    }
    puts "revision: bit $bit $branch: [join $path { > }]"

    # Check the partner of the other polarity
    if {$partners_due || $moved} {
      if {$partner eq ""} {
        fail "revision: bit $bit has no partner spare_revision_$bit"
        continue
      }
      set partner_master [[$partner getMaster] getName]
      if {![string match $other $partner_master]} {
        fail "revision: spare_revision_$bit is a $partner_master, not $other"
        incr errors
      }
      if {[$partner getPlacementStatus] ni {FIRM LOCKED}} {
        fail "revision: spare_revision_$bit is [$partner getPlacementStatus], not FIRM or LOCKED"
        incr errors
      }
      if {![$partner isDoNotTouch]} {
        fail "revision: spare_revision_$bit is not dont_touch"
        incr errors
      }
      foreach iterm [$idle getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          if {$moved} {
            fail "revision: bit $bit tie cell $tie_name still drives [net_name $iterm]"
          } else {
            fail "revision: spare_revision_$bit drives [net_name $iterm]"
          }
          incr errors
        }
      }
      set tie_box [$tie getBBox]
      set partner_box [$partner getBBox]
      set separation [um [expr {hypot(([$tie_box xMin] + [$tie_box xMax] - [$partner_box xMin] - [$partner_box xMax]) / 2.0, \
        ([$tie_box yMin] + [$tie_box yMax] - [$partner_box yMin] - [$partner_box yMax]) / 2.0)}]]
      puts [format "revision: bit %d partner spare_revision_%d (%s) %.2f um from the tie cell" $bit $bit $partner_master $separation]
      if {$separation > 2.0} {
        fail [format "revision: spare_revision_%d is %.2f um from its tie cell, over 2 um" $bit $separation]
        incr errors
      }
    }
    if {!$errors} {
      incr good_bits
    }
  }
  dict for {bit partner} $partners {
    if {$bit > 15} {
      fail "revision: partner spare_revision_$bit has no bit"
    }
  }
  puts "revision: $good_bits of 16 bits tied and traced"
}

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
