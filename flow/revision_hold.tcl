# Revision tie cells

# Hold each revision bit's tie cell and net
# The floorplan's tie fanout repair would otherwise replace the cell with a
# new one by the load, and repair could fold the constant into the read
# multiplexer. A metal-only change flips a bit at this cell.
set block [ord::get_db_block]
set revision_ties 0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![string match u_ring_node.g_revision*.u_tie $name]} {
    continue
  }
  set output [lindex [$inst getITerms] 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {[$output getNet] eq "NULL"} {
    utl::error FLW 785 "revision: $name drives no net"
  }
  $inst setDoNotTouch 1
  [$output getNet] setDoNotTouch 1
  incr revision_ties
}
if {$revision_ties != 16} {
  utl::error FLW 786 "revision: $revision_ties tie cells found, not 16"
}
puts "revision: 16 tie cells held"
