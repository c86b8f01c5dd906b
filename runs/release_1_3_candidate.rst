Release 1.3 candidate: lock_lost on release 1.2's block
=======================================================

This run made the first real metal-only change, ``lock_lost`` (status bit
4) with metal revision 1, on the final block of release 1.2's release run
(commit a263882), kept from that run's build. The stage ran with the
scripts of commit 5e70145 but for two later changes to its rule check: it
looked at each routed net in a window of its own, and it had not yet kept
supply nets out of the next round, which named none here. ``flow/orfs.sh metal_eco``
applied ``eco/lock_lost.tcl`` at eight threads pinned to CPUs 0 to 7, in
flow variant ``lock_lost``. The sign-off runs judged the block with
``signoff/oshogbo_rtm_lock_lost.toml`` against the patched copy of the
sources. The views delivered in ``views/lock_lost`` come from this block.

First attempts
--------------

The stage's first form routed in the session that made the edits. The
router stopped on the first new net, whose driver was a spare output that
was open in the base, so the block's route had stored no access point for
it::

    [WARNING DRT-0215] Pin spare_45_a_xor2_0/Y not covered by guide.
    [ERROR DRT-0218] Guide is not connected to design for net eco_snapshot_capture

A ``pin_access`` call in the same session found the points, but left the
router holding every net as routable: it set out to route the whole die at
29.7 GB and was stopped. Pin access now runs on the edited block in a
session of its own, and the routing in another.

The next attempt routed the 34 nets whose pins the edits change, with the
other 82,477 nets held, and the router ended with no violation. The rule
check around the routed nets then found 12 corner spacing markers between a
routed net and a held one, eight of them beside the rerouted core reset net
``net9536``::

    metal_eco_check: Corner Spacing between net9536, _069036_ at (183.1010, 65.1960) - (183.1180, 65.2140) on Layer M2
    metal_eco_check: net9536 in (171.011 46.091) to (195.847 72.871) um, 8 markers of routed nets, 21 of untouched nets alone, metal_eco_2.rpt

The router does not keep its corner spacing rule against held special
wiring. Leaving every signal net within 1 um of a changed net to the router
(6,627 nets) made it route 72 mm of wire again in its first pass and mend
markers that the base already had, and it was stopped. The stage now routes
in rounds: each round after the first gives the router the routed nets and
the untouched nets that the markers name, with every other net held, and
the check fails only on a marker that names a routed net.

The stage
---------

The stage took 2,607 s at a peak of 7.4 GB. The edits and the global route
took about a minute, pin access 10 minutes, and each routing round about
3 minutes. Each rule check in 34 to 43 windows took about 7 minutes, and
the final report and the GDS merge 11 minutes.

===========  ======  ==========================================  ==================
Round        Nets    Rule check                                  Untouched nets
===========  ======  ==========================================  ==================
1            34      12 markers of routed nets (corner spacing)  9 named
2            43      no marker of a routed net                   none
===========  ======  ==========================================  ==================

The 60 markers of untouched nets alone in the second round's windows were
also found by the same check in the same windows of release 1.2's block
(60 of 60), so the change did not make them.

The edits move 53 pins of 20 cells: 3 spare flops, 14 spare gates, the
revision partner and 2 cells of the base. 17 nets are new.

