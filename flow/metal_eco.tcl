# Metal-only ECO
#
# Applies a list of connection changes to the final block and routes only
# the nets whose pins changed, with every other net held as fixed wiring,
# then checks the design rules around the routed nets. No cell is added,
# removed, resized or moved and the fill stays in place, so the base layers
# stay as they were; the sign-off command's frozen check judges that. The
# changes come from a Tcl file (RTM_METAL_ECO_EDITS) that calls
# rtm_eco_create_net, rtm_eco_move, rtm_eco_connect and rtm_eco_disconnect
# on spare cells and tie cells that the base already holds (Oshogbo-RTM
# design specification, section ECO readiness), and rtm_eco_reroute on nets
# that are only routed again. Pin access, routing and the
# rule check run in OpenROAD sessions of their own.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source_dir $::env(RTM_METAL_ECO_SOURCE_DIR)
set edits $::env(RTM_METAL_ECO_EDITS)
read_db $source_dir/6_final.odb
read_sdc $source_dir/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
puts "metal_eco: read 6_final from $source_dir, edits from [file tail $edits]"

proc rtm_eco_find_iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 761 "metal_eco: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 762 "metal_eco: $inst_name has no pin $pin"
  }
  return $iterm
}

# The revision tie cells and their nets are dont_touch so that repair keeps
# them; an edit lifts that for the one connection it makes and sets it again.
proc rtm_eco_with_touch {inst net body} {
  set inst_held [$inst isDoNotTouch]
  set net_held [expr {$net ne "NULL" && [$net isDoNotTouch]}]
  $inst setDoNotTouch 0
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
  }
  uplevel 1 $body
  $inst setDoNotTouch $inst_held
  if {$net ne "NULL"} {
    $net setDoNotTouch $net_held
  }
}

proc rtm_eco_disconnect {inst_name pin} {
  set iterm [rtm_eco_find_iterm $inst_name $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 763 "metal_eco: $inst_name/$pin is not connected"
  }
  rtm_eco_with_touch [$iterm getInst] $net {$iterm disconnect}
  puts "metal_eco: disconnect $inst_name/$pin from [$net getName]"
}

proc rtm_eco_connect {inst_name pin net_name} {
  set iterm [rtm_eco_find_iterm $inst_name $pin]
  if {[$iterm getNet] ne "NULL"} {
    utl::error FLW 764 "metal_eco: $inst_name/$pin is already on [[$iterm getNet] getName]"
  }
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 765 "metal_eco: no net $net_name"
  }
  rtm_eco_with_touch [$iterm getInst] $net {$iterm connect $net}
  puts "metal_eco: connect $inst_name/$pin to $net_name"
}

# Move a pin from its net, a tie net for a spare cell's input, to another
proc rtm_eco_move {inst_name pin net_name} {
  set iterm [rtm_eco_find_iterm $inst_name $pin]
  if {[$iterm getNet] ne "NULL"} {
    rtm_eco_disconnect $inst_name $pin
  }
  rtm_eco_connect $inst_name $pin $net_name
}

# Route a net again with its pins unchanged, to mend a rule marker that the
# sign-off routing check finds on the final block and the router did not
set ::rtm_eco_reroute_nets {}
proc rtm_eco_reroute {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 776 "metal_eco: no net $net_name"
  }
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    utl::error FLW 777 "metal_eco: $net_name is a supply net or has no routed wire"
  }
  lappend ::rtm_eco_reroute_nets $net_name
  puts "metal_eco: route $net_name again with its pins unchanged"
}

# Every spare cell's output is open in the base, so a change makes its own nets
proc rtm_eco_create_net {net_name} {
  set block [ord::get_db_block]
  if {[$block findNet $net_name] ne "NULL"} {
    utl::error FLW 772 "metal_eco: net $net_name exists already"
  }
  set net [odb::dbNet_create $block $net_name]
  $net setSigType SIGNAL
  puts "metal_eco: create net $net_name"
}

# Note each net's pins before the edits
source $::env(FLOW_DIR)/net_pins.tcl
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [rtm_net_pins $net]
}
set cells_before [llength [$block getInsts]]

global_route -start_incremental
source $edits

# A metal-only change keeps every cell
if {[llength [$block getInsts]] != $cells_before} {
  utl::error FLW 766 "metal_eco: the edits changed the cell count from $cells_before to [llength [$block getInsts]]"
}

# Route again only the nets whose pins changed, and the nets named for a
# new route
set dirty {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [rtm_net_pins $net]} {
    dict set dirty $name $net
  }
}
foreach name $::rtm_eco_reroute_nets {
  dict set dirty $name [$block findNet $name]
}
if {[dict size $dirty] == 0} {
  utl::error FLW 767 "metal_eco: the edits changed no net"
}

