# Metal-only ECO
#
# Applies a list of connection changes to the final block and routes only
# the nets whose pins changed, with every other net held as fixed wiring,
# then checks the design rules around the routed nets. No cell is added, removed, resized or moved
# and the fill stays in place, so the base layers stay as they were; the
# sign-off command's frozen check judges that. The changes come from a Tcl
# file (RTM_METAL_ECO_EDITS) that calls rtm_eco_connect and
# rtm_eco_disconnect, on spare cells and tie cells that the base already
# holds (Oshogbo-RTM design specification, section ECO readiness).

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

# Route again only the nets whose pins changed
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
if {[dict size $dirty] == 0} {
  utl::error FLW 767 "metal_eco: the edits changed no net"
}
dict for {name net} $dirty {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "metal_eco: route $name again, pins [join [rtm_net_pins $net] {, }]"
}
puts "metal_eco: [dict size $dirty] nets to route again of [llength [$block getNets]]"
global_route -end_incremental

# Hold every other routed net as fixed special wiring
# Left as signal nets, the untouched nets are read by the router, which then
# works over every window of the die (two whole passes, 69 minutes and
# 29.7 GB for one changed net in this stage's first trial) and writes them
# back without the TAPER flags of the clock nets' default-width segments.
# Each held net instead gets its wire's every segment, patch and via as a
# special wire, which the router reads as a fixed obstacle of that net, and
# loses its guides, which the router would otherwise route it on. Its wire
# is detached from it, not copied, and is attached again after the router
# with its guides, so that no held net changes by a single flag.
proc rtm_eco_hold {block dirty} {
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  set held {}
  set shapes 0
  set guides 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $dirty [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $pshape]} {
        set shape [$pshape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set point [$pshape cget -point]
          odb::dbSBox_create $swire $via [$point x] [$point y] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
    }
    set kept {}
    foreach guide [$net getGuides] {
      lappend kept [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    incr guides [llength $kept]
    $net clearGuides
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $swire $kept]
  }
  puts "metal_eco: held [llength $held] nets as $shapes special shapes, $guides guides kept"
  return $held
}

proc rtm_eco_release {held} {
  foreach item $held {
    lassign $item net wire swire kept
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
    foreach guide $kept {
      lassign $guide layer via_layer box congested jumper to_term
      set new [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $new setIsJumper $jumper
      $new setIsConnectedToTerm $to_term
    }
  }
  # Every held net must be a signal net again with its own wire and guides
  set broken 0
  foreach item $held {
    lassign $item net wire swire kept
    if {[$net isSpecial] || [$net getWire] ne $wire || [llength [$net getSWires]] || [llength [$net getGuides]] != [llength $kept]} {
      incr broken
    }
  }
  if {$broken} {
    utl::error FLW 769 "metal_eco: $broken held nets did not get their wire and guides back"
  }
  puts "metal_eco: released [llength $held] held nets with their wires and guides"
}

set held [rtm_eco_hold $block $dirty]
# A pin access pass with the nets held stopped the router with signal 11 as
# it wrote the access points back (dbITerm::setAccessPoint), so the router
# takes the access points that the block's own route stored.
detailed_route -output_drc $::env(REPORTS_DIR)/metal_eco_route_drc.rpt -no_pin_access -verbose 1
if {[info exists ::env(RTM_METAL_ECO_AFTER_ROUTE)]} {
  # A fault case may change the routed nets here, to see the check below fail
  source $::env(RTM_METAL_ECO_AFTER_ROUTE)
}
rtm_eco_release $held
if {![design_is_routed]} {
  utl::error FLW 768 "metal_eco: nets are left unrouted"
}

# Hand the block to the final report as a filled database, written before
# extraction could rewrite its wires
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
orfs_write_sdc $::env(RESULTS_DIR)/6_final.sdc

# Check the design rules around each routed net, on the written block in a
# session of its own with every net a signal net again, so that the clock
# nets' non-default spacing counts too. Run in this session, drt::check_drc
# read the router's own copy of the design, in which the other nets were
# still held, and missed a short planted on the routed net.
set nets_file $::env(REPORTS_DIR)/metal_eco_nets.txt
set handle [open $nets_file w]
puts $handle [join [dict keys $dirty] "\n"]
close $handle
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
set status [catch {
  exec env RTM_METAL_ECO_CHECK_ODB=$::env(RESULTS_DIR)/6_1_fill.odb RTM_METAL_ECO_CHECK_NETS=$nets_file \
    $openroad -no_init -no_splash -exit -threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 1}] \
    $::env(FLOW_DIR)/metal_eco_check.tcl >@ stdout 2>@ stderr
} message]
if {$status} {
  file delete $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
  utl::error FLW 771 "metal_eco: the design rule check around the routed nets failed: $message"
}
