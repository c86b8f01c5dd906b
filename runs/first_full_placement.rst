First global placement of the full RTL
======================================

This was the first run of the flow through global placement on the full RTL
at eight symbols per cycle, at four threads. Synthesis and the floorplan
passed their own checks, and the check after global placement reported::

   check_setup: clean
   macros: 10 register files placed legally
   supply: VDD grid connected
   supply: VSS grid connected

The floorplan check then failed on one chain::

   FAIL scan: chain 13 ends on the synchronizer first stage u_rx_reset.stage\[0\]$_DFF_P_
   FLOORPLAN FAIL (1)

odb keeps a backslash before each bracket of a flat name, so the stitching
hook's test for a reset synchronizer's first stage never matched it. Both
the stitching hook and the check now remove the escapes before they compare.
Stitching the same database again with the mended hook ends chain 13 on
``u_rx_capture.word[9]``. The full placement has not been run again since.

The placed timing at SS, with placement parasitics and before any repair
after placement, first showed a core_clk WNS of -101.5 ps::

   Startpoint: u_snapshot_sync.acknowledge$_SDFFE_PP0P_ (clocked by ring_clk)
   Endpoint: u_snapshot_sync.u_acknowledge_seen.first_stage$_DFF_P_ (clocked by core_clk)
   [WARNING STA-1010] No common period was found between clocks ring_clk and core_clk.

The snapshot unit returns an acknowledge to the core, which the constraints
had not bounded, so the timer compared the two clocks at an edge pair 910 us
into the run. That crossing now has its own bound, and every path between
two different clocks falls in the path-delay group. The figures after the
fix come from the same database timed with the mended constraints, and the
worst core_clk path then ends on ``u_gearbox_lock.read_word[1]``.

=======================================  ==================  ==================
Figure                                   Before              After
=======================================  ==================  ==================
Cells after synthesis                    92,210              92,210
Scan flops (core, rx, tx, ring)          7,984, 100, 170,    7,984, 100, 170,
                                         261                 261
Standard cell area after synthesis       13,036 um2          13,036 um2
Die                                      257.04 x 128.52 um  257.04 x 128.52 um
Utilization at global placement          47.9%               47.9%
core_clk WNS at SS (global placement)    -101.5 ps           -17.5 ps
core_clk TNS at SS (global placement)    -145.2 ps           -43.6 ps
Chains ending on a first stage           1                   0 (re-stitched)
=======================================  ==================  ==================

The early sign-off run on this database, with the mended constraints and a
trial configuration that adds the port drivers, loads and scan budgets,
passed lock, placement, constrained, exceptions and sdc (SIGNOFF PARTIAL).
Without those port entries the sdc check failed on every scan port, driver
and load.

The cell count is nearly twice the planned 50,000, so the die came out at
257 by 128.5 um instead of the planned 202 by 101 um. Run times were 11
minutes for synthesis, 4 minutes for the floorplan and 31 minutes for global
placement. Timing after resizing and detailed placement, and the shift mode
after placement, were not run. The slack above rests on the typical-only
register file views and is an estimate.
