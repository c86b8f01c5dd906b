Release run of release 1.3
==========================

The release run of release 1.3 is one ``make signoff`` on a clean clone of
main at commit 94e7615, with an empty ``build/``, at eight threads pinned to
CPUs 0 to 7, from a folder whose parent holds the locked files. ``make``
built release 1.2's block from synthesis to its final database, with the
change's synthesis on CPUs 8 to 14 beside it. It then ran the base's views
and sign-off on CPUs 8 to 14 beside the change's metal-only stage, views and
sign-off on CPUs 0 to 7, and last ``scripts/check_targets`` and
``scripts/handoff_check`` on both blocks. No step was made by hand and no
argument was added. It ran from 10:27 to 16:59, 6 h 32 min, and ``make``
ended with its error line for the ``signoff`` target (status 2), because the base's sign-off run failed (see Sign-off).
Nothing else was pinned to CPUs 0 to 7. The script of the picture below,
not pinned, ran for about ten seconds while the change's views were built,
and the per-layer read and ``scripts/eco_timing`` ran on CPU 14. The last
scripts of ``make signoff`` are not pinned either.

Base block
----------

==============  ========  ==========  ==================================================
Stage           Time      Release     Result
                          1.2's run
==============  ========  ==========  ==================================================
Synthesis       579 s     631 s       80,769 cells
Floorplan       196 s     224 s
Global place    1,074 s   1,238 s     spares placed and fixed before it
Detailed place  343 s     473 s
Clock trees     1,045 s   1,295 s     setup +41.4 ps and hold +7.5 ps after repair
Global route    1,063 s   1,253 s     no overflow
Detailed route  4,950 s   5,696 s     0 violations
Finish and GDS  426 s     608 s       548,221 um of wire
ECO             5,907 s   6,364 s     13 nets split, all 82,244 nets routed again,
                                      0 violations
Swap            610 s     524 s       13 cells to SLVT; setup +17.9 ps, hold +8.5 ps,
                                      0 pins over their slew limit
==============  ========  ==========  ==================================================

The base's flow took 4 h 30 min, 35 minutes less than in release 1.2's
release run, which shared the machine with a trial of the metal-only stage.
Every stage printed the same results as that run: the logs differ only in
times, memory and the database checksum column of the flow's stage summary. The change's synthesis, by the
base's own stage on the patched RTL, took 586 s on CPUs 8 to 14 during the
floorplan and global placement.

The base's final DEF is byte-equal to the one of release 1.2's release run
(SHA-256 ``93658332...c871``), so the change is made on the base layers that
were taped out.

The change's stage
------------------

``make signoff-eco`` applied ``eco/lock_lost.tcl`` to the base's final
block by ``flow/orfs.sh metal_eco`` in flow variant ``lock_lost`` on CPUs 0
to 7. The stage took 1,577 s, against the candidate's 2,607 s, whose rule
check looked at each routed net in a window of its own. It routed in two
rounds, as the candidate did::

    metal_eco: 34 nets to route again of 82695
    metal_eco_check: 12 design rule markers of the routed nets, with 9 untouched nets
    metal_eco: round 1 left markers, round 2 routes 43 nets
    metal_eco_check: window 1 of 43 routed nets, (166.691 40.799) to (198.223 122.785) um, 0 markers of routed nets, 92 of untouched nets alone, metal_eco_1.rpt
    metal_eco: round 2 clean, 43 nets routed

The first round's 12 markers are the candidate's, line for line: corner
spacing between a routed net and a held one, 6 of them naming the core
reset net ``net9536``. The 92 markers of untouched nets alone lie in the one merged
window, larger than the candidate's windows, which held 60; the check takes
them as present before the change, since none of their shapes moved, and
the candidate's comparison found its 60 in release 1.2's block as well.

The changed block's DEF is byte-equal to the candidate's, so the tables
below are the candidate's too, and the picture (``release_1_3.png``) is
byte-equal to the candidate's.

The edits of ``eco/lock_lost.tcl`` move 53 pins of 20 cells: 3 spare flops,
14 spare gates, the revision partner and 2 cells of the base. 17 nets are
new. No cell is added, removed, resized or moved.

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
     - open

Nets routed
-----------

The DEF's ``NETS`` section differs from the base's in exactly these 43
nets: the 34 whose pins the edits change and the 9 that the second round
routed again. ``VIAS``, ``COMPONENTS``, ``PINS`` and ``SPECIALNETS`` are
equal, and every ``TAPER`` flag is kept (562 in each). The block carries
548,530 um of wire against the base's 548,274 um.
The per-layer lengths below were read again from this run's block, and
equal the candidate's.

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
385.4 ps before the change (on the base block) and 353.7 ps after, and the worst path through
the net now ends at ``lock_lost``'s D pin with 297.1 ps. Hold into
``locked`` rose from 131.3 to 156.2 ps at SS and from 60.1 to 71.8 ps at
FF. ``scripts/eco_timing`` gave these figures from this run's sign-off
parasitics, with 5% derating each way, every figure equal to the candidate's. The worst slack of
each new flop, over the paths into its D pin and out of its QN pin:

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

