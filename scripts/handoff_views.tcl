# Hand-off views

set task $::env(RTM_HANDOFF_TASK)
set database $::env(RTM_HANDOFF_ODB)
set views $::env(RTM_HANDOFF_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] handoff_libraries.tcl]

proc stop {message} {
  puts "handoff: $message"
  puts "result error"
  exit 1
}

# Read the routed block
proc read_block {} {
  if {[catch {read_db $::database} message]} {
    stop "cannot read $::database: $message"
  }
  if {[ord::get_db_block] eq "NULL"} {
    stop "$::database holds no block"
  }
}

# Read the extracted parasitics at one corner or at several
proc read_parasitics {corners} {
  set spef $::env(RTM_HANDOFF_SPEF)
  if {![llength $corners]} {
    read_spef $spef
    puts "handoff: [file tail $spef] read"
    return
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  puts "handoff: [file tail $spef] read at [join $corners {, }]"
}

# Abstract and parasitics
# The abstract is written before extraction, since extract_parasitics
# rewrites the routed wires in the database.
if {$task eq "layout"} {
  read_block
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [format %.3f [expr {double([$die dx]) / $units}]]
  set height [format %.3f [expr {double([$die dy]) / $units}]]

  # Find the keep-out, the hard placement blockage in the south-west corner
  set keep_x ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] == [$die xMin] && [$box yMin] == [$die yMin]} {
      set keep_x [format %.3f [expr {double([$box xMax] - [$die xMin]) / $units}]]
      set keep_y [format %.3f [expr {double([$box yMax] - [$die yMin]) / $units}]]
    }
  }
  if {$keep_x eq ""} {
    stop "no keep-out blockage in the south-west corner"
  }

  # Write the abstract with one obstruction over each occupied layer
  set raw $views/oshogbo_rtm.raw.lef
  write_abstract_lef -bloat_occupied_layers $raw
  set handle [open $raw]
  set lines [split [read $handle] "\n"]
  close $handle

  # Open the keep-out on M1 to M7
  # The tool covers the whole die on every occupied layer. The keep-out holds
  # no cell, wire or strap of the block (the floorplan check judges that), and
  # the chip places and wires the monitor there, so each full-die rectangle on
  # M1 to M7 is split into two that leave it free.
  set text {}
  set section ""
  set layer ""
  set opened {}
  set pin ""
  set pin_layers {}
  set off_edge {}
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -glob -- [lindex $words 0] {
      PIN {
        set pin [lindex $words 1]
      }
      OBS {
        set section obs
      }
      LAYER {
        set layer [lindex $words 1]
        if {$pin ne ""} {
          dict lappend pin_layers $pin $layer
        }
      }
      END {
        if {[lindex $words 1] eq $pin} {
          set pin ""
        }
      }
      RECT {
        lassign [lrange $words 1 4] x0 y0 x1 y1
        if {$section eq "obs" && [regexp {^M[1-7]$} $layer]} {
          if {!($x0 == 0 && $y0 == 0 && $x1 == $width && $y1 == $height)} {
            stop "the abstract's $layer obstruction is not the whole die: $line"
          }
          lappend text "     RECT  $keep_x 0 $width $height ;"
          lappend text "     RECT  0 $keep_y $keep_x $height ;"
          lappend opened $layer
          continue
        }
        if {$pin ne "" && $pin ni {VDD VSS} && $x0 > 0 && $y0 > 0 && $x1 < $width && $y1 < $height} {
          lappend off_edge $pin
        }
      }
    }
    lappend text $line
  }
  set opened [lsort -unique $opened]
  if {$opened ne {M1 M2 M3 M4 M5 M6 M7}} {
    stop "the abstract obstructs [join $opened {, }], not M1 to M7"
  }
  if {[llength $off_edge]} {
    stop "[llength $off_edge] pins lie off the die edge, first [lindex $off_edge 0]"
  }
  set handle [open $views/oshogbo_rtm.lef w]
  puts -nonewline $handle [join $text "\n"]
  close $handle
  file delete $raw

  # Report the pin layers
  set layers {}
  dict for {pin names} $pin_layers {
    if {$pin in {VDD VSS}} {
      puts "handoff: supply pin $pin on [join [lsort -unique $names] {, }]"
      continue
    }
    dict incr layers [lsort -unique $names]
  }
  foreach supply {VDD VSS} {
    if {![dict exists $pin_layers $supply]} {
      stop "the abstract has no $supply pin"
    }
  }
  dict for {names count} $layers {
    puts "handoff: $count signal pins on [join $names {, }]"
  }
  puts "handoff: abstract written, $width x $height um, obstructions on M1 to M7 open over the $keep_x x $keep_y um keep-out"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(RTM_HANDOFF_SPEF)
  puts "handoff: parasitics extracted"
  puts "result done"
  exit 0
}

