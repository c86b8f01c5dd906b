# Register file placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {double([$core xMin]) / $units}]
set bottom [expr {double([$core yMin]) / $units}]
set width [expr {double([$core dx]) / $units}]
set height [expr {double([$core dy]) / $units}]

# Find the register files by master and instance
set rx_fifo {}
set tx_fifo {}
set codeword_buffer {}
set elastic_buffer {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  switch -glob -- $master {
    fakeregfile_64x64 {
      if {[string match u_rx_fifo.* $name]} {
        lappend rx_fifo $name
      } elseif {[string match u_tx_fifo.* $name]} {
        lappend tx_fifo $name
      }
    }
    fakeregfile_128x64 { lappend codeword_buffer $name }
    fakeregfile_32x46 { lappend elastic_buffer $name }
  }
}
if {[llength $rx_fifo] != 1 || [llength $tx_fifo] != 1 || [llength $codeword_buffer] != 4 || [llength $elastic_buffer] != 4} {
  utl::error FLW 702 "macros: expected 1, 1, 4 and 4 register files, found [llength $rx_fifo], [llength $tx_fifo], [llength $codeword_buffer] and [llength $elastic_buffer]"
}
set codeword_buffer [lsort -dictionary $codeword_buffer]
set elastic_buffer [lsort -dictionary $elastic_buffer]

proc master_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
}

# RX FIFO in the north-west corner, pins east toward the gearbox
lassign [master_size [lindex $rx_fifo 0]] fifo_width fifo_height
set fifo_y [expr {floor(($bottom + $height - $fifo_height) / 0.048) * 0.048}]
place_macro -macro_name [lindex $rx_fifo 0] -location [list $left $fifo_y] -orientation MY

# TX FIFO in the north-east corner, pins west toward the TX gearbox
set fifo_x [expr {floor(($left + $width - $fifo_width) / 0.054) * 0.054}]
place_macro -macro_name [lindex $tx_fifo 0] -location [list $fifo_x $fifo_y] -orientation R0

# Codeword buffer on the south edge, two columns facing a central channel
# The corrector and the buffer's read registers sit in the channel, and the
# core_clk pin enters it from the south.
set channel 20.0
lassign [master_size [lindex $codeword_buffer 0]] buffer_width buffer_height
set west_x [expr {floor(($left + $width / 2 - $channel / 2 - $buffer_width) / 0.054) * 0.054}]
set east_x [expr {ceil(($left + $width / 2 + $channel / 2) / 0.054) * 0.054}]
set upper_y [expr {$bottom + $buffer_height}]
place_macro -macro_name [lindex $codeword_buffer 0] -location [list $west_x $bottom] -orientation MY
place_macro -macro_name [lindex $codeword_buffer 1] -location [list $east_x $bottom] -orientation R0
place_macro -macro_name [lindex $codeword_buffer 2] -location [list $west_x $upper_y] -orientation MY
place_macro -macro_name [lindex $codeword_buffer 3] -location [list $east_x $upper_y] -orientation R0

# Elastic buffer in the east third on the south edge, pins east toward the TX transcoder
set gap 10.0
lassign [master_size [lindex $elastic_buffer 0]] bank_width bank_height
set first_x [expr {ceil(($left + 2.0 * $width / 3) / 0.054) * 0.054}]
set bank_y [expr {$bottom + $bank_height}]
set second_x [expr {ceil(($first_x + $bank_width + $gap) / 0.054) * 0.054}]
place_macro -macro_name [lindex $elastic_buffer 0] -location [list $first_x $bottom] -orientation MY
place_macro -macro_name [lindex $elastic_buffer 1] -location [list $first_x $bank_y] -orientation MY
place_macro -macro_name [lindex $elastic_buffer 2] -location [list $second_x $bottom] -orientation MY
place_macro -macro_name [lindex $elastic_buffer 3] -location [list $second_x $bank_y] -orientation MY