.. list-table::
   :header-rows: 1
   :widths: 30 8 31 31

   * - Cell
     - Pin
     - Net before
     - Net after
   * - ``spare_32_b_nor2_0``
     - A
     - ``spare_32_b_tie_net``
     - ``_071969_``
   * - ``spare_32_b_nor2_0``
     - B
     - ``spare_32_b_tie_net``
     - ``_004833_``
   * - ``spare_32_b_nor2_0``
     - Y
     - open
     - ``eco_lock_lost_set``
   * - ``spare_32_b_oa21_0``
     - A1
     - ``spare_32_b_tie_net``
     - ``eco_lock_lost_set``
   * - ``spare_32_b_oa21_0``
     - A2
     - ``spare_32_b_tie_net``
     - ``eco_lock_lost``
   * - ``spare_32_b_oa21_0``
     - B
     - ``spare_32_b_tie_net``
     - ``net9536``
   * - ``spare_32_b_oa21_0``
     - Y
     - open
     - ``eco_lock_lost_next``
   * - ``spare_32_b_flop_core_clk_0``
     - D
     - ``spare_32_b_tie_net``
     - ``eco_lock_lost_next``
   * - ``spare_32_b_flop_core_clk_0``
     - QN
     - open
     - ``eco_lock_lost_n``
   * - ``spare_32_a_inv_0``
     - A
     - ``spare_32_a_tie_net``
     - ``eco_lock_lost_n``
   * - ``spare_32_a_inv_0``
     - Y
     - open
     - ``eco_lock_lost``
   * - ``spare_45_b_nand2_0``
     - A
     - ``spare_45_b_tie_net``
     - ``eco_held_lock_lost_n``
   * - ``spare_45_b_nand2_0``
     - B
     - ``spare_45_b_tie_net``
     - ``net7040``
   * - ``spare_45_b_nand2_0``
     - Y
     - open
     - ``eco_held_lock_lost_keep``
   * - ``spare_45_b_oa22_0``
     - A1
     - ``spare_45_b_tie_net``
     - ``eco_lock_lost``
   * - ``spare_45_b_oa22_0``
     - A2
     - ``spare_45_b_tie_net``
     - ``net7040``
   * - ``spare_45_b_oa22_0``
     - B1
     - ``spare_45_b_tie_net``
     - ``eco_held_lock_lost_keep``
   * - ``spare_45_b_oa22_0``
     - Y
     - open
     - ``eco_held_lock_lost_next``
   * - ``spare_45_b_flop_core_clk_0``
     - D
     - ``spare_45_b_tie_net``
     - ``eco_held_lock_lost_next``
   * - ``spare_45_b_flop_core_clk_0``
     - QN
     - open
     - ``eco_held_lock_lost_n``
   * - ``spare_45_a_inv_0``
     - A
     - ``spare_45_a_tie_net``
     - ``eco_held_lock_lost_n``
   * - ``spare_45_a_inv_0``
     - Y
     - open
     - ``eco_held_lock_lost``
   * - ``spare_45_a_xor2_0``
     - A
     - ``spare_45_a_tie_net``
     - ``_071051_``
   * - ``spare_45_a_xor2_0``
     - B
     - ``spare_45_a_tie_net``
     - ``_072393_``
   * - ``spare_45_a_xor2_0``
     - Y
     - open
     - ``eco_snapshot_capture``
   * - ``spare_45_a_xnor2_0``
     - A
     - ``spare_45_a_tie_net``
     - ``_071051_``
   * - ``spare_45_a_xnor2_0``
     - B
     - ``spare_45_a_tie_net``
     - ``_072393_``
   * - ``spare_45_a_xnor2_0``
     - Y
     - open
     - ``eco_snapshot_capture_n``
   * - ``spare_45_a_ao22_0``
     - A1
     - ``spare_45_a_tie_net``
     - ``eco_snapshot_capture``
   * - ``spare_45_a_ao22_0``
     - A2
     - ``spare_45_a_tie_net``
     - ``eco_held_lock_lost``
   * - ``spare_45_a_ao22_0``
     - B1
     - ``spare_45_a_tie_net``
     - ``eco_snapshot_capture_n``
   * - ``spare_45_a_ao22_0``
     - B2
     - ``spare_45_a_tie_net``
     - ``eco_ring_lock_lost``
   * - ``spare_45_a_ao22_0``
     - Y
     - open
     - ``eco_ring_lock_lost_load``
   * - ``spare_45_b_oa21_0``
     - A1
     - ``spare_45_b_tie_net``
     - ``eco_ring_lock_lost_load``
   * - ``spare_45_b_oa21_0``
     - B
     - ``spare_45_b_tie_net``
     - ``net9358``
   * - ``spare_45_b_oa21_0``
     - Y
     - open
     - ``eco_ring_lock_lost_next``
   * - ``spare_45_b_flop_ring_clk_2``
     - D
     - ``spare_45_b_tie_net``
     - ``eco_ring_lock_lost_next``
   * - ``spare_45_b_flop_ring_clk_2``
     - QN
     - open
     - ``eco_ring_lock_lost_n``
   * - ``spare_45_a_inv_1``
     - A
     - ``spare_45_a_tie_net``
     - ``eco_ring_lock_lost_n``
   * - ``spare_45_a_inv_1``
     - Y
     - open
     - ``eco_ring_lock_lost``
   * - ``spare_68_b_nand2_0``
     - A
     - ``spare_68_b_tie_net``
     - ``net9129``
   * - ``spare_68_b_nand2_0``
     - B
     - ``spare_68_b_tie_net``
     - ``_042432_``
   * - ``spare_68_b_nand2_0``
     - Y
     - open
     - ``eco_read_status_n``
   * - ``spare_68_b_nand2_1``
     - A
     - ``spare_68_b_tie_net``
     - ``_042412_``
   * - ``spare_68_b_nand2_1``
     - B
     - ``spare_68_b_tie_net``
     - ``eco_ring_lock_lost``
   * - ``spare_68_b_nand2_1``
     - Y
     - open
     - ``eco_read_lock_lost_n``
   * - ``spare_68_b_oa21_0``
     - A1
     - ``spare_68_b_tie_net``
     - ``eco_read_status_n``
   * - ``spare_68_b_oa21_0``
     - A2
     - ``spare_68_b_tie_net``
     - ``eco_read_lock_lost_n``
   * - ``spare_68_b_oa21_0``
     - B
     - ``spare_68_b_tie_net``
     - ``_042750_``
   * - ``spare_68_b_oa21_0``
     - Y
     - open
     - ``eco_read_bit_4_n``
   * - ``_117967_``
     - B
     - ``_042750_``
     - ``eco_read_bit_4_n``
   * - ``spare_revision_0``
     - H
     - open
     - ``u_ring_node.revision[0]``
   * - ``u_ring_node.g_revision[0].g_low.u_tie``
     - L
     - ``u_ring_node.revision[0]``
     - ``open``

