Metal-only ECO trial
====================

Release 1.2's ECO stage routes every net again, which a metal-only change
must not do (*Oshogbo-RTM design review*, R16). This run record is the first
trial of the stage written for such a change, ``flow/orfs.sh metal_eco``
(``flow/metal_eco.tcl``), on the final block of the fourth release
candidate (commit f5b8175), whose DEF is byte-equal to that of release
1.2's release run. It changes nothing that is released.

The stage reads the final block, applies a change written as a Tcl file of
``rtm_eco_disconnect`` and ``rtm_eco_connect`` calls, stops if the change
adds or removes a cell or moves no connection, destroys the wires of the
nets whose pins changed and of no other net, updates their global route
incrementally, routes them in detail, and writes the block for the final
report and the GDS merge without touching cells or fill.

The trial's change is ``tests/cases/metal_revision_1.tcl``: bit 0 of the
revision register leaves its TIELO cell for the TIEHI cell fixed beside it,
so that the register would read 0x00000101 (metal revision 1). The stage
printed::

   metal_eco: disconnect u_ring_node.g_revision\[0\].g_low.u_tie/L from u_ring_node.revision\[0\]
   metal_eco: connect spare_revision_0/H to u_ring_node.revision\[0\]
   metal_eco: route u_ring_node.revision\[0\] again, pins _118085_/B2, spare_revision_0/H
   metal_eco: 1 nets to route again of 82678

The stage stops before routing on a change that is not metal-only. Two
bad inputs were run on the same block:
``tests/cases/metal_eco_adds_cell.tcl`` stopped it with ``[ERROR FLW-0766]
metal_eco: the edits changed the cell count from 199403 to 199404`` and
``tests/cases/metal_eco_no_change.tcl`` with ``[ERROR FLW-0767] metal_eco:
the edits changed no net``, each with status 2.

Runs
----

Each run used six threads on CPUs 8 to 13 while the release run of release
1.2 used CPUs 0 to 7, so each had to leave that run's memory free.

======  ===========================================  ====================================================
Start   Router passes                                End
======  ===========================================  ====================================================
1       first pass to 20%                            stopped: 23 GB and rising beside the release run
2       first pass whole, second pass to 90%         stopped before the release run's detailed route
3       pin access                                   stopped by its memory guard when the sign-off run
                                                     began
4       first and second passes                      ended: 69 min in all, final report and GDS written
======  ===========================================  ====================================================

What the router did (starts 2 and 4 agree):

- Pin access took 10 minutes for all 601 unique cell patterns, as in a
  whole route.
- The first pass went over every routing window of the die, not only the
  one net's: 20 min 34 s at six threads in start 4 (25 min 52 s in start
  2), with a peak of 29.3 GB, the memory of a whole route. Start 4 set
  ``RTM_METAL_ECO_END_ITER=1``, which still ran a second whole pass
  (24 min 6 s, peak 29.7 GB).
- After the first pass the wire by layer was the block's to the micron
  (548,274 um in all) and the vias 854,356, two fewer than the block's
  854,358: no other net's wire was moved, and the changed net was routed.
- The router then counted 111 metal spacing violations, 35 on M1 and 76 on
  M2, none of which the release run's routing check found on the block.
  The second pass, another whole pass over the die, kept all 111.

The router's report after the second pass
(``metal_eco_route_drc.rpt``) places every one of the 111 markers on a
clock net: 95 between a clock net and VDD or VSS, the other 16 between a
clock net and a signal net, another clock net or a clock gate cell. None
is on the changed net. Clock nets carry the tree's non-default rule of
double spacing, and the sign-off command's routing check holds them to the
LEF's spacing, as its note says. That the markers are the rule's doubled
spacing read again on wires that the first route had left, and the block's
DEF shows why. Of the 82,676 nets of the changed block's DEF, 42 differ
from the released block's: the changed net, whose geometry is new, and 41
clock nets whose segments, vias and patches are the same to the database
unit and differ only in their ``TAPER`` flags, dropped or moved onto the
patches. A tapered segment is held to the default spacing; without the flag
the router holds it to the rule's 36 nm on M1 and M2, and the markers lie on
such segments (the first, ``clknet_0_rx_clk`` against VSS at (17.406,
105.849) um on M1, is at a segment at (17.433, 105.885) um that lost its
flag). The released block's geometry is therefore unchanged but for the one
net; the router's own count of the released block was not taken (a
whole-die count needs 32 GB and was stopped beside the release run).

The final report of the changed block read a worst setup slack of
+17.85 ps at SS, the released block's, with no negative slack, and the GDS
was merged.

The sign-off command's frozen check, with
``signoff/oshogbo_rtm_metal_eco.toml`` and the released block's database as
its start (``signoff run signoff/oshogbo_rtm_metal_eco.toml --only frozen
-D results=... -D start=...``, in a folder of its own)::

   PASS  frozen       6 of 6 items passed, 290 s
           pass ports: 0 changes
           pass base_layers: 0 changes
           pass clock_tree: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
   figures: cells_added=1 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=30

So the base layers, the clock tree and the pins are kept. The figures count
one cell in and one out, which fits the two tie cells trading their roles,
and 30 nets rerouted, which the check counts on its own terms; the DEF
comparison above puts one net's geometry as changed. The other sign-off
checks were not run on the changed block: its RTL says metal revision 0,
so the rtl and bench checks would rightly differ, and this trial is not a
release.

What is left
------------

The stage changes only the changed nets' geometry, which R16 asks, and
the frozen check keeps the base layers. It is not ready for a release: the
router spends two whole passes over the die and the memory of a whole route
(69 minutes for the stage, 29.7 GB) on one net, and it drops the clock
nets' ``TAPER`` flags, so that its own count reads 111 spacing violations
that are not in the geometry. R16 stays open. Next, for the first
metal-only change: keep the clock nets' taper flags through the router
(save and restore the untouched nets' wires around it, or route with the
non-default rule taken off those nets and put back after), stop after the
first pass once the changed nets are routed, and judge the changed block
with the whole sign-off run, routing and frozen included.

The stage has since been changed to hold every untouched net as fixed
wiring around the router; its run is in run record Metal-only ECO with held
nets.
