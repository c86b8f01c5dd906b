# Oshogbo-RTM scan shift mode

# Clocks
create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name rx_clk -period 5000 [get_ports rx_clk]
create_clock -name tx_clk -period 5000 [get_ports tx_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

# Hold scan on for the whole mode
set_case_analysis 1 [get_ports scan_en]

# Ring ports keep half the ring period, as in functional mode
set ring_port_delay 2500

source [file join [file dirname [info script]] common.sdc]
