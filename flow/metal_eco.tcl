# Metal-only ECO
#
# Applies a list of connection changes to the final block and routes only
# the nets whose pins changed. No cell is added, removed, resized or moved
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

# Note each net's pins and each cell's master and place before the edits
proc rtm_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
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
# RTM_METAL_ECO_END_ITER limits the router's passes for a trial
set end_iter [expr {[info exists ::env(RTM_METAL_ECO_END_ITER)] ? $::env(RTM_METAL_ECO_END_ITER) : 64}]
detailed_route -output_drc $::env(REPORTS_DIR)/metal_eco_route_drc.rpt -droute_end_iter $end_iter -verbose 1
if {![design_is_routed]} {
  utl::error FLW 768 "metal_eco: nets are left unrouted"
}

# Hand the block to the final report as a filled database, written before
# extraction could rewrite its wires
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
orfs_write_sdc $::env(RESULTS_DIR)/6_final.sdc
