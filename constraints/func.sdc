# Oshogbo-RTM functional mode

# Clocks
create_clock -name core_clk -period 941.1 [get_ports core_clk]
create_clock -name rx_clk -period 1107.1 [get_ports rx_clk]
create_clock -name tx_clk -period 1107.1 [get_ports tx_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Hold scan off in functional mode. The flow's own SDC sets rtm_scan_en_free so
# that shift paths through the scan multiplexers also get hold repair.
if {![info exists rtm_scan_en_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Ring ports get half the ring period
set ring_port_delay 5000

source [file join [file dirname [info script]] common.sdc]