Nets routed
-----------

The DEF's ``NETS`` section differs from release 1.2's in exactly these 43
nets: the 34 whose pins the edits change and the 9 that the second round
routed again. ``VIAS``, ``COMPONENTS``, ``PINS`` and ``SPECIALNETS`` are
equal, and every ``TAPER`` flag is kept (562 in each). The block carries
548,530 um of wire against release 1.2's 548,274 um.

.. list-table::
   :header-rows: 1
   :widths: 28 7 10 45 10

   * - Net
     - Pins
     - Wire (um)
     - By layer (um)
     - Vias
   * - ``_004833_``
     - 3
     - 13.4
     - M2 3.5, M3 7.5, M4 2.4
     - 11
   * - ``net9536``
     - 71
     - 105.4
     - M2 25.2, M3 53.4, M4 20.5, M5 0.3, M6 5.9
     - 243
   * - ``net9358``
     - 46
     - 67.6
     - M2 17.8, M3 34.2, M4 15.5
     - 175
   * - ``_042412_``
     - 8
     - 32.1
     - M2 2.6, M3 23.4, M4 6.0
     - 34
   * - ``_042432_``
     - 18
     - 44.0
     - M2 6.2, M3 30.0, M4 7.8
     - 73
   * - ``_042750_``
     - 2
     - 30.6
     - M3 3.6, M4 9.8, M5 17.2
     - 24
   * - ``net7040``
     - 37
     - 49.8
     - M2 18.2, M3 25.7, M4 5.9
     - 134
   * - ``net9129``
     - 17
     - 53.3
     - M2 10.6, M3 33.7, M4 8.4, M5 0.6
     - 87
   * - ``_071051_``
     - 6
     - 13.1
     - M2 6.3, M3 6.9
     - 19
   * - ``_071969_``
     - 9
     - 19.9
     - M2 6.4, M3 11.1, M4 2.4
     - 36
   * - ``_072393_``
     - 6
     - 10.8
     - M2 3.9, M3 5.5, M4 1.4
     - 22
   * - ``u_ring_node.revision[0]``
     - 2
     - 0.5
     - M2 0.4, M3 0.1
     - 4
   * - ``spare_32_a_tie_net``
     - 17
     - 5.1
     - M2 4.3, M3 0.8
     - 25
   * - ``spare_32_b_tie_net``
     - 15
     - 6.2
     - M2 2.3, M3 0.9, M4 2.9
     - 32
   * - ``spare_45_a_tie_net``
     - 8
     - 3.6
     - M2 3.0, M3 0.6
     - 15
   * - ``spare_45_b_tie_net``
     - 18
     - 9.9
     - M2 4.8, M3 1.7, M4 3.5
     - 42
   * - ``spare_68_b_tie_net``
     - 20
     - 10.1
     - M2 4.2, M3 2.0, M4 3.8
     - 44
   * - ``eco_lock_lost_set``
     - 2
     - 1.8
     - M2 1.7, M3 0.1
     - 4
   * - ``eco_lock_lost_next``
     - 2
     - 3.1
     - M3 0.4, M4 2.7
     - 5
   * - ``eco_lock_lost_n``
     - 2
     - 2.6
     - M3 0.4, M4 2.1
     - 6
   * - ``eco_lock_lost``
     - 3
     - 44.7
     - M2 0.8, M3 1.4, M4 22.6, M5 20.0
     - 31
   * - ``eco_held_lock_lost_keep``
     - 2
     - 0.4
     - M2 0.4
     - 2
   * - ``eco_held_lock_lost_next``
     - 2
     - 6.0
     - M2 0.5, M3 0.4, M4 5.0
     - 11
   * - ``eco_held_lock_lost_n``
     - 3
     - 5.9
     - M2 0.7, M3 0.6, M4 3.4, M5 0.1, M6 1.1
     - 17
   * - ``eco_held_lock_lost``
     - 2
     - 0.5
     - M2 0.5
     - 2
   * - ``eco_snapshot_capture``
     - 2
     - 2.6
     - M2 0.1, M3 0.1, M4 2.4
     - 6
   * - ``eco_snapshot_capture_n``
     - 2
     - 1.9
     - M2 1.4, M3 0.4
     - 6
   * - ``eco_ring_lock_lost_load``
     - 2
     - 2.6
     - M2 0.1, M3 0.5, M4 2.0
     - 6
   * - ``eco_ring_lock_lost_next``
     - 2
     - 2.9
     - M2 0.1, M3 0.2, M4 2.5
     - 5
   * - ``eco_ring_lock_lost_n``
     - 2
     - 0.5
     - M2 0.4, M3 0.1
     - 4
   * - ``eco_ring_lock_lost``
     - 3
     - 58.6
     - M2 0.0, M3 3.0, M4 17.1, M5 18.3, M6 0.1, M7 20.1
     - 20
   * - ``eco_read_status_n``
     - 2
     - 1.4
     - M2 1.2, M3 0.1
     - 4
   * - ``eco_read_lock_lost_n``
     - 2
     - 1.6
     - M2 0.2, M3 0.2, M4 1.3
     - 6
   * - ``eco_read_bit_4_n``
     - 2
     - 10.9
     - M2 0.1, M3 6.0, M4 4.9
     - 8
   * - ``_078343_``
     - 5
     - 20.8
     - M2 4.6, M3 9.2, M4 7.0
     - 25
   * - ``_069036_``
     - 25
     - 36.7
     - M2 9.2, M3 24.0, M4 3.6
     - 93
   * - ``_063157_``
     - 2
     - 0.3
     - M2 0.0, M3 0.3
     - 4
   * - ``_078415_``
     - 10
     - 17.9
     - M2 1.8, M3 12.3, M4 3.7
     - 33
   * - ``_071054_``
     - 5
     - 23.6
     - M2 1.3, M3 21.0, M4 1.4
     - 18
   * - ``_005265_``
     - 2
     - 0.5
     - M3 0.5
     - 3
   * - ``_047141_``
     - 2
     - 0.4
     - M2 0.3, M3 0.1
     - 4
   * - ``_042600_``
     - 17
     - 18.6
     - M2 6.9, M3 10.2, M4 1.4
     - 52
   * - ``_077835_``
     - 7
     - 21.5
     - M2 2.7, M3 18.8
     - 26