Sign-off
--------

The base's configuration, on CPUs 8 to 14 beside the change (3,082 s),
failed on its rebuilt check alone::

    FAIL  rebuilt      4 of 6 items passed, 1 s
            fail views/oshogbo_rtm_func.sdc: differs from build/handoff/oshogbo_rtm_func.sdc
            fail views/oshogbo_rtm_shift.sdc: differs from build/handoff/oshogbo_rtm_shift.sdc
    PASS  lock         3 of 3 items passed, 1 s
    ...
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL oshogbo_rtm (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

Every other check passed, and 107 of the report's 108 figures equal those
of release 1.2's release run (the other is ``rtl_simulation_s``, a time).
The two SDC files that ``scripts/handoff`` built differ from the delivered
ones only in the order of six lines, the derates of the three register
file library cells (``diff`` of the func files)::

    25502,25503d25501
    < set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]
    < set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]
    25507a25506,25507
    > set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]
    > set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]

``write_sdc`` lists a derate for each library cell in hash order, and
every earlier build had given the delivered order. ``scripts/handoff``
now writes these lines where the first one stood, in the order in which
the libraries are read, which is the delivered order (commit 014b3ad,
*Oshogbo-RTM design review*, F8). Applied to the two files of this run, the
reordering gives the delivered files byte for byte. The fixed script, run
again on this run's base block on CPUs 8 to 14, built all six views equal
to the delivered ones, and a whole sign-off run of the base's configuration
on the block with those views gave::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    ...
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS oshogbo_rtm: 30 passed; not applicable: frozen, antenna, levels, faults

in 2,709 s on CPUs 8 to 14, from a clone of commit 014b3ad whose build
folder held this run's flow results and the fixed script's views. Its 108
figures equal release 1.2's release run's but for ``rtl_simulation_s``.

The change's configuration, on CPUs 0 to 7 (3,474 s)::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  lock         2 of 2 items passed, 1 s
    PASS  frozen       6 of 6 items passed, 485 s
    PASS  lvs          7 of 7 items passed, 710 s
    PASS  crossings    10 of 10 items passed, 901 s
    PASS  bench        16 of 16 items passed, 1021 s
    PASS  routing      6 of 6 items passed, 2540 s
    OPEN  equiv        5 of 6 items passed, 2661 s
            error registers: 485 of 8169 registers' next states are undecided: u_decoder.u_chien_forney.evaluator_next[11][8], ...
    PASS  gatesim      20 of 20 items passed, 2851 s
    PASS  ir           2 of 2 items passed, 3025 s
    PASS  drc          3 of 3 items passed, 3048 s
    PASS  mutants      2 of 2 items passed, 3168 s
    PASS  rtl          7 of 7 items passed, 3474 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN oshogbo_rtm_lock_lost (not signed off): 30 passed; open: equiv; not applicable: antenna, levels, faults

Every other check passed too: placement, size, grid, structure, design 14
of 14, electrical 13 of 13, parasitics, slack 36 of 36, corners 11 of 11,
exceptions, constrained 19 of 19, clocks 28 of 28, sdc 23 of 23, macros 15
of 15, coverage 3 of 3 and power 6 of 6. The rebuilt check found the views
that this run built from the changed block equal to the delivered ones in
``views/lock_lost``, and the record check found each recorded figure equal
to the candidate's row in ``runs/signoff.csv``. Of the report's 113
figures, 112 equal the candidate's; the other is ``rtl_simulation_s``, a
time. rtl left 1,025 of 25,956 compare points to 20,000 random cycles.

equiv was tried again, as its ``tool:`` row asks, and left the same 485
registers undecided, all in the decoder's Chien search, key equation, root
count and syndromes and in the encoder's parity, whose RTL the patch does
not touch; every register that the change touches was decided equal. The
row stays in ``signoff/pending``, and ``scripts/eco_cone_check`` stands in.
On this run's changed block and points list it gave::

    eco_cone_check: 485 registers, 485 flops, 30676 driving cells in their input cones, 20 edited cells
    PASS eco_cone_check: no edited cell in the input cone of any listed register

Its failing case is in run record Release 1.3 candidate.

Own scripts
-----------

