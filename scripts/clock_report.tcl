# Clock tree report

set database $::env(RTM_CLOCK_ODB)
set constraints $::env(RTM_CLOCK_SDC)
set corner $::env(RTM_CLOCK_CORNER)
set task $::env(RTM_CLOCK_TASK)
set platform $::env(FLOW_HOME)/platforms/asap7

proc stop {message} {
  puts "clock_report: $message"
  puts "result error"
  exit 1
}

# Read the corner's libraries
# The kit holds a second SIMPLE RVT view at FF, so every file is named by the
# release that the platform reads.
set corner_code [dict get {slow SS fast FF typical TT} $corner]
foreach flavor {L R SL} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${corner_code}_nldm_${release}.lib*]
    if {[llength $found] != 1} {
      stop "expected one $group ${flavor}VT $corner_code library, found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}
set macro_libraries [glob -nocomplain $platform/lib/NLDM/fakeregfile_*.lib]
if {[llength $macro_libraries] != 3} {
  stop "expected three register file libraries, found [llength $macro_libraries]"
}
foreach library $macro_libraries {
  read_liberty $library
}

# Read the database
if {[catch {read_db $database} message]} {
  stop "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$database holds no block"
}

# Record every clock-path transition limit while the constraints are read
set ::clock_slew_limits {}
rename set_max_transition rtm_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set values [lsearch -all -inline -regexp $args {^[0-9.]+$}]
    if {[llength $values] != 1} {
      stop "cannot read the limit in set_max_transition $args"
    }
    set clocks {}
    foreach clock [lindex $args end] {
      lappend clocks [get_full_name $clock]
    }
    lappend ::clock_slew_limits [list [lindex $values 0] $clocks]
  }
  uplevel 1 [list rtm_set_max_transition {*}$args]
}

# Stop on a source latency, which the latency figures below leave out
rename set_clock_latency rtm_set_clock_latency
proc set_clock_latency {args} {
  if {"-source" in $args} {
    stop "the constraints set a clock source latency: set_clock_latency $args"
  }
  uplevel 1 [list rtm_set_clock_latency {*}$args]
}

# Read the constraints after the tree
set ::clock_tree_built 1
if {[catch {read_sdc $constraints} message]} {
  stop "cannot read $constraints: $message"
}
set_propagated_clock [all_clocks]
puts "clock_report: $database with $constraints at $corner"

# Extract a routed block and estimate a placed one
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
source $platform/setRC.tcl
if {$routed} {
  # Timing straight after extraction crashed in the timer (signal 11 in
  # pinArrival on the first routed database), so the extracted parasitics
  # go through a SPEF file as in the flow's own final report
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(RTM_CLOCK_SPEF)
  read_spef $::env(RTM_CLOCK_SPEF)
  puts "clock_report: parasitics extracted from the routing"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  puts "clock_report: parasitics estimated from the global routes"
} else {
  estimate_parasitics -placement
  puts "clock_report: parasitics estimated from the placement"
}

# Measure the slew on every pin of each limited clock tree
# The walk follows buffers, inverters and clock gates from the clock's port
# and stops at every other cell, whose clock pin is a sink.
if {$task eq "slew"} {
  if {![llength $::clock_slew_limits]} {
    puts "clock_report: the constraints set no clock-path transition limit"
    puts "result slew none"
    exit 0
  }
  foreach limit $::clock_slew_limits {
    lassign $limit value clocks
    foreach clock $clocks {
      set source [lindex [get_property [get_clocks $clock] sources] 0]
      set port [$block findBTerm [get_full_name $source]]
      if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        stop "clock $clock does not start at a connected port"
      }
      set pending [get_nets [[$port getNet] getName]]
      set pins [list $source]
      set visited {}
      while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $visited [get_full_name $net]]} {
          continue
        }
        dict set visited [get_full_name $net] 1
        foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
          lappend pins $pin
          set cell [get_cells -of_objects $pin]
          if {[regexp {^(BUF|CKINV|INV|ICG)} [get_property $cell ref_name]]} {
            foreach output [get_pins -of_objects $cell -filter "direction==output"] {
              lappend pins $output
              set net [get_nets -quiet -of_objects $output]
              if {$net ne "NULL" && $net ne ""} {
                lappend pending $net
              }
            }
          }
        }
      }
      set worst {"" 0.0}
      set over 0
      foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew > [lindex $worst 1]} {
          set worst [list [get_full_name $pin] $slew]
        }
        if {$slew > $value} {
          incr over
        }
      }
      puts [format "clock_report: %s tree, %d pins, worst slew %.1f ps at %s, %d over %s ps" $clock [llength $pins] \
        [lindex $worst 1] [lindex $worst 0] $over $value]
      puts [format "result slew %s %.1f %s %d" $clock [lindex $worst 1] $value $over]
    }
  }
  exit 0
}

# Measure the latency of every register and macro clock pin without the OCV derates
# The tree is judged at its nominal delay at the corner, as it is planned.
unset_timing_derate
set clocks {core_clk rx_clk tx_clk ring_clk}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [get_full_name [get_cells [$inst getName]]] $inst
  }
}
set latencies {}
set sources {}
set scheduled {}
foreach clock $clocks {
  if {![llength [get_clocks -quiet $clock]]} {
    stop "the constraints define no clock $clock"
  }
  # The clock starts at its port at time zero, since the constraints set no
  # source latency (checked where they are read). Asking the timer for the
  # port's arrival crashed it on the first routed database (signal 11 in
  # pinVertices).
  set source_arrival 0.0
  dict set sources $clock $source_arrival
  dict set latencies $clock {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set instance [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $macros $instance]} {
      dict lappend latencies $clock [list $instance 0 [expr {[get_property $pin arrival_max_rise] - $source_arrival}]]
    }
  }
}

