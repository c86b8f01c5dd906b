Spare cells and revision register
=================================

Release 1.2 makes the base ready for a metal-only change. The RTL gains the
read-only ``revision`` register (ring address 0x05, 0x00000100), whose 16
bits each come from a tie cell instantiated in ``rtm_ring_node``, and the
flow places 71 spare-cell clusters before global placement and fixes a tie
cell of the other polarity beside each revision bit after it
(*Oshogbo-RTM design specification*, section ECO readiness). Two builds were
run on commit 94e67a8's RTL at eight threads: a development build with the
first spare mix, taken on through the ECO and swap stages, and a second
build with the final mix and the skew fix, taken to global route.

Synthesis kept all 16 revision tie cells, each driving a gate of the read
multiplexer, and the floorplan's tie repair left them in place once they
were marked dont_touch. The outline came out as frozen (241.92 x 120.96 um
core, 47.9% from the netlist).

First spare mix
---------------

The first mix had two AO21, OA21 and NOR2 cells a cluster and ring_clk flops
only in the clusters under the middle third of the north edge. It gave 70
clusters, 1,494 cells and 198.6 um2, 1.71% of the logic. The floorplan and
scan check failed it on one rule:

::

    lock_lost: snapshot ring side ... nearest free ring_clk flop in spare_55 at 31.5 um

Placement puts ``u_snapshot_sync.ring_status`` at (179.0, 75.9) um and the
ring node's read multiplexer at (176.7, 117.6) um, east of the ring pins'
third. The ring_clk flops now go in the 18 clusters of the north half from
the ring pins' third eastward, and the mix lost one AO21, OA21 and NOR2 to
come nearer the planned 1.5%. A grid point on a register file now moves up
to 16 um instead of 10, so only the point in the keep-out is dropped.

That left 384 cells more than 15 um from a cluster centre (19.7 um at
most), between and under the elastic buffer register files on the south
edge. Every cluster had been laid out as wide as one with extra flops
(7.7 um), and the 7.8 um row segments between those register files, with
their tap cells, could not take one. Each cluster is now only as wide as its
own cells (5.0 um without extra flops), and the grid point there holds its
cluster between the register files.

A first trial of the structure check on the release 1.1 block with spare
clusters added could not read the netlist, because each row's tie cell and
its net had the same name. The net is now ``spare_NN_a_tie_net``. With that
change the sign-off structure check passed 6 of 6 items with no
``[[allow]]`` entry.

Codeword buffer group late
--------------------------

With the spare flops on the core_clk tree, the schedule left the codeword
buffer group late:

::

    skew: codeword_buffer, 8 sinks on core_clk planned -50 ps, placed +11.7 ps from the mean of 271.8 ps
    skew: codeword_buffer at global route, planned -50 ps, +3.2 ps before and +3.2 ps after correction

The group had been raised to the register tree's root and then delayed by
one BUFx4 on each net. Both bank 0 register files hung on one net, so one
BUFx4 drove four clock pins, and its output arrived at 305.9 ps against
248 ps for the buffers of bank 1. The delay step now puts one buffer in
front of each register file, as the release 1.1 tree happened to have.

The buffer was RVT, and the one delay step that follows the raise still
overshot: with one buffer for each register file the final mix's group
stood at -18.0 ps after the tree and -24.6 ps at global route, and routing
has added about 10 ps there before. The SLVT cell of the same footprint
puts it at -33.0 and -39.7 ps.

Results
-------

