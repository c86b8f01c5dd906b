# Fault case for the metal-only ECO stage's design rule check
# Sourced after the router (RTM_METAL_ECO_AFTER_ROUTE) with the revision
# change of metal_revision_1.tcl: the first routed net gets an M2 wire of
# 3 um to the north from the end of its first M2 segment, across the M2
# supply rails and its neighbours' tracks, so that the check around the
# routed nets must stop the stage.
set fault_net [lindex [dict values $dirty] 0]
set fault_layer [[ord::get_db_tech] findLayer M2]
set fault_itr [odb::dbWirePathItr]
set fault_path [odb::dbWirePath]
set fault_shape [odb::dbWirePathShape]
set fault_point ""
$fault_itr begin [$fault_net getWire]
while {$fault_point eq "" && [$fault_itr getNextPath $fault_path]} {
  while {[$fault_itr getNextShape $fault_shape]} {
    set shape [$fault_shape cget -shape]
    if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M2"} {
      set fault_point [$fault_shape cget -point]
      break
    }
  }
}
if {$fault_point eq ""} {
  utl::error FLW 790 "metal_eco fault case: [$fault_net getName] has no M2 segment"
}
set encoder [odb::dbWireEncoder]
$encoder append [$fault_net getWire]
$encoder newPath $fault_layer ROUTED
$encoder addPoint [$fault_point x] [$fault_point y]
$encoder addPoint [$fault_point x] [expr {[$fault_point y] + 3000}]
$encoder end
puts "metal_eco: fault case, [$fault_net getName] gets M2 from ([$fault_point x], [$fault_point y]) 3 um to the north"
