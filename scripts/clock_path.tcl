# Clock path stages

set database $::env(RTM_PATH_ODB)
set constraints $::env(RTM_PATH_SDC)
set sinks $::env(RTM_PATH_SINKS)
set work $::env(RTM_PATH_WORK)
set platform $::env(FLOW_HOME)/platforms/asap7

proc stop {message} {
  puts "clock_path: $message"
  puts "result error"
  exit 1
}

# Read the slow corner's libraries
foreach flavor {L R SL} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_${release}.lib*]
    if {[llength $found] != 1} {
      stop "expected one $group ${flavor}VT SS library, found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}
foreach library [glob $platform/lib/NLDM/fakeregfile_*.lib] {
  read_liberty $library
}
if {[catch {read_db $database} message]} {
  stop "cannot read $database: $message"
}
set block [ord::get_db_block]
set ::clock_tree_built 1
if {[catch {read_sdc $constraints} message]} {
  stop "cannot read $constraints: $message"
}
set_propagated_clock [all_clocks]
unset_timing_derate

# Take the parasitics of the stage that the block has reached
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
source $platform/setRC.tcl
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $work/clock_path.spef
  read_spef $work/clock_path.spef
  puts "clock_path: parasitics extracted from the routing"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  write_guides $work/clock_path.guide
  puts "clock_path: parasitics estimated from the global routes"
} else {
  estimate_parasitics -placement
  puts "clock_path: parasitics estimated from the placement"
}

# Build the timing graph before any arrival is read
sta::find_timing

proc pin_location {pin {is_port 0}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  if {$is_port} {
    set port [$block findBTerm [get_full_name $pin]]
    if {$port eq "NULL"} {
      stop "no database port [get_full_name $pin]"
    }
    set box [$port getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
}

proc net_capacitance {net} {
  return [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
}

# Walk each sink's clock path back to the port
set handle [open $work/clock_path.stages w]
foreach sink $sinks {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $sink]]
  if {![llength $pin]} {
    stop "no pin $sink"
  }
  set stages {}
  set load_pin $pin
  while 1 {
    set net [get_nets -of_objects $load_pin]
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    set driver_is_port 0
    if {![llength $drivers]} {
      set driver_is_port 1
      set drivers [get_ports -quiet -of_objects $net -filter "direction==input"]
      if {![llength $drivers]} {
        stop "net [get_full_name $net] has no driver"
      }
    }
    set driver [lindex $drivers 0]
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    set xs {}
    set ys {}
    foreach item $loads {
      lassign [pin_location $item] x y
      lappend xs $x
      lappend ys $y
    }
    lassign [pin_location $driver $driver_is_port] dx dy
    lappend xs $dx
    lappend ys $dy
    set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    lassign [pin_location $load_pin] lx ly
    set arrival_load [get_property $load_pin arrival_max_rise]
    set slew_load [get_property $load_pin slew_max]
    if {$driver_is_port} {
      set arrival_out 0.0
      set cell port
      set master port
      set arrival_in 0.0
    } else {
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      set input [get_pins -of_objects $cell -filter "direction==input && is_clock"]
      if {![llength $input]} {
        set input [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
      }
      set arrival_in [get_property [lindex $input 0] arrival_max_rise]
      set arrival_out [get_property $driver arrival_max_rise]
    }
    lappend stages [list [get_full_name $driver] $master $dx $dy [llength $loads] \
      [net_capacitance $net] [get_full_name $net] $hpwl [expr {abs($lx - $dx) + abs($ly - $dy)}] \
      [expr {$arrival_out - $arrival_in}] [expr {$arrival_load - $arrival_out}] $slew_load $arrival_load]
    if {$cell eq "port"} {
      break
    }
    set load_pin [lindex $input 0]
  }
  foreach stage [lreverse $stages] {
    puts $handle [join [concat [list $sink] $stage] "\t"]
  }
}
close $handle

# Keep the routing of every stage net
if {$routed} {
  write_def $work/clock_path.def
}
puts "result done"
