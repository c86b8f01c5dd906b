# Plain timing of the hand-off views

set views $::env(RTM_HANDOFF_DIR)
set mode $::env(RTM_HANDOFF_MODE)
set corner $::env(RTM_HANDOFF_CORNER)
source [file join [file dirname [info script]] handoff_libraries.tcl]

proc stop {message} {
  puts "handoff_sta: $message"
  puts "result error"
  exit 1
}

# Read the corner's libraries and the netlist
if {[catch {handoff_libraries $corner} files]} {
  stop $files
}
foreach file $files {
  read_liberty $file
}
read_verilog $views/oshogbo_rtm.v
link_design oshogbo_rtm
puts "handoff_sta: $mode at $corner, [llength [get_cells *]] cells"

# Read the mode's constraints, then the corner's parasitics
# The parasitics go last, because a load set after them is timed wrongly
# until they are read again.
read_sdc $views/oshogbo_rtm_$mode.sdc
set spef $views/oshogbo_rtm_$corner.spef
if {![file readable $spef]} {
  stop "cannot read $spef"
}
read_spef $spef
puts "handoff_sta: [file tail $spef] read"

# Stop on a register clock pin that no rising clock edge reaches
# OpenSTA passes no rising edge through a clock gate whose test enable is
# held at 1, so constraints that hold it would leave registers untimed here.
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {![llength [get_property $pin clocks]] || [get_property $pin arrival_max_rise] eq "-INF"} {
    incr unclocked
  }
}
if {$unclocked} {
  stop "$unclocked register clock pins get no rising clock edge"
}
puts "handoff_sta: every register clock pin gets a rising clock edge"

# Report the worst setup and hold paths
foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    stop "no $check path"
  }
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  set slack [get_property $worst slack]
  set endpoint [get_full_name [get_property $worst endpoint]]
  puts [format "handoff_sta: %s %s worst %.2f ps at %s" $mode $corner $slack $endpoint]
  puts [format "result %s %.2f" $check $slack]
}

# Report the worst setup and hold at the register file input pins
# The constraints derate the register files' checks by 10%, so these slacks
# are taken against 55 ps of setup and of hold.
set macros [get_cells -filter {ref_name =~ fakeregfile_*} *]
if {![llength $macros]} {
  stop "no register file in the netlist"
}
set pins {}
foreach pin [get_pins -of_objects $macros -filter {direction == input}] {
  if {![get_property $pin is_clock]} {
    lappend pins $pin
  }
}
foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -to $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    stop "no $check path to a register file pin"
  }
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  set slack [get_property $worst slack]
  set endpoint [get_full_name [get_property $worst endpoint]]
  puts [format "handoff_sta: %s %s register file pins of %d macros, %s worst %.2f ps at %s" \
    $mode $corner [llength $macros] $check $slack $endpoint]
  puts [format "result regfile_%s %.2f" $check $slack]
}
puts "result done"
