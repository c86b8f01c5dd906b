# Clock tree setup

set block [ord::get_db_block]

# Estimate clock wires on M5
# The platform's clock wire estimate is 51 ohm/um, close to M2. The tree is
# routed on M5 to M7, so the builder must see the 19 ohm/um of M5.
set_wire_rc -clock -layer M5

# Take the register file clock pins off the clock nets
# The tree builder gives macros a tree of their own and balances it apart
# from the flops, which clocks the register files well ahead of their
# neighbours and costs hold buffers at every pin. The pins are hung on the
# register tree after it is built.
set ::rtm_macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 741 "cts: [$inst getName]/$pin is not connected"
    }
    lappend ::rtm_macro_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $::rtm_macro_clock_pins] register file clock pins held off the tree"

# Build every tree from SLVT buffers
# BUFx12 leaves keep each leaf net short on M5, and BUFx24 at the roots drives
# the 200 um trunks across the die. Leaf clusters of up to 24 sinks within
# 40 um gave leaf stages of 37 to 83 ps and a core_clk spread of 288 to 353 ps
# (placement, clock wires on M5); clusters of 16 within 30 um gave 280 to
# 330 ps, for about 300 more hold buffers. An LVT tree of eight to ten stages
# still reached 375 ps at global route, so the buffers are SLVT, which takes
# each stage's 25 to 45 ps down by about a seventh.
set ::env(CTS_ARGS) [list \
  -buf_list {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -root_buf BUFx24_ASAP7_75t_SL \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 30 \
  -repair_clock_nets]
