Register file straps
====================

The ``ir`` check of the second routed pass failed on both rails::

   fail drop/VSS: 4.26% (29.8 mV) at u_elastic_buffer.g_bank[1].u_high.u_macro
   fail drop/VDD: 4.14%

Every register file's supply pins are M4 bars that run east to west, 0.77 um
apart for each net. The core's M5 straps, 5.4 um apart for each net, crossed
a 6 to 8 um wide register file only once or twice, so each register file's
6.6 to 7.9 mW reached the grid through a few via columns and then along M6
to the nearest M7 pin strap, up to 10.8 um away.

Trials
------

Each trial rebuilt the grid of the second pass's routed block with a changed
``flow/pdn.tcl`` (signal wires removed, ``pdngen -ripup``, the new grid) and
ran sign-off's own IR script for that block on it, with its instance powers,
layer resistances and M7 feed points unchanged. The unchanged grid gave
sign-off's 4.26% exactly. The figures rest on the typical-only register file
Liberty and are estimates.

=====  ===========================================================  ========  ========
Trial  Grid change                                                  VSS       VDD
=====  ===========================================================  ========  ========
-      none                                                         4.26%     4.14%
A      register file M5 straps 0.12 um every 1.08 um, M5 to M6       1.86%     1.68%
C      as A, every 0.72 um                                          1.74%     -
B      as A, 0.216 um wide                                          1.62%     -
F      B, and M7 straps every 5.4 um                                1.47%     -
E      B, and M6 straps every 2.7 um                                1.07%     0.98%
=====  ===========================================================  ========  ========

Trial E is in the flow. Its worst point is now a standard cell near the
core's centre (7.5 mV); the register files drop less. The denser M6 takes
about a third of the M6 tracks, where the second pass routed 35,548 um of
signal wire, the least of any layer but M7. The routed figures are recorded
with the third pass.