Timing
------

The lock unit's next-state net ``_004833_`` takes a NOR2 of the change.
Its worst setup path at SS in ``func`` ends at the ``locked`` flop with
385.4 ps before the change and 353.7 ps after, and the worst path through
the net now ends at ``lock_lost``'s D pin with 297.1 ps. Hold into
``locked`` rose from 131.3 to 156.2 ps at SS and from 60.1 to 71.8 ps at
FF. ``scripts/eco_timing`` gave these figures from the sign-off run's
parasitics, with 5% derating each way. The worst slack of each new flop:

================================  ========  ============  ============  ============  ============
Flop                              Mode      Setup SS      Hold SS       Setup FF      Hold FF
================================  ========  ============  ============  ============  ============
``spare_32_b_flop_core_clk_0``    func          297.1 ps       86.4 ps      555.4 ps       37.0 ps
``spare_32_b_flop_core_clk_0``    shift        4356.1 ps       86.4 ps     4614.3 ps       37.0 ps
``spare_45_b_flop_core_clk_0``    func          435.8 ps       86.4 ps      670.2 ps       37.0 ps
``spare_45_b_flop_core_clk_0``    shift         770.4 ps       86.4 ps      851.1 ps       37.0 ps
``spare_45_b_flop_ring_clk_2``    func          770.4 ps      120.7 ps      851.1 ps       56.2 ps
``spare_45_b_flop_ring_clk_2``    shift         770.4 ps      120.7 ps      851.1 ps       56.2 ps
================================  ========  ============  ============  ============  ============

