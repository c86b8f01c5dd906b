Placement at six symbols a cycle
================================

This is the first placement of the complete RTL at the project's six symbols
a cycle, at four threads, through global placement, resizing and detailed
placement (``flow/orfs.sh synth floorplan global_place place``). It took 11
minutes for synthesis, 4 for the floorplan, 36 for global placement and 10
for resizing and detailed placement. The layout picture is
``placement_p6.png``: the register files in brown, the keep-out hatched in
the south-west corner and the M7 supply straps in green.

The floorplan check passed on the placed database::

   outline: 244.08 x 122.04 um
   keep-out: 30.51 um square, 0 objects inside
   utilization: 47.7% (cells 11537 um2, macros 2000 um2)
   scan: 8172 of 8172 flops chained
   FLOORPLAN PASS

The flow's report after detailed placement at the slow corner gives::

   tns max -5790.50
   wns max -67.02

All 181 failing core_clk endpoints fall into two groups. 175 end in the
gearbox's word ring and start at the RX FIFO's read side, for example
``u_rx_fifo.u_write_reset_seen.q`` through the FIFO's combinational
``read_available``, the gearbox's read enable and the ring's load enables
(fanouts of 33 and 25) to ``u_gearbox_lock.ring[0][36]`` at -59.7 ps. The
other five start at ``u_gearbox_lock.epoch``, whose output has a 287 ps slew
over four far loads, and run through the stored-bit count adder to
``u_gearbox_lock.reserved_bits[8]`` at -67.0 ps. Both are RTL structure, not
placement: the FIFO's availability and the gearbox's decision to read are
combinational in the same cycle, and the adder takes an operand that the
epoch comparison decides late.

=====================================  ==============
Figure                                 After placement
=====================================  ==============
Cells after synthesis                  79,817
Standard-cell area after placement     11,537 um2
Utilization                            47.7%
core_clk WNS at SS                     -67.0 ps
core_clk TNS at SS                     -5,790 ps
Failing core_clk endpoints             181
=====================================  ==============

The fix is in the RTL of the FIFO's read side and the gearbox, and the flow
is run again with it. The clock tree and routing go on from this database
meanwhile, so that every later check has a first figure. Timing here uses
ideal clocks and the typical-only register file views, so it is an estimate.