======================================  =================  =================  =================
Figure                                  Release 1.1 (RC3)  First mix          Final mix
======================================  =================  =================  =================
Spare clusters, cells                   none               70, 1,494          71, 1,322
Spare area, share of logic              none               198.6 um2, 1.71%   188.9 um2, 1.62%
Spare flops (core, rx, tx, ring)        none               140, 4, 4, 16      142, 4, 4, 36
Farthest cell from a cluster centre     none               20.8 um            14.7 um
lock_lost flops, farthest               none               31.5 um (fail)     11.0 um
Revision partners, farthest from tie    none               0.15 um            0.25 um
codeword_buffer after the tree          -21.7 ps           +11.7 ps           -33.0 ps
codeword_buffer at global route         -35.8 ps           +3.2 ps            -39.7 ps
elastic_buffer at global route          -52.2 ps           -49.2 ps           -56.9 ps
fifo_core_side at global route          +7.2 ps            -2.9 ps            -1.4 ps
Setup and hold after the tree's repair  +40.2, +9.5 ps     +40.2, +9.0 ps     +41.4, +7.5 ps
Global route: overflow, setup slack     0, +37.7 ps        0, +40.0 ps        0, +40.2 ps
Hold buffers added at global route      12                 315                272
Detailed route: violations, time        0, 95 min          0, 92 min          not run
Wire at global route                    711,960 um         716,970 um         692,937 um
Wire after detailed route               564,966 um         567,339 um         not run
Setup slack of the routed block (flow)  +4.7 ps            +9.8 ps            not run
ECO block: setup, hold (flow, SS)       -27.1, +20.3 ps    -18.9, +11.5 ps    not run
ECO block: hold at FF, slew misses      +6.8 ps, 0         +8.7 ps, 1         not run
Swap stage: setup, hold, slew (flow)    +13.3, +6.8 ps, 0  +11.7, +8.7 ps, 0  not run
======================================  =================  =================  =================

``scripts/clock_report`` on the tree stage's database, with parasitics
estimated from the placement, reads the final mix as close to release 1.1
at the same stage. These figures are not the routed ones: release 1.1's
tree read 368.6 ps here and 313.7 ps routed.

==================================  ==================  ==========
Figure at the tree stage            Release 1.1 (RC3)   Final mix
==================================  ==================  ==========
core_clk insertion                  368.6 ps            357.7 ps
core_clk skew, unscheduled flops    78.6 ps             88.4 ps
ring_clk skew, unscheduled flops    10.5 ps             31.4 ps
codeword_buffer                     -47.6 ps            -55.0 ps
elastic_buffer                      -41.2 ps            -51.6 ps
fifo_core_side                      +50.4 ps            +34.6 ps
Hold buffers, share of cell area    1.02%               0.94%
==================================  ==================  ==========

The core_clk skew reads 10 ps more than release 1.1's at this stage, where
release 1.1 went from 78.6 ps to 59.3 ps once routed. Its latest flops are
the TX gearbox's in the north-east corner, farthest from the core_clk pin,
and the spare flops of the clusters there come 2.7 ps after them. The ring_clk
skew grows because the 36 spare ring_clk flops spread the tree over the
north-east quarter. Whether the routed skew stays under 80 ps is for the
release-candidate run to show.

The final mix's spare figures are the floorplan and scan check's on its
global placement (``FLOORPLAN PASS``), and its clock figures come from the
same build with the skew schedule of commit cf60c8a. The logic's utilization is 47.7% without the spare cells and
48.3% with them.

.. image:: spare_cells.png

Floorplan and scan check
------------------------

On the final mix's global placement the check passes
(``FLOORPLAN PASS``). It traces every revision bit from its tie cell to
``ring_out_data``, for example bit 8:

::

    revision: bit 8 high: u_ring_node.g_revision[8].g_high.u_tie (TIEHIx1_ASAP7_75t_L) > u_ring_node.revision[8]
      > _117900_ (AO32x1_ASAP7_75t_R) > ... > _117903_ (OA21x2_ASAP7_75t_R) > _001205_
      > u_ring_node.ring_out_data[8]$_SDFFE_PP0P_ D
    revision: bit 8 partner spare_revision_8 (TIELOx1_ASAP7_75t_L) 0.16 um from the tie cell

Each of the three fault cases written for the new rules, applied to that
database, fails it:

