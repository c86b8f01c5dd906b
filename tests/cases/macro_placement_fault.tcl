# Register file placed illegally before the flow's placement checks
# RTM_DB=placed.odb RTM_SDC=placed.sdc RTM_FAULT=CASE openroad -exit tests/cases/macro_placement_fault.tcl
# must stop with FLW-0732 (unfixed), FLW-0734 (outside), FLW-0735 (keepout) or FLW-0736 (overlap),
# and must pass with RTM_FAULT=none.

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} { foreach view [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_*.lib*] { read_liberty $view } }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_*.lib]
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} { read_liberty $lib_dir/$macro.lib }
read_db $::env(RTM_DB)
read_sdc $::env(RTM_SDC)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# Move one register file and fix it again
proc move_macro {inst x y} {
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Plant the chosen fault on the last register file that the check reaches
set victim [lindex $macros end]
set box [$victim getBBox]
switch $::env(RTM_FAULT) {
  none {
    puts "fault: none"
  }
  unfixed {
    $victim setPlacementStatus PLACED
    puts "fault: [$victim getName] left PLACED"
  }
  outside {
    move_macro $victim [expr {[$core xMax] - [$box getDX] + $units}] [$box yMin]
    puts "fault: [$victim getName] moved 1 um past the east edge of the core"
  }
  keepout {
    move_macro $victim [$core xMin] [$core yMin]
    puts "fault: [$victim getName] moved to the south-west corner of the core"
  }
  overlap {
    # Take an earlier register file of the same size, so that only the overlap is wrong
    foreach inst [lrange $macros 0 end-1] {
      if {[[$inst getMaster] getName] eq [[$victim getMaster] getName]} {
        set other [$inst getBBox]
        $victim setPlacementStatus PLACED
        $victim setOrient [$inst getOrient]
        $victim setLocation [$other xMin] [$other yMin]
        $victim setPlacementStatus FIRM
        puts "fault: [$victim getName] moved onto [$inst getName]"
        break
      }
    }
  }
  default {
    error "unknown RTM_FAULT $::env(RTM_FAULT)"
  }
}

set ::env(FLOW_DIR) flow
source flow/check_setup.tcl