# Each changed net needs one driver and a load
dict for {name net} $dirty {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  incr loads [llength [$net getBTerms]]
  if {$drivers != 1 || $loads == 0} {
    utl::error FLW 773 "metal_eco: net $name has $drivers drivers and $loads loads"
  }
}
dict for {name net} $dirty {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "metal_eco: route $name again, pins [join [rtm_net_pins $net] {, }]"
}
puts "metal_eco: [dict size $dirty] nets to route again of [llength [$block getNets]]"
global_route -end_incremental

# Hand the edited block, with the new nets' guides, to the sessions below
set edited $::env(RESULTS_DIR)/6_0_edited.odb
set nets_file $::env(REPORTS_DIR)/metal_eco_nets.txt
set handle [open $nets_file w]
puts $handle [join [dict keys $dirty] "\n"]
close $handle
orfs_write_db $edited
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
orfs_write_sdc $::env(RESULTS_DIR)/6_final.sdc

# Run a step in an OpenROAD session of its own, and clear the results if it fails
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 1}]
proc rtm_eco_session {script code summary args} {
  set status [catch {
    exec env {*}$args $::openroad -no_init -no_splash -exit -threads $::threads \
      $::env(FLOW_DIR)/$script >@ stdout 2>@ stderr
  } message]
  if {$status} {
    file delete $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
    utl::error FLW $code "metal_eco: $summary: $message"
  }
}

# Find access points for the changed pins in a session of its own
# A spare cell's output is open in the base, so the block's route stored no
# access point for it, and the router, which takes the stored points, leaves
# the new net's guides unconnected to it (DRT-0218). Run in the routing
# session, pin access left the router holding every net as routable, and it
# set out to route the whole die at 29.7 GB; run there after the nets are
# held, it stopped with signal 11 as it stored the points.
rtm_eco_session metal_eco_access.tcl 774 "pin access failed" \
  RTM_METAL_ECO_IN=$edited RTM_METAL_ECO_OUT=$::env(RESULTS_DIR)/6_0_access.odb

# Route the changed nets with every other net held, then check them
# The router keeps its spacing rules against held special wiring only in
# part. On the first real change it reported no violation but left corner
# and metal spacing markers between a rerouted reset net and held nets. So
# each further round gives the router the routed nets and the untouched nets
# that the markers name, with every other net held, until no marker names a
# routed net. The rule check runs on the written block in a session of its
# own with every net a signal net again, so that the clock nets'
# non-default spacing counts too. Run in the router's session, it read the
# router's own copy of the design, in which the other nets were still held,
# and missed a short planted on the routed net.
set route_in $::env(RESULTS_DIR)/6_0_access.odb
set routed [dict keys $dirty]
set rounds 4
for {set round 1} {1} {incr round} {
  set routed_file $::env(REPORTS_DIR)/metal_eco_nets_$round.txt
  set handle [open $routed_file w]
  puts $handle [join $routed "\n"]
  close $handle
  rtm_eco_session metal_eco_route.tcl 775 "routing round $round failed" \
    RTM_METAL_ECO_IN=$route_in RTM_METAL_ECO_OUT=$::env(RESULTS_DIR)/6_1_fill.odb \
    RTM_METAL_ECO_NETS=$routed_file
  set route_in $::env(RESULTS_DIR)/6_1_fill.odb

  set offenders_file $::env(REPORTS_DIR)/metal_eco_offenders_$round.txt
  set status [catch {
    exec env RTM_METAL_ECO_CHECK_ODB=$::env(RESULTS_DIR)/6_1_fill.odb RTM_METAL_ECO_CHECK_NETS=$routed_file \
      RTM_METAL_ECO_CHECK_OFFENDERS=$offenders_file \
      $openroad -no_init -no_splash -exit -threads $threads $::env(FLOW_DIR)/metal_eco_check.tcl >@ stdout 2>@ stderr
  } message]
  if {!$status} {
    puts "metal_eco: round $round clean, [llength $routed] nets routed"
    break
  }
  if {$round == $rounds || ![file readable $offenders_file]} {
    file delete $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
    utl::error FLW 771 "metal_eco: the design rule check around the routed nets failed after round $round: $message"
  }
  set handle [open $offenders_file]
  set offenders [split [string trim [read $handle]] "\n"]
  close $handle
  foreach name $offenders {
    if {$name ne "" && $name ni $routed} {
      lappend routed $name
    }
  }
  puts "metal_eco: round $round left markers, round [expr {$round + 1}] routes [llength $routed] nets"
}
file copy -force $routed_file $nets_file
file delete $edited $::env(RESULTS_DIR)/6_0_access.odb
