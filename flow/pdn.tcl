# Power grid

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground

# Connect the revision tie cells too
# global_connect skips cells marked dont_touch, so their mark is lifted
# around it.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M7 straps are the block's supply pins, and the chip's M8 feeds them, so the
# grid stops at M7.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M7
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# Keep the M6 straps 5.4 um apart. Over a register file M6 is the only
# horizontal layer open to the clock, and the straps every 2.7 um sent
# clock nets round the ends of the codeword buffer columns. The register
# file M5 straps alone hold the drop to about 1.6%.
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# Space the V6 cuts 80 nm apart, since the default array puts them 34 nm apart
# and the DRC deck wants 45 nm.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.08 0.08}

# Register file grid
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -orient {R0 MY} \
  -halo {1.0 1.0 1.0 1.0} -cells {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46}
# Cross every register file with M5 straps 1.08 um apart, since the core's
# 5.4 um pitch met its M4 supply pins only once or twice for each net.
add_pdn_stripe -grid macro_grid -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macro_grid -layers {M4 M5}
add_pdn_connect -grid macro_grid -layers {M5 M6}
