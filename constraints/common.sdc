# Oshogbo-RTM constraints shared by both modes

# Clock uncertainty
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 33 [get_clocks {rx_clk tx_clk ring_clk}]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Register files have only a typical view, so they take 10% instead of 5%.
# A cell delay derate leaves their setup and hold checks at the library's
# value, so the checks get a derate of their own.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_*]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports tx_data*]
set_load 8 [get_ports ring_out_*]
set_load 4 [get_ports scan_out*]

source /opt/signoff/sdc.tcl

# Host-side SerDes
set rx_reference [at_mean_arrival rx_clk]
set_input_delay {*}$rx_reference -max 388 [get_ports rx_data*]
set_input_delay {*}$rx_reference -min 60 [get_ports rx_data*]

# Line-side SerDes
set tx_reference [at_mean_arrival tx_clk]
set_output_delay {*}$tx_reference -max 388 [get_ports tx_data*]
set_output_delay {*}$tx_reference -min 0 [get_ports tx_data*]

# Register ring
set ring_reference [at_mean_arrival ring_clk]
set_input_delay {*}$ring_reference -max $ring_port_delay [get_ports ring_in_*]
set_input_delay {*}$ring_reference -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_reference -max $ring_port_delay [get_ports ring_out_*]
set_output_delay {*}$ring_reference -min 0 [get_ports ring_out_*]

# Scan chains
# Chains 0 to 12 shift on core_clk, 13 on rx_clk, 14 on tx_clk and 15 on
# ring_clk. Each scan port gets 40% of its chain's clock period outside.
foreach {first last clock} {0 12 core_clk 13 13 rx_clk 14 14 tx_clk 15 15 ring_clk} {
  set scan_inputs {}
  set scan_outputs {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend scan_outputs [get_ports "scan_out\[$chain\]"]
  }
  set scan_budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
  set scan_reference [at_mean_arrival $clock]
  set_input_delay {*}$scan_reference -max $scan_budget $scan_inputs
  set_input_delay {*}$scan_reference -min 0 $scan_inputs
  set_output_delay {*}$scan_reference -max $scan_budget $scan_outputs
  set_output_delay {*}$scan_reference -min 0 $scan_outputs
}

# Capture pins of one clock under an instance prefix
proc rtm_capture_pins {clock prefix} {
  set found {}
  foreach pin [all_registers -clock $clock -data_pins] {
    if {[string match "${prefix}*/D" [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  if {![llength $found]} {
    error "rtm_capture_pins: no $clock register under $prefix"
  }
  return $found
}

# Raw resets
# Each reset port comes from the chip reset tree with no clock. The zero input
# delay only lets the timer start its paths, and a bound to the first stage
# of the port's own synchronizer replaces the clocked check.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock rx_clk [get_ports rx_rst_n]
set_input_delay 0 -clock tx_clk [get_ports tx_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
# Raw core reset into its synchronizer
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins u_core_reset.stage*0*/D] 1000
set_false_path -hold -from [get_ports core_rst_n] -to [get_pins u_core_reset.stage*0*/D]
# Raw RX reset into its synchronizer
set_max_delay -ignore_clock_latency -from [get_ports rx_rst_n] -to [get_pins u_rx_reset.stage*0*/D] 1000
set_false_path -hold -from [get_ports rx_rst_n] -to [get_pins u_rx_reset.stage*0*/D]
# Raw TX reset into its synchronizer
set_max_delay -ignore_clock_latency -from [get_ports tx_rst_n] -to [get_pins u_tx_reset.stage*0*/D] 1000
set_false_path -hold -from [get_ports tx_rst_n] -to [get_pins u_tx_reset.stage*0*/D]
# Raw ring reset into its synchronizer
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_pins u_ring_reset.stage*0*/D] 1000
set_false_path -hold -from [get_ports ring_rst_n] -to [get_pins u_ring_reset.stage*0*/D]

# Crossings
# Every crossing below ends on a two-flop synchronizer or on a register that a
# synchronized handshake enables, so it is bounded to one core period instead
# of being timed between unrelated clocks. The bound keeps the Gray pointer
# bits within one period of each other. The register files have no arc from
# the write clock to the read data, so words read through a FIFO macro are
# timed in the read clock alone and need no exception.

# RX FIFO write pointer and RX reset state into core_clk
set_max_delay -ignore_clock_latency -from [get_clocks rx_clk] -to [rtm_capture_pins core_clk u_rx_fifo.] 941.1
set_false_path -hold -from [get_clocks rx_clk] -to [rtm_capture_pins core_clk u_rx_fifo.]
# RX FIFO read pointer and core reset state into rx_clk
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [rtm_capture_pins rx_clk u_rx_fifo.] 941.1
set_false_path -hold -from [get_clocks core_clk] -to [rtm_capture_pins rx_clk u_rx_fifo.]
# TX FIFO write pointer and core reset state into tx_clk
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [rtm_capture_pins tx_clk u_tx_fifo.] 941.1
set_false_path -hold -from [get_clocks core_clk] -to [rtm_capture_pins tx_clk u_tx_fifo.]
# TX FIFO read pointer and TX reset state into core_clk
set_max_delay -ignore_clock_latency -from [get_clocks tx_clk] -to [rtm_capture_pins core_clk u_tx_fifo.] 941.1
set_false_path -hold -from [get_clocks tx_clk] -to [rtm_capture_pins core_clk u_tx_fifo.]
# RX reset state seen by the core
# Synthesis merges equal synchronizers of one reset, so these start from the
# reset synchronizer's last stage rather than naming the receiving instance.
set_max_delay -ignore_clock_latency -from [get_cells u_rx_reset.stage*1*] -to [rtm_capture_pins core_clk ""] 941.1
set_false_path -hold -from [get_cells u_rx_reset.stage*1*] -to [rtm_capture_pins core_clk ""]
# TX reset state seen by the core, bounded as above
set_max_delay -ignore_clock_latency -from [get_cells u_tx_reset.stage*1*] -to [rtm_capture_pins core_clk ""] 941.1
set_false_path -hold -from [get_cells u_tx_reset.stage*1*] -to [rtm_capture_pins core_clk ""]
# Configuration set, its request and the ring reset state into core_clk
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [rtm_capture_pins core_clk u_config_sync.] 941.1
set_false_path -hold -from [get_clocks ring_clk] -to [rtm_capture_pins core_clk u_config_sync.]
# Configuration acknowledge and the core reset state into ring_clk
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [rtm_capture_pins ring_clk u_config_sync.] 941.1
set_false_path -hold -from [get_clocks core_clk] -to [rtm_capture_pins ring_clk u_config_sync.]
# Counter snapshot and its toggle into ring_clk, bounded as above
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [rtm_capture_pins ring_clk u_snapshot_sync.] 941.1
set_false_path -hold -from [get_clocks core_clk] -to [rtm_capture_pins ring_clk u_snapshot_sync.]
# Snapshot acknowledge back into core_clk, bounded as above
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [rtm_capture_pins core_clk u_snapshot_sync.] 941.1
set_false_path -hold -from [get_clocks ring_clk] -to [rtm_capture_pins core_clk u_snapshot_sync.]