===========================  ===============================================================
Fault case                   Failure line
===========================  ===============================================================
``spare_chain_fault.tcl``    spares: flop spare_01_b_flop_core_clk_0 is on scan chain 9
``spare_enable_fault.tcl``   spares: flop spare_40_b_flop_ring_clk_2 has SE on scan_en, not
                             on a tie cell
``revision_tie_fault.tcl``   revision: bit 3 has no tie cell
                             u_ring_node.g_revision[3].g_low.u_tie, so its constant was folded
===========================  ===============================================================

Sign-off checks on a block with spares
--------------------------------------

The sign-off command's structure and equiv checks were run on the first
mix's globally routed database, standing in as the final block
(``--only structure,rtl,equiv``). All three passed with no ``[[allow]]`` entry,
so the tied spare gates, the unread spare flops and the unconnected revision
partners need none:

::

    PASS  structure    6 of 6 items passed, 322 s
    PASS  equiv        6 of 6 items passed, 359 s
    PASS  rtl          7 of 7 items passed, 1544 s

The rtl check left 1,014 of 25,947 compare points to 20,000 random cycles,
as for release 1.1 (1,017), so the spare flops, which match no RTL
register, do not stop it. The crossings check passed 9 of 9 items on the
same database. The sdc, constrained and exceptions checks need a routed
block and stopped on the unrouted one ("extraction found no routed net").

The first mix's routed block before its ECO (``6_final`` of the base
variant) was also taken through part of a sign-off run (``--only
logic,timing,layout,decks,gatesim``), which was stopped after 32 minutes to
leave memory for the ECO stage's route beside it:

::

    PASS  lvs          7 of 7 items passed, 1416 s
    FAIL  electrical   7 of 13 items passed, 1912 s
            fail slew/func/SS: 91 pins over; worst place9097/A 0.3568 ns (at most 0.32), ...
    PASS  parasitics   3 of 3 items passed, 1918 s
    PASS  slack        36 of 36 items passed, 1923 s
    PASS  corners      11 of 11 items passed, 1926 s

The slew misses before the ECO are what its load split and repair work on.
Its split found 18 nets over 85% of the limit, against 20 in release 1.1's
third release candidate, and its repair 33 slew misses, against 2. No
sign-off run was made on release 1.1's blocks before their ECO, so the 91
pins have no figure to be compared with. The routing, drc, gatesim,
clocks, sdc, constrained, exceptions, power and ir checks had not ended
when the run was stopped.

The ECO stage on the first mix's block split 18 nets, repaired, swapped 12
cells to SLVT and routed the block again with no violation. Its own report
after the route reads -18.9 ps of setup at SS (release 1.1: -27.1 ps, which
the swap stage brought to +13.3 ps) and one slew miss, at the skew delay
buffer that drove two register files (343.6 ps against 320 ps), which the
final skew schedule no longer builds. The swap stage swapped that buffer
and 62 cells on paths within 5 ps of failing to SLVT, and ended with no pin
over its slew limit, +11.7 ps of setup and +8.7 ps of hold in the flow's
own report. No sign-off run was made on that block.

Hand-off views on the release 1.1 block
---------------------------------------

``scripts/handoff`` with the ``pg_pin`` groups was run three times on the
third release candidate's final block, outside its build folder. The LEF,
the three Liberty files and the two SDC files were byte-equal in all three
builds, and differed from release 1.1's views only in their header, the
``pg_pin`` groups, the ``voltage_map`` and the related supply pins.
``scripts/handoff_check`` passed with all 12 figures equal to sign-off
(+13.26 ps setup and +6.79 ps hold at the binding corners). The sign-off
command's rebuilt check, with the views copied into ``views/`` of a scratch
clone, passed 6 of 6 items, and failed on a copy with one clock-tree delay of
the ``func`` SS Liberty raised by 5%.

Not run here
------------

No block with the final mix has been routed or signed off in this record.
The release-candidate run of release 1.2 does that.