Slack, IR drop and power rest on the typical-only register file views, so
they are estimates.

Checks of the stage and the project's scripts
---------------------------------------------

The stage's bad inputs each stop it, run again on release 1.2's block with
the stage as committed at 8d34c2e:

=========================================  ===================================================  ======
Input                                      Stop                                                 Time
=========================================  ===================================================  ======
``tests/cases/metal_eco_adds_cell.tcl``    FLW-0766, the cell count changed from 199403 to      62 s
                                           199404
``tests/cases/metal_eco_no_change.tcl``    FLW-0767, the edits changed no net                   78 s
``metal_eco_short_after_route.tcl`` with   FLW-0771 after round 4, 38 markers of the routed     1415 s
``metal_revision_1.tcl``                   net in round 1
=========================================  ===================================================  ======

The planted short is planted again after each round's router, so each of
the four rounds found markers of routed nets. Its first run stopped after
round 2 instead, because a marker of the short named the VSS rail and the
round handed VSS to the router as a net to route; supply nets are no longer
handed on. The window check's merge of overlapping windows came after the
lock_lost block was made: run again on that block, the merged check found
one window of 43 routed nets with no marker of a routed net, in 259 s at
10.9 GB, where the 43 windows had taken about 7 minutes.

``scripts/check_targets`` with ``RTM_METAL_ECO_EDITS=eco/lock_lost.tcl`` on
the changed block::

    PASS check_floorplan: outline, keep-out, utilization, pins and layers (61 s)
    PASS scan_shift: 16 chains shift 8166 flops, longest 588, 186 spare flops exempt (191 s)
    PASS reset_xcheck: no unknown sample in 500 ns after reset, tx_data 0/452, ring_out_valid 0/50, ring_out_data 0/50 (144 s)
    PASS clock_report: insertion core_clk 291.7 rx_clk 82.4 tx_clk 85.4 ps, skew core_clk 58.1 rx_clk 10.1 tx_clk 12.8 ring_clk 27.8 ps, group codeword_buffer -29.8 ps, group elastic_buffer -42.9 ps, group fifo_core_side -8.4 ps, hold 1.17%, SLVT 1.35%, func clock slew unlimited, shift clock slew unlimited (423 s)

The floorplan check found 3 flops and 14 gates used by the edits and
checked every other spare cell as unused, and traced revision bit 0 from
``spare_revision_0``. With ``tests/cases/lock_lost_spare_fault.tcl``
(``RTM_FAULT=used``) on the changed block it failed::

    FAIL spares: used cell spare_45_b_oa21_0 has A2 on net9358, not on a tie cell, and the edits do not connect it
    FLOORPLAN FAIL (1)

Sign-off
--------

The change's configuration, one whole run on the changed block with the
configuration, patch and constraints of commit c5e53a6 and ``--record``, on
CPUs 8 to 14 (62 minutes)::

    OPEN  equiv        5 of 6 items passed, 1352 s
            error registers: 485 of 8169 registers' next states are undecided: u_decoder.u_chien_forney.evaluator_next[11][8], ...
    PASS  frozen       6 of 6 items passed, 550 s
    PASS  crossings    10 of 10 items passed, 651 s
    PASS  slack        36 of 36 items passed, 717 s
    PASS  gatesim      20 of 20 items passed, 3256 s
    PASS  mutants      2 of 2 items passed, 3650 s
    PASS  rtl          7 of 7 items passed, 3727 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF OPEN oshogbo_rtm_lock_lost (not signed off): 29 passed; open: equiv; not applicable: antenna, levels, faults, record

