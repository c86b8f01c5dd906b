Metal-only ECO with held nets
=============================

The metal-only ECO stage's first trial (run record Metal-only ECO trial)
changed only the one net's geometry, but let the router read every net: it
took two whole passes over the die, 69 minutes and 29.7 GB for one net, and
wrote the clock nets back without their ``TAPER`` flags. This run record is
the stage as it now stands (``flow/orfs.sh metal_eco``,
``flow/metal_eco.tcl`` and ``flow/metal_eco_check.tcl``), run on the final
block of release 1.2's release run (commit a263882) with the same change,
``tests/cases/metal_revision_1.tcl``: bit 0 of the revision register leaves
its TIELO cell for the TIEHI cell fixed beside it, so that ring address
0x05 would read 0x00000101. It changes nothing that is released.

What the stage does now
-----------------------

After the edits and the incremental global route of the changed nets, the
stage holds every other routed net as fixed special wiring: each held net
gets a special wire with every segment, patch and via of its own wire, its
wire is detached from it (not copied) and its guides are set aside. The
router then reads 82,495 special nets and 183 signal nets, of which only
the changed net has guides, and takes the access points that the block's
own route stored (``-no_pin_access``; a pin access pass with the nets held
stopped the router with signal 11 as it wrote the access points back).
After the router, each held net loses its special wire and gets its own
wire and guides back; the stage stops if one does not. It then writes the
block and runs the router's rule check in a window of 2 um around each
routed net, in an OpenROAD session of its own on the written block, with
every net a signal net again; any marker stops the stage and removes the
written block.

The check runs in a session of its own because, run in the router's
session, ``drt::check_drc`` read the router's own copy of the design and
found 0 markers around a short that had been planted on the routed net.

Run
---

Eight threads on CPUs 0 to 7, with nothing else running. The stage
printed::

   metal_eco: disconnect u_ring_node.g_revision\[0\].g_low.u_tie/L from u_ring_node.revision\[0\]
   metal_eco: connect spare_revision_0/H to u_ring_node.revision\[0\]
   metal_eco: route u_ring_node.revision\[0\] again, pins _118085_/B2, spare_revision_0/H
   metal_eco: 1 nets to route again of 82678
   metal_eco: held 82493 nets as 1505973 special shapes, 810319 guides kept
   metal_eco: released 82493 held nets with their wires and guides
   metal_eco_check: u_ring_node.revision\[0\] in (179.669 87.977) to (184.075 92.077) um, 0 markers, metal_eco_1.rpt
   metal_eco_check: 1 routed nets, no marker

The router read 3 guides, left 3 end-of-line violations on M2 after its
first pass and none after its second, each pass over the one net's
windows (9 s and 22 s). The change, from reading the block to the checked
block, took about 3 minutes at a peak of 7.0 GB; with the final report
(518 s) and the GDS merge (19 s) the stage took 730 s. The first trial
took 69 minutes at 29.7 GB.

The final report read a worst setup slack of +17.85 ps at SS and no
negative slack, as on the released block.

What changed in the block
-------------------------

The changed block's DEF against the released block's, both written by the
flow's final report:

- NETS: 82,676 nets in each, one differs, ``u_ring_node.revision\[0\]``.
  Every other net, the 41 clock nets with tapered segments among them, is
  the same to the character; each DEF has 562 ``TAPER`` flags.
- SPECIALNETS, COMPONENTS, PINS and VIAS: the same.
- Every other line but the header's date: the same.

The changed net's new wiring::

   - u_ring_node.revision\[0\] ( spare_revision_0 H ) ( _118085_ B2 ) + USE SIGNAL
     + ROUTED M2 ( 181683 90063 ) ( 181701 * )
     NEW M3 ( 181701 89991 ) ( * 90063 )
     NEW M2 ( 181701 89991 ) ( 182061 * )
     NEW M1 ( 181683 90063 ) VIA12
     NEW M2 ( 181701 90063 ) VIA23
     NEW M2 ( 181701 89991 ) VIA23
     NEW M1 ( 182061 89991 ) VIA12 ;

