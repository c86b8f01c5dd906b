# Oshogbo-RTM flow constraints

# Make every object query fail when it finds nothing
# OpenSTA only warns on a pattern that matches nothing, and an exception with
# an empty -to list widens silently.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  if {[info commands rtm_loose_$query] eq ""} {
    rename $query rtm_loose_$query
    proc $query {args} [format {
      set found [rtm_loose_%1$s {*}$args]
      if {![llength $found]} {
        error "%1$s $args matches nothing"
      }
      return $found
    } $query]
  }
}

# Leave scan_en free so that the flow also repairs the shift paths. It toggles
# only between modes, so bound it like a static input instead of timing it
# against each clock.
set rtm_scan_en_free 1
source $::env(RTM_ROOT)/constraints/func.sdc
set_input_delay 0 -clock core_clk [get_ports scan_en]
set_max_delay -ignore_clock_latency -from [get_ports scan_en] 941.1
set_false_path -hold -from [get_ports scan_en]

# Restore the ordinary queries for the rest of the session
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ""
  rename rtm_loose_$query $query
}
