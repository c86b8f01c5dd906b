# Macro turned to R180 before the flow's placement checks
# RTM_DB=placed.odb RTM_SDC=placed.sdc openroad -exit tests/cases/macro_orientation_fault.tcl must stop with FLW-0733

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} { foreach view [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_*.lib*] { read_liberty $view } }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_*.lib]
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} { read_liberty $lib_dir/$macro.lib }
read_db $::env(RTM_DB)
read_sdc $::env(RTM_SDC)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED; $inst setOrient R180; $inst setPlacementStatus FIRM; puts "fault: [$inst getName] turned to R180"; break }
}
set ::env(FLOW_DIR) flow
source flow/check_setup.tcl