Every other check passed too: lock 2 of 2, rebuilt 6 of 6 on the views
built from this block, design 14 of 14, bench 16 of 16, coverage 3 of 3,
routing 6 of 6, drc 3 of 3, lvs 7 of 7, power 6 of 6, ir 2 of 2, clocks
28 of 28, sdc 23 of 23, exceptions 3 of 3 and electrical 13 of 13. rtl
left 1,025 of 25,956 compare points to random cycles. The record check
wrote the configuration's 15 figures to ``runs/signoff.csv``.

=========================  ==================  ==================
Figure                     Release 1.2         This block
=========================  ==================  ==================
setup, SS func             +17.9 ps            +17.9 ps
hold, FF                   +8.5 ps             +8.5 ps
IR drop VSS, VDD           1.62%, 1.48%        1.62%, 1.48%
power, typical             107.4 mW            107.4 mW
wire                       548,274 um          548,530 um
crossings                  226                 227
exceptions                 30                  34
cells_added, removed       -                   1, 1
cells_resized, moved       -                   0, 0
nets_rerouted              -                   43
=========================  ==================  ==================

equiv stands open in ``signoff/pending`` as a ``tool:`` row. Against a
fresh synthesis of the patched RTL by the base's own script it leaves 485
registers undecided, all in the decoder's Chien search, key equation, root
count and syndromes and in the encoder's parity, whose RTL the patch does
not touch. Four times the patience gave the same 485 in 2,565 s. Every
register that the change touches was decided equal. ``scripts/eco_cone_check``
on the changed block and the run's points list found 30,676 cells in those
registers' input cones and no edited cell among them::

    eco_cone_check: 485 registers, 485 flops, 30676 driving cells in their input cones, 20 edited cells
    PASS eco_cone_check: no edited cell in the input cone of any listed register

and it failed on ``u_ring_node.ring_out_data[4]``, whose cone holds the
read multiplexer's new gates::

    FAIL eco_cone_check: edited cells in the cones: _117967_, spare_45_a_inv_1, spare_45_b_flop_ring_clk_2, spare_68_b_nand2_0, spare_68_b_nand2_1, spare_68_b_oa21_0

``scripts/handoff_check build/handoff/lock_lost`` timed the delivered views
of the change again in plain OpenSTA against this run's report, and every
mode, corner and check came within 0.01 ps (PASS, 12 figures).

The base's configuration, split into the shared file and its own, was run
whole on release 1.2's block from its release run (the block's own
synthesis netlist and views in ``build/``, CPUs 0 to 14, 31 minutes)::

    SIGNOFF PASS oshogbo_rtm: 30 passed; not applicable: frozen, antenna, levels, faults

107 of its 108 figures equal release 1.2's release run, and the one that
differs, ``rtl_simulation_s``, is a time. Its items equal that run's but
for the report paths, the lock's 43 files where that run had 1, and rtl,
which proved 7,938 registers' next states where that run proved 7,166 and
left the rest to random cycles in both. record passed 17 of 17.

Checksums
---------

SHA-256 of the change's files, from ``scripts/handoff`` on the block:

===============================  ================================================================
File                             SHA-256
===============================  ================================================================
GDS, header dates zeroed         ``a9896396990d500aee7f0ddf65b82d02bef80069a991f697ca765e44ad0a9d48``
netlist                          ``56b8c30a560acffd211385a0eea71308723b1be1cfd0dba05d1387e6e0906d39``
SPEF without its ``*DATE`` line  ``f0a7bb55736190c6bf26ed201e6a9a2e23fd55659d461f9ef2f325907925cc38``
===============================  ================================================================

Picture
-------

.. image:: release_1_3_candidate.png

M1 to M4 around cluster ``spare_45`` (x 183 to 199 um, y 63 to 77 um),
release 1.2 on the left and the change on the right, with the shapes that
the change removed and added in black (``scripts/eco_window_picture.py``).
