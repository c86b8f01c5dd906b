# Slack through the cells of a change

set corner $::env(RTM_ECO_CORNER)
set mode $::env(RTM_ECO_MODE)
source [file join [file dirname [info script]] handoff_libraries.tcl]

proc stop {message} {
  puts "eco_timing: $message"
  puts "result error"
  exit 1
}

# Read the corner's libraries, the block, its constraints and parasitics
if {[catch {handoff_libraries $corner} files]} {
  stop $files
}
suppress_message STA 1212
foreach file $files {
  read_liberty $file
}
read_db $::env(RTM_ECO_ODB)
read_sdc $::env(RTM_ECO_SDC)
set spef $::env(RTM_ECO_SPEF)
if {![file readable $spef]} {
  stop "cannot read $spef"
}
read_spef $spef
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
puts "eco_timing: $mode at $corner, [file tail $spef] read"

# Report the worst path into and out of each flop, and through each pin
proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $paths]} {
    return "none"
  }
  set slack [get_property [lindex $paths 0] slack]
  set start [get_full_name [get_property [lindex $paths 0] startpoint]]
  set end [get_full_name [get_property [lindex $paths 0] endpoint]]
  return [format "%.1f ps %s -> %s" $slack $start $end]
}

foreach flop $::env(RTM_ECO_FLOPS) {
  set cell [get_cells -quiet $flop]
  if {![llength $cell]} {
    stop "no flop $flop"
  }
  foreach {check side} {setup max hold min} {
    puts "slack $mode $corner $check $flop D [worst $side -to [get_pins $flop/D]]"
    puts "slack $mode $corner $check $flop QN [worst $side -from [get_pins $flop/CLK]]"
  }
}
foreach pin $::env(RTM_ECO_PINS) {
  if {![llength [get_pins -quiet $pin]]} {
    stop "no pin $pin"
  }
  foreach {check side} {setup max hold min} {
    puts "slack $mode $corner $check $pin [worst $side -through [get_pins $pin]]"
  }
}
puts "result done"