# Resolve one mode's constraints at every corner
# The constraints are read as sign-off reads them, after the tree and with the
# parasitics of every corner, so each port budget gets the reference pin that
# lies nearest the mean clock arrival at all corners together.
if {$task eq "constraints"} {
  set mode $::env(RTM_HANDOFF_MODE)
  set corners {SS TT FF}
  define_corners {*}$corners
  foreach corner $corners {
    if {[catch {handoff_libraries $corner} files]} {
      stop $files
    }
    foreach file $files {
      read_liberty -corner $corner $file
    }
  }
  read_block
  read_parasitics $corners
  set ::clock_tree_built 1
  if {[catch {read_sdc constraints/$mode.sdc} message]} {
    stop "cannot read constraints/$mode.sdc: $message"
  }
  set_propagated_clock [all_clocks]

  # Free the test enables of the clock gates
  # OpenSTA passes no rising edge through a clock gate whose test enable is
  # held at 1, so in shift the registers behind the gates would go untimed.
  # The case analysis then moves from the scan_en port to every other load of
  # its buffer tree, which holds the same value there.
  set port [get_ports scan_en]
  set gate_enables {}
  foreach gate [get_cells -filter "ref_name =~ ICG*"] {
    lappend gate_enables [get_full_name [get_pins [get_full_name $gate]/SE]]
  }
  set held [sta::pin_case_logic_value [sta::get_port_pin $port]]
  set note [list "scan_en is held at $held on its port."]
  if {$held eq "1"} {
    unset_case_analysis $port
    set loads {0 {} 1 {}}
    set free 0
    set pending [list [list [get_nets [get_full_name $port]] 1]]
    while {[llength $pending]} {
      lassign [lindex $pending 0] net value
      set pending [lrange $pending 1 end]
      foreach pin [get_pins -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $pin]
        set type [get_property $cell ref_name]
        if {[get_full_name $pin] in $gate_enables} {
          incr free
        } elseif {[regexp {^(BUF|HB|INV)} $type -> kind]} {
          set output [get_pins -of_objects $cell -filter "direction==output"]
          lappend pending [list [get_nets -of_objects $output] [expr {$kind eq "INV" ? 1 - $value : $value}]]
        } else {
          dict lappend loads $value $pin
        }
      }
    }
    foreach value {0 1} {
      if {[llength [dict get $loads $value]]} {
        set_case_analysis $value [dict get $loads $value]
      }
    }
    set held_loads [expr {[llength [dict get $loads 0]] + [llength [dict get $loads 1]]}]
    set note [list "scan_en is held at 1 on $held_loads loads of its buffer tree. The $free clock" \
      "gate test enables are left free, because OpenSTA passes no rising edge" \
      "through a gate whose test enable is held at 1."]
  }
  puts "handoff: [join $note " "]"

  # Stop on a register that no rising clock edge reaches
  set no_rise 0
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin arrival_max_rise] eq "-INF"} {
      incr no_rise
    }
  }
  if {$no_rise} {
    stop "$no_rise register clock pins get no rising clock edge in $mode"
  }

  # Write the constraints under a title
  set sdc $::env(RTM_HANDOFF_SDC)
  write_sdc -no_timestamp $sdc
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  set handle [open $sdc w]
  puts $handle "# Oshogbo-RTM $mode mode, resolved for the routed block"
  puts $handle "# Times are in ps and capacitances in fF. Port budgets count from the"
  puts $handle "# register clock pin named by -reference_pin."
  foreach line $note {
    puts $handle "# $line"
  }

  # Drop the repeated derates
  # The register file libraries are read once for each corner, and write_sdc
  # gives each copy its own derate lines, in no fixed number.
  set seen {}
  foreach line [split [string trimright $text "\n"] "\n"] {
    if {[string match "set_timing_derate *" $line]} {
      if {[dict exists $seen $line]} {
        continue
      }
      dict set seen $line 1
    }
    puts $handle $line
  }
  close $handle
  puts "handoff: $mode constraints written"
  puts "result done"
  exit 0
}

# Write one mode's timing model at one corner
# Each model has a session of its own, because with several corners loaded the
# fast model got the slow clock-to-output. Port drivers are left out, because
# the model would count the clock port's driver into every arc.
if {$task eq "model"} {
  set mode $::env(RTM_HANDOFF_MODE)
  set corner $::env(RTM_HANDOFF_CORNER)
  if {[catch {handoff_libraries $corner} files]} {
    stop $files
  }
  foreach file $files {
    read_liberty $file
  }
  read_block
  read_parasitics {}
  rename set_driving_cell ""
  proc set_driving_cell {args} {
    incr ::drivers_skipped
  }
  set ::drivers_skipped 0
  if {[catch {read_sdc $::env(RTM_HANDOFF_SDC)} message]} {
    stop "cannot read $::env(RTM_HANDOFF_SDC): $message"
  }
  puts "handoff: $::drivers_skipped set_driving_cell commands left out"
  set_propagated_clock [all_clocks]
  set name [string tolower oshogbo_rtm_${mode}_$corner]
  write_timing_model -library_name $name -cell_name oshogbo_rtm $::env(RTM_HANDOFF_LIB)
  puts "handoff: $mode model at $corner written"
  puts "result done"
  exit 0
}

stop "unknown task $task"
