Third routed pass
=================

The third pass ran the whole flow from synthesis with four changes from the
second: register arrays mapped to flops before ``synth``
(``register_names.rst``), register file M5 straps and M6 straps every 2.7 um
(``macro_straps.rst``), setup repaired to 40 ps after the tree and at global
route, and the ECO fixes of ``eco_route_patches.rst``. A last stage then
swapped the driver of the two pins that the ECO left over their slew limit
to SLVT. The picture (``third_routed_pass.png``) shows the final block.

Stages
------

==============  ========  ==============================================
Stage           Time      Result
==============  ========  ==============================================
Synthesis       400 s     80,155 cells, 13,445.3 um2 (four CPUs)
Global place    785 s     (four CPUs)
Clock trees     624 s     setup -28.2 to +40.6 ps, hold -60.9 to +8.6 ps
Global route    1,399 s   overflow 0, setup +40.2 ps after repair
Detailed route  2,919 s   0 violations, 556,361 um
Finish and GDS  417 s     flow report setup WNS +1.45 ps
ECO             3,534 s   setup +1.5 to +8.3 ps, hold (FF) -26.7 to
                          +9.1 ps, 31 cells to SLVT, 117 hold buffers,
                          0 router violations
Slew swap       402 s     one BUFx2 to SLVT, 0 slew misses left
==============  ========  ==============================================

All stages ran at eight threads, pinned to the CPUs named.

Sign-off
--------

The whole run with ``--record`` passed routing, drc (0 markers judged),
lvs, ir, rtl, slack, power, clocks and the rest, and failed where nothing
else did::

   fail unlisted/func: 2 crossings with no [[crossing]] entry: u_rx_fifo.write_pointer[6] (rx_clk)
     to u_rx_fifo.u_write_gray_seen.first_stage[6] (core_clk), u_tx_fifo.write_pointer[6] (core_clk)
     to u_tx_fifo.u_write_gray_seen.first_stage[6] (tx_clk)
   fail slew/func/SS: 2 pins over; worst _106736_/A 0.3373 ns (at most 0.32), _108947_/A 0.3371 ns (at most 0.32)
   note: not a full proof: 240 of 25947 compare points rest on 20000 random cycles

The top bit of a Gray pointer equals the top bit of its binary pointer, and
synthesis now keeps the binary flop for both, so bit 6 of the Gray write
pointer leaves from ``write_pointer[6]``. Its synchronizer is the same, and
the two flops are listed as a crossing of their own with that reason
(``crossings`` then passed alone). The two slew misses are the loads of one
BUFx2 (``place8066``), which the ECO had read at 0.316 ns before it routed
again. Swapped to SLVT it drives them at 0.309 ns, and the new ``swap``
stage makes that swap on the routed block without new wires.

===============================  ==============  ==============  ==============
Figure (sign-off)                Second pass     Third pass      Third pass,
                                 ECO block       ECO block       swap block
===============================  ==============  ==============  ==============
Setup slack, SS                  -14.4 ps        +8.3 ps         +8.3 ps
Hold slack, FF                   +5.6 ps         +9.1 ps         +9.1 ps
Routing rule breaks              31,282          0               0
DRC markers judged               25,702          0               0
Static IR drop, worst rail       4.26%           1.08%           1.08%
RTL registers and macro inputs   fail            pass            pass
Power (typical, workload)        105.2 mW        105.2 mW        105.2 mW
Slew misses                      0               2               0
Checks failed                    routing, drc,   crossings,      none but the
                                 lvs, rtl, ir,   electrical      stale pending
                                 slack                           row
===============================  ==============  ==============  ==============

The run with ``--record`` on the swap block passed 27 checks and failed
only ``electrical``, on the pending row that the swap had made stale. With
the row removed, the whole run passed::

   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS oshogbo_rtm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The drc check ran on 65 of the die's 325 windows, as every run does, and the
rtl check left 240 of 25,947 compare points to 20,000 random cycles.
Slack, IR drop and power rest on the typical-only register file views and
are estimates.

Own scripts
-----------

``scripts/check_targets`` on the swap block (the ECO block reads the same)::

   PASS check_floorplan: outline, keep-out, utilization, pins and layers
   PASS scan_shift: 16 chains shift 8166 flops, longest 588
   PASS reset_xcheck: no unknown sample in 500 ns after reset
   FAIL clock_report: 4 items over, insertion core_clk 370.4 rx_clk 93.7 tx_clk 95.9 ps,
     skew core_clk 98.5 rx_clk 11.8 tx_clk 14.1 ring_clk 9.3 ps, group codeword_buffer -54.8 ps,
     group elastic_buffer -96.2 ps, group fifo_core_side -46.7 ps, hold 2.25%, SLVT 0.82%

The routed block before the ECO reads the same (368.8 ps, 96.4 ps, -96.0
and -46.2 ps), so the clock tree came out of the route that way and the ECO
did not change it. The tree's input was the same as in the second pass (the
same gates and sinks within ten), which met every clock item at 313.5 ps
and 62.4 ps. The latest sink, ``u_decoder.u_chien_forney.norm[2][4]``, is
reached through a leaf buffer that takes 90 ps to drive 15.8 fF and a level
above it that drives 54 fF, against 25 to 40 ps a level elsewhere, which
points at long clock wires on that branch. This pass also put M5 straps
over every register file and doubled the M6 straps, and the clock nets
route on M5 to M7 only, so the likeliest cause is clock wires that detour
round the denser straps. That is not yet shown: the next step is to read the
branch's routed layers and length against the second pass, and to rebuild
the tree with the grid in place. The four clock items stay open with these
figures, and the schedule groups' offsets follow from the later mean.