The picture (``metal_eco_held_nets.png``, made by
``scripts/eco_window_picture.py`` from the two GDS files) shows M1 to M4
and their vias in a window of 2 x 2 um at (180.9, 89.0) um, the released
block on the left and the changed one on the right, with what the change
removed (0.0025 um2, the old wire at the TIELO cell) and added
(0.0057 um2) drawn solid black. The script stops on a window in which
either GDS has no routing shape (a window at (300, 300) um, outside the
die, gave status 1).

A bad input
-----------

``tests/cases/metal_eco_short_after_route.tcl``, sourced after the router
through ``RTM_METAL_ECO_AFTER_ROUTE``, gives the routed net an M2 wire of
3 um to the north, across the M2 supply rails. Its run (six threads on CPUs
8 to 13) stopped the stage::

   metal_eco: fault case, u_ring_node.revision\[0\] gets M2 from (181701, 90063) 3 um to the north
   metal_eco_check: u_ring_node.revision\[0\] in (179.669 87.977) to (184.075 95.072) um, 38 markers, metal_eco_1.rpt
   metal_eco_check: 38 design rule markers around the routed nets
   [ERROR FLW-0771] metal_eco: the design rule check around the routed nets failed: child process exited abnormally

with status 2 after 217 s, and left no ``6_1_fill.odb``. All 38 markers are on
M2 and on the planted wire: 30 shorts, 3 metal spacing, 2 end-of-line
keep-out and 3 off-track (rect only) markers, against VDD (5), VSS (6), 17
signal nets and a flop's pin shapes (5). The
same fault with the check run in the router's session passed with 0
markers, which is why the check has a session of its own.

Sign-off run on the changed block
---------------------------------

``signoff run signoff/oshogbo_rtm_metal_eco.toml -j 8 -D results=...
-D start=... --only ...`` with every check of the block but design, bench,
coverage and mutants, which judge only the RTL and the bench and do not
read the block, and rebuilt, since no hand-off views were built from this
block. ``start`` is the released block's database, and the synthesised
netlist is the release run's.

It ran 40 minutes at eight threads. Its verdict was ``SIGNOFF FAIL``, as it
must be for this change without its RTL: 19 checks passed, and every
failure comes from the revision bit that the change moved or from the
checks that were left out.

- Passed: frozen (ports, base layers, clock tree, pins, pin order and
  outline unchanged; figures cells_added=1 cells_removed=1 cells_moved=0
  nets_rerouted=1), routing (0 violations, 0 shorts, 0 of 82,676 nets
  open), drc, lvs, slack (36 of 36; setup +17.85 ps func at SS, hold
  +8.5 ps at FF, the release block's), electrical, clocks, parasitics,
  corners, sdc, constrained, exceptions, structure, crossings, placement,
  macros, grid, size and lock.
- equiv and rtl: one register's next state differs from the synthesised
  netlist and from the RTL, ``u_ring_node.ring_out_data[0]``, bit 0 of the
  ring read data, which carries the revision bit. Every other register,
  output, clock and reset is proved equal.
- gatesim: the ten tests on the synthesised netlist pass; the ten on the
  final netlist fail at their first revision read, ``revision reads
  00000101, expected 00000100``.
- power and ir: their workload is the bench's workload test on the final
  netlist, which fails at the same read, so they measured nothing.
- goals: the latency and codeword figures come from the bench, which the
  run left out. record: ``runs/signoff.csv`` has no row for this
  configuration's name.

So the change did what it was meant to, and no more: the revision reads
0x00000101, and the block is otherwise the released one. The metal-only
configuration was not recorded with ``--record``, since a block whose RTL
disagrees with it is not one to compare later runs with.

.. include:: metal_eco_held_nets_signoff.txt
   :literal:

What is left
------------

The stage now routes only the changed nets, keeps every other net as it
was, and checks the rules around what it routed; R16 is closed by this
run. The first real metal-only change is still to come: it will change the
RTL's metal revision with it, and its sign-off run must then pass every
check, the function checks included.