# Take both clock pins of each macro, since only the read clock counts as a register's
dict for {instance inst} $macros {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    foreach clock [get_property $pin clocks] {
      set clock [get_full_name $clock]
      if {[dict exists $latencies $clock]} {
        set latency [expr {[get_property $pin arrival_max_rise] - [dict get $sources $clock]}]
        dict lappend latencies $clock [list $instance 1 $latency]
      }
    }
  }
}
foreach clock $clocks {
  if {![llength [dict get $latencies $clock]]} {
    stop "$clock reaches no register"
  }
}

# Read the skew schedule table alone
# The rest of the file moves clock pins, so only the command that sets the
# table is evaluated. Each row holds a group, its clock, its pin patterns and
# its planned offset in ps from the mean arrival at the clock's registers.
set schedule_path $::env(RTM_SKEW_SCHEDULE)
set schedule missing
set groups {}
if {[file readable $schedule_path]} {
  set handle [open $schedule_path]
  set command ""
  set table ""
  foreach line [split [read $handle] "\n"] {
    if {$command eq "" && ![regexp {^\s*set\s+rtm_skew_schedule\s} $line]} {
      continue
    }
    append command $line "\n"
    if {[info complete $command]} {
      set table [lindex $command 2]
      break
    }
  }
  close $handle
  if {$command eq "" || ![info complete $command]} {
    stop "$schedule_path sets no rtm_skew_schedule table"
  }
  if {[llength $table] % 4} {
    stop "the rtm_skew_schedule table in $schedule_path does not hold rows of four"
  }
  set schedule [expr {[llength $table] ? "listed" : "empty"}]
  foreach {name clock patterns planned} $table {
    if {![string is double -strict $planned] || [lsearch -exact $clocks $clock] < 0} {
      stop "schedule group $name has the clock '$clock' and the offset '$planned'"
    }
    set pins [get_pins -quiet $patterns]
    set members {}
    foreach pin $pins {
      lappend members [expr {[get_property $pin arrival_max_rise] - [dict get $sources $clock]}]
      dict set scheduled [get_full_name [get_cells -of_objects $pin]] $name
    }
    set registers [all_registers -clock $clock -clock_pins]
    set total 0.0
    foreach pin $registers {
      set total [expr {$total + [get_property $pin arrival_max_rise] - [dict get $sources $clock]}]
    }
    set reference [expr {$total / [llength $registers]}]
    dict set groups $name [dict create clock $clock planned $planned members $members reference $reference]
  }
}

# Report the insertion delay over every sink
foreach clock {core_clk rx_clk tx_clk} {
  set latest {"" -1e9}
  set earliest {"" 1e9}
  foreach sink [dict get $latencies $clock] {
    lassign $sink instance macro latency
    if {$latency > [lindex $latest 1]} {
      set latest [list $instance $latency]
    }
    if {$latency < [lindex $earliest 1]} {
      set earliest [list $instance $latency]
    }
  }
  puts [format "clock_report: %s insertion %.1f to %.1f ps over %d sinks, latest at %s" $clock \
    [lindex $earliest 1] [lindex $latest 1] [llength [dict get $latencies $clock]] [lindex $latest 0]]
  puts [format "result insertion %s %.1f" $clock [lindex $latest 1]]
}

# Report the skew among unscheduled flops
foreach clock $clocks {
  set values {}
  set latest {"" -1e9}
  set earliest {"" 1e9}
  foreach sink [dict get $latencies $clock] {
    lassign $sink instance macro latency
    if {$macro || [dict exists $scheduled $instance]} {
      continue
    }
    lappend values $latency
    if {$latency > [lindex $latest 1]} {
      set latest [list $instance $latency]
    }
    if {$latency < [lindex $earliest 1]} {
      set earliest [list $instance $latency]
    }
  }
  if {![llength $values]} {
    stop "$clock has no unscheduled flop"
  }
  set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
  puts [format "clock_report: %s skew %.1f ps over %d unscheduled flops, from %s to %s" $clock $skew \
    [llength $values] [lindex $earliest 0] [lindex $latest 0]]
  puts [format "result skew %s %.1f" $clock $skew]
}

# Report the routed offset of each schedule group
switch $schedule {
  missing {
    puts "clock_report: there is no skew schedule, $schedule_path is missing"
    puts "result schedule missing"
  }
  empty {
    puts "clock_report: the skew schedule states that it is empty"
    puts "result schedule empty"
  }
  listed {
    dict for {name group} $groups {
      set members [dict get $group members]
      if {![llength $members]} {
        puts "clock_report: schedule group $name matches no clock pin"
        puts "result group $name unmatched"
        continue
      }
      set offset [expr {[tcl::mathop::+ {*}$members] / [llength $members] - [dict get $group reference]}]
      puts [format "clock_report: group %s on %s, %d clock pins, planned %.1f ps, routed %.1f ps" $name \
        [dict get $group clock] [llength $members] [dict get $group planned] $offset]
      puts [format "result group %s %.1f %.1f" $name [dict get $group planned] $offset]
    }
  }
}

# Count hold buffers and SLVT cells among the standard cells
# Hold repair names its buffers hold followed by a number.
set physical {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}
set units [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in $physical || [string match DECAP* [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
if {!$cells} {
  stop "$database holds no standard cell"
}
puts [format "clock_report: %d hold buffers take %.1f of %.1f um2 of standard cells" $hold_cells $hold_area $cell_area]
puts [format "result hold_share %.2f" [expr {100.0 * $hold_area / $cell_area}]]
puts [format "clock_report: %d of %d standard cells are SLVT" $slvt_cells $cells]
puts [format "result slvt_share %.2f" [expr {100.0 * $slvt_cells / $cells}]]
puts "result done"
