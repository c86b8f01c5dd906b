# Threshold-voltage swap on the paths that fail setup or nearly do
#
# Every combinational cell of RVT or LVT on a path with less than the given
# slack takes the SLVT cell of the same footprint and pins, so no cell moves
# and no wire changes. Used by the ECO before its route and by the swap stage
# on the routed block. Returns the number of cells swapped.

proc rtm_swap_failing {slack_max} {
  set db [ord::get_db]
  set swapped 0
  foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $slack_max] {
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$inst isDoNotTouch]} {
        continue
      }
      set name [$master getName]
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
        continue
      }
      set faster [$db findMaster ${stem}SL]
      if {$faster eq "NULL"} {
        continue
      }
      $inst swapMaster $faster
      incr swapped
    }
  }
  return $swapped
}
