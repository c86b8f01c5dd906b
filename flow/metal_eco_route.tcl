# Routing of a metal-only change
#
# Reads the edited block, holds every net that is not listed in
# RTM_METAL_ECO_NETS as fixed special wiring, routes the listed nets, and
# gives each held net its wire and guides back. A listed net that has a
# wire already is routed again where the router finds a violation.

proc fail {message} {
  puts "metal_eco_route: $message"
  exit 1
}

read_db $::env(RTM_METAL_ECO_IN)
set block [ord::get_db_block]
set handle [open $::env(RTM_METAL_ECO_NETS)]
set dirty {}
foreach name [split [string trim [read $handle]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name in the block"
  }
  dict set dirty $name $net
}
close $handle
puts "metal_eco_route: [dict size $dirty] nets to route"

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
  puts "metal_eco_route: held [llength $held] nets as $shapes special shapes, $guides guides kept"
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
    fail "$broken held nets did not get their wire and guides back"
  }
  puts "metal_eco_route: released [llength $held] held nets with their wires and guides"
}

set held [rtm_eco_hold $block $dirty]
# The router takes the access points that the block's own route and the
# access session stored.
detailed_route -output_drc $::env(REPORTS_DIR)/metal_eco_route_drc.rpt -no_pin_access -verbose 1
if {[info exists ::env(RTM_METAL_ECO_AFTER_ROUTE)]} {
  # A fault case may change the routed nets here, to see the check below fail
  source $::env(RTM_METAL_ECO_AFTER_ROUTE)
}
rtm_eco_release $held

# Every signal net with a driver and a load must have a wire
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
if {$unrouted} {
  fail "$unrouted nets are left unrouted"
}

# Hand the block to the final report as a filled database, written before
# extraction could rewrite its wires
write_db $::env(RTM_METAL_ECO_OUT)
puts "metal_eco_route: wrote [file tail $::env(RTM_METAL_ECO_OUT)]"