``scripts/check_targets`` with ``RTM_METAL_ECO_EDITS=eco/lock_lost.tcl`` on
the changed block::

    PASS check_floorplan: outline, keep-out, utilization, pins and layers (48 s)
    PASS scan_shift: 16 chains shift 8166 flops, longest 588, 186 spare flops exempt (195 s)
    PASS reset_xcheck: no unknown sample in 500 ns after reset, tx_data 0/452, ring_out_valid 0/50, ring_out_data 0/50 (143 s)
    PASS clock_report: insertion core_clk 291.7 rx_clk 82.4 tx_clk 85.4 ps, skew core_clk 58.1 rx_clk 10.1 tx_clk 12.8 ring_clk 27.8 ps, group codeword_buffer -29.8 ps, group elastic_buffer -42.9 ps, group fifo_core_side -8.4 ps, hold 1.17%, SLVT 1.35%, func clock slew unlimited, shift clock slew unlimited (288 s)

Each line equals the candidate's but for the times. The floorplan check of
this commit did not yet compare the block's pins with the base's. The
check with ``--base`` (commit 06d4ceb), run on this run's two blocks on
CPU 14 while the change's sign-off ran, passed::

    edits: 677898 pins compared with the base, 53 moved, 0 of them not named by the edits
    FLOORPLAN PASS

On the candidate's changed block, whose DEF this run's equals, it fails
on ``tests/cases/lock_lost_spare_fault.tcl`` with ``RTM_FAULT=load``, which
moves ``_117807_/A3`` of the base from ``_042432_`` to ``_042412_``, a
change that the check without ``--base`` passes::

    FAIL edits: _117807_/A3 moved from _042432_ to _042412_, which the edits do not name

``scripts/handoff_check build/handoff/lock_lost`` timed the change's views
in plain OpenSTA against its sign-off report, every mode, corner and check
within 0.02 ps::

    mode   corner check         sta    signoff difference
    func   SS     setup       17.95      17.95      +0.00
    func   SS     hold        25.67      25.67      +0.00
    func   FF     setup      414.53     414.55      -0.02
    func   FF     hold         8.48       8.48      +0.00
    shift  SS     setup      464.59     464.59      +0.00
    shift  FF     hold         8.48       8.48      +0.00
    PASS handoff_compare: every mode and corner within 2.0 ps of sign-off

The same scripts on the base's block, as ``make signoff`` ran them last::

    PASS check_floorplan: outline, keep-out, utilization, pins and layers (34 s)
    PASS scan_shift: 16 chains shift 8166 flops, longest 588, 186 spare flops exempt (153 s)
    PASS reset_xcheck: no unknown sample in 500 ns after reset, tx_data 0/452, ring_out_valid 0/50, ring_out_data 0/50 (111 s)
    PASS clock_report: insertion core_clk 291.6 rx_clk 82.4 tx_clk 85.4 ps, skew core_clk 58.0 rx_clk 10.1 tx_clk 12.8 ring_clk 27.8 ps, group codeword_buffer -29.8 ps, group elastic_buffer -42.9 ps, group fifo_core_side -8.4 ps, hold 1.17%, SLVT 1.35%, func clock slew unlimited, shift clock slew unlimited (349 s)

Each equals release 1.2's release run's line but for the times, and so do
the base's hand-off check figures (func SS setup 17.85 ps, FF hold 8.48 ps,
every mode and corner within 0.01 ps of sign-off, ``PASS
handoff_compare``).

Checksums
---------

SHA-256 of the change's files, from ``scripts/handoff`` on this run's
changed block, each equal to the candidate's:

===============================  ================================================================
File                             SHA-256
===============================  ================================================================
GDS, header dates zeroed         ``a9896396990d500aee7f0ddf65b82d02bef80069a991f697ca765e44ad0a9d48``
netlist                          ``56b8c30a560acffd211385a0eea71308723b1be1cfd0dba05d1387e6e0906d39``
SPEF without its ``*DATE`` line  ``f0a7bb55736190c6bf26ed201e6a9a2e23fd55659d461f9ef2f325907925cc38``
===============================  ================================================================

The base's netlist (``92d60259...aa42``), SPEF without its ``*DATE`` line
(``3f6f8325...2f90``) and GDS with its dates zeroed (``c8a1655d...ddb0``)
have release 1.2's checksums.

Picture
-------

.. image:: release_1_3.png

M1 to M4 around cluster ``spare_45`` (x 183 to 199 um, y 63 to 77 um),
release 1.2 on the left and the change on the right, with the shapes that
the change removed and added in black (``scripts/eco_window_picture.py``).

What is left
------------

Release 1.3 is not signed off: equiv stays open as a ``tool:`` row, with
``scripts/eco_cone_check`` standing in. Every target holds on the changed
block. The base's release-run sign-off failed on the SDC views' line order
(F8), which the fixed ``scripts/handoff`` and the sign-off run after it
cover; a whole ``make signoff`` with the fix has not been run. The
standing weaknesses are those of every run: the drc check covers 65 of the
die's 325 windows, the rtl check leaves 1,025 of 25,956 compare points to
random cycles, the LEF abstract has no antenna data, and slack, IR drop and
power through the register files rest on their typical-only views.
