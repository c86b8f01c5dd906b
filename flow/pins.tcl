# Pin placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $units}]
set height [expr {double([$die dy]) / $units}]
set keepout [expr {$height / 4}]

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Find the top of the free west and east edges below the FIFOs
set fifo_bottom $height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set fifo_bottom [expr {min($fifo_bottom, double([[$inst getBBox] yMin]) / $units)}]
  }
}

# Core clock and reset at the centre of the south edge
set centre [expr {round($width / 2 / 0.048) * 0.048}]
place_pin -pin_name core_clk -layer M5 -location [list $centre 0] -pin_size {0.024 0.2} -force_to_die_boundary
place_pin -pin_name core_rst_n -layer M5 -location [list [expr {$centre + 0.96}] 0] -pin_size {0.024 0.2} -force_to_die_boundary

# RX on the west edge between the keep-out and the RX FIFO
set_io_pin_constraint -pin_names [port_names {rx_*}] \
  -region [format "left:%.3f-%.3f" [expr {$keepout + 1.0}] [expr {$fifo_bottom - 1.0}]]

# TX on the east edge below the TX FIFO
set_io_pin_constraint -pin_names [port_names {tx_*}] \
  -region [format "right:1.000-%.3f" [expr {$fifo_bottom - 1.0}]]

# Ring on the north edge in the middle third
set_io_pin_constraint -pin_names [port_names {ring_*}] \
  -region [format "top:%.3f-%.3f" [expr {$width / 3 + 1.0}] [expr {2 * $width / 3 - 1.0}]]

# Scan on the south edge east of the keep-out
set_io_pin_constraint -pin_names [port_names {scan_*}] \
  -region [format "bottom:%.3f-%.3f" [expr {$keepout + 1.0}] [expr {$width - 1.0}]]
