# Integration figures of the final block

set task $::env(RTM_INTEGRATION_TASK)
set database $::env(RTM_INTEGRATION_ODB)
source [file join [file dirname [info script]] handoff_libraries.tcl]

proc stop {message} {
  puts "integration: $message"
  puts "result error"
  exit 1
}

proc read_block {} {
  if {[catch {read_db $::database} message]} {
    stop "cannot read $::database: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    stop "$::database holds no block"
  }
  set ::units [$block getDbUnitsPerMicron]
  return $block
}

proc um {value} {
  return [expr {double($value) / $::units}]
}

# List the ports by bus, edge and layer
if {$task eq "pins"} {
  set block [read_block]
  set die [$block getDieArea]
  puts [format "result die %.3f %.3f" [um [$die dx]] [um [$die dy]]]
  set groups {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    regsub {\[[0-9]+\]$} $name "" bus
    set kind [string tolower [$bterm getIoType]]
    if {[$bterm getSigType] in {POWER GROUND}} {
      set kind [string tolower [$bterm getSigType]]
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      stop "$name has no pin shape"
    }
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set edges {}
        if {[$box xMin] <= [$die xMin]} {
          lappend edges west
        }
        if {[$box xMax] >= [$die xMax]} {
          lappend edges east
        }
        if {[$box yMin] <= [$die yMin]} {
          lappend edges south
        }
        if {[$box yMax] >= [$die yMax]} {
          lappend edges north
        }
        if {$kind in {power ground}} {
          set edges [list [expr {[$box getDY] > [$box getDX] ? "strap, north to south" : "strap, west to east"}]]
        } elseif {![llength $edges]} {
          stop "$name has a shape on $layer off the die edge"
        }
        if {[lindex $edges 0] in {west east}} {
          set place [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        } else {
          set place [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
        set key [list $bus $kind [join $edges /] $layer]
        if {![dict exists $groups $key]} {
          dict set groups $key [dict create names {} shapes 0 low $place high $place]
        }
        dict with groups $key {
          if {$name ni $names} {
            lappend names $name
          }
          incr shapes
          set low [expr {min($low, $place)}]
          set high [expr {max($high, $place)}]
        }
      }
    }
  }
  foreach key [lsort -index 0 [dict keys $groups]] {
    lassign $key bus kind edge layer
    dict with groups $key {
      puts [format "result pin %s %s %d %d {%s} %s %.3f %.3f" $bus $kind [llength $names] $shapes $edge $layer $low $high]
    }
  }
  puts "result done"
  exit 0
}

# Measure the insertion delay of ring_clk at one corner
# The sinks and the definition are those of the clock report, which leaves
# ring_clk out: latest arrival at each register clock pin, without the OCV
# derates, on the parasitics that the clock report extracted.
if {$task eq "ring"} {
  set corner $::env(RTM_INTEGRATION_CORNER)
  if {[catch {handoff_libraries $corner} files]} {
    stop $files
  }
  foreach file $files {
    read_liberty $file
  }
  read_block
  set ::clock_tree_built 1
  if {[catch {read_sdc constraints/func.sdc} message]} {
    stop "cannot read constraints/func.sdc: $message"
  }
  set_propagated_clock [all_clocks]
  read_spef $::env(RTM_INTEGRATION_SPEF)
  unset_timing_derate
  set latencies {}
  foreach pin [all_registers -rise_clock ring_clk -clock_pins] {
    lappend latencies [get_property $pin arrival_max_rise]
  }
  if {![llength $latencies]} {
    stop "ring_clk reaches no register"
  }
  puts [format "result insertion ring_clk %.1f %.1f %d" [tcl::mathfunc::min {*}$latencies] \
    [tcl::mathfunc::max {*}$latencies] [llength $latencies]]
  puts "result done"
  exit 0
}

stop "unknown task $task"
