Release 1.4 sources and first layout
====================================

Release 1.4 repairs six defects of release 1.3 and measures the latency of
every block (*Oshogbo-RTM design review*, findings F9 to F15). Its sources
are ``eco/lock_lost.patch`` and ``eco/repairs.patch`` on a copy of the
frozen ``rtl/``, ``tb/`` and ``model/``, which ``scripts/patched_sources``
makes in ``build/eco/repairs``. This run record holds the tests of each
repair before and after it, the source checks of the patched copy at commit
9a6ce71, and the first layout of release 1.4 at the same commit.

Tests before and after each repair
----------------------------------

Each new test was run on release 1.3's sources with only the test applied,
where it failed, and on release 1.4's sources, where it passed. The top-level
runs are at P = 6, the unit benches at the sizes named.

.. list-table::
   :header-rows: 1
   :widths: 6 30 44 20

   * - ID
     - Test
     - Failing line on release 1.3
     - Release 1.4
   * - F9
     - every top-level run, with the line package to the standard's rule
     - ``BENCH FAIL workload: block 00000000000000385 was never sent, or is stale`` (a TX idle block read as type 0xe1)
     - 10 of 10 pass
   * - F9
     - RX transcoder bench, 15 known answers, P = 6 and 10
     - ``nibble e must restore type 1e, block is 3d984834fb442e785``
     - 15 known answers, 0 errors
   * - F9
     - TX path bench, the nibble of every block sent
     - ``nibble 1 sent for type 1e, expected e`` (8,068 errors)
     - 4,765 nibbles checked
   * - F9
     - model tests, type table in both directions
     - ``test_type_table_types_restored: 225 != 30 : nibble e``
     - 81 tests pass
   * - F10
     - ``test=resets``, RX resets at words 8 to 83
     - ``error block after 79 error and 6 idle blocks that followed an RX reset, so a block was held`` (word 53)
     - pass at P = 6 and 10
   * - F10
     - fill-word bench, write stream stopped 12 times
     - ``the fill was 0 with the write stream stopped, not held at 16``
     - fill held at 14 to 16
   * - F11
     - fill-word bench, 8 TX restarts
     - ``the first RX block after a restart was admitted at a fill of 8, not 16``
     - fill 14 to 16 at each first admission
   * - F12
     - ``test=resets``, two RX resets 1 to 16 rx_clk cycles apart
     - ``no lock within 4000 ns after two RX resets 1 rx_clk cycles apart``
     - relock within 4 us
   * - F12
     - lock unit bench, close resets and a reset after a slip
     - ``two RX resets 1 cycles apart: ... 273 errors`` at P = 6, 8 and 10
     - pass at P = 6, 8 and 10
   * - F13
     - ``test=review``, every gap on blocks 0 and 1
     - ``0 idle blocks inserted in 4 us with every gap on blocks 0 and 1 and an insertion due``
     - 14 inserted, 12 deleted
   * - F13
     - fill-word bench, gaps at a codeword's first block
     - ``0 idle blocks inserted in 10 gaps at block 0 with insertion due``
     - 11 inserted, 10 deleted
   * - F14
     - ``scripts/check_regfile_derate``
     - ``fakeregfile_64x64 hold 50.00 ps, expected 55.00 ps`` on the old constraints and on release 1.2's views
     - 55.00 ps at SS and FF
   * - F15
     - ``test=workload``, every block at the nominal fill
     - 206 cycles for the longest block (205.9)
     - 204 (203.7), still missed

For F10 and F11 each unit bench case was run on release 1.4's RTL with only
that repair taken out. No top-level run at P = 6 fails on the unmended TX
restart (F11): the TX sweep passes on release 1.3 at P = 6 and P = 10, and
the defect shows at the ports only at P = 10 under the traffic that found
it, so the fill-word bench carries the test.

A probe of the RX reset repair (F10), not part of the bench, ran the
resets run's RX reset at words 8 to 83 in steps of 3 with tx_clk 200 ppm fast
after the first or second insertion, at three RX phases, at P = 6 and
P = 10: 312 cases, none with a block held. The last RX block came at a fill
of 16 to 24 at P = 6 and 16 to 53 at P = 10, and the lowest fill before the
unit's own idle blocks landed was 8. With the timeout raised to 24 cycles in
a throwaway copy of the RTL, 5 of 78 cases at P = 6 failed with ``error
block after 79 error and 2 idle blocks that followed an RX reset, so a block
was held``, so the check sees the hazard and 11 cycles leave about 12 to
spare.

Latency
-------

The workload run measures every block at the nominal fill. The phase of the
RX line against the TX line decides the longest block, and 200 ppm moves it
by only about 7 ns in a run, so the RX start was swept over a codeword. On
release 1.4's sources, starts of 0 to 110 ns in 2 ns steps gave the largest
figure at 48 ns (203.6), the phase of the 145 ns start that the bench uses
(203.7). The stages of the longest blocks were read with a probe that is not
part of the bench, at P = 6 (mean / longest block, in core cycles):

======================================  ==============  ==============
Stage                                   Release 1.3     Release 1.4
======================================  ==============  ==============
RX port to the gearbox's beat           8.0 / 7.3       7.0 / 7.7
Decoder D                               140             140
RX transcoder                           6.6 / 8         6.6 / 7
Fill-word unit                          2               2
Elastic buffer, read included           22.5 / 26       23.0 / 32
TX transcoder                           6.3 / 13        4.5 / 6
Encoder, TX gearbox                     3.2             3.2
TX FIFO and output                      6.9 / 6.3       6.9 / 6.1
Total                                   195.4 / 205.7   193.1 / 203.7
======================================  ==============  ==============

The longest blocks are written at the top of the fill swing, 16 to 19
blocks. In release 1.3 they then waited through the TX parity in a full
transcoder window; with the earlier fetch that wait moved into the elastic
buffer. The verdict margin, the least over all phases, rose from 2 to 3
cycles at P = 6 and stayed at 3 at P = 10. Cuts that were tried and not
kept: the TX FIFO's output register (1.2 cycles, but the verdict margin at P
= 10 fell to 1 cycle), a register after the elastic buffer's marking (1.2
cycles, about 17 gate levels in one cycle), a TX FIFO target of 6 (underran
at start-up) and an encoder bypass (92 cycles a codeword).

======================  ===========  ===============
Figure at P = 6         Release 1.3  Release 1.4
======================  ===========  ===============
Mean                    195.8        193.1
Longest block           205.9        203.7 (missed)
Mean at P = 10          197.6        196.9
Longest at P = 10       209.2        208.0
======================  ===========  ===============

Source checks
-------------

``make bench mutants coverage model unit regfile-derate`` at commit 9a6ce71::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 14 s
   PASS  bench        16 of 16 items passed, 308 s
   figures: bench_latency_cycles=194 bench_latency_max_cycles=204 bench_codeword_cycles=91
   PASS  mutants      2 of 2 items passed, 446 s
   PASS  coverage     3 of 3 items passed, 322 s
   PASS check_regfile_derate: every register file setup and hold check carries the 10% derate

Mutants were caught 30 of 30 and 20 of 20 in control logic, and coverage
was 99.525% of lines (1,256 of 1,262) and 99.265% of branches (540 of 544).
The model's 81 tests and the 10 unit benches at P = 6 passed, and the
changed or tag-carrying units (async FIFO, decoder, fill-word, lock, RS
encoder, RX transcoder, TX path) at P = 8 and 10 too. The top-level runs
took 25 s of CPU together. ``.ci/run`` on a clean clone of b68fdce, with an
empty HOME and pinned to CPUs 8 to 14 at seven threads beside the layout,
gave ``test: 2 passed, 0 failed`` in 33 minutes.

First layout
------------

``make route`` and then ``make final`` at commit 9a6ce71, at eight threads
pinned to CPUs 0 to 7, from synthesis through the ECO and swap stages. The
hand-off views and the sign-off run are not part of this record.

==============  ========  ====================================================
Stage           Time      Result
==============  ========  ====================================================
Synthesis       494 s     80,733 cells, 11,546 um2 of standard cells (release
                          1.2: 80,769 and 11,483)
Floorplan       171 s
Global place    970 s
Detailed place  279 s     setup -33.5 ps before the tree, in the root count
Clock trees     938 s     setup -73.2 ps and hold -69.3 ps before repair,
                          +40.1 ps and +9.8 ps after; 2,024 hold buffers
                          (release 1.2: 1,566); 186 spare flops held
Global route    934 s     no overflow (M2 51%, M3 48%); 327 hold buffers;
                          setup +40.1 ps at the flow's 40 ps margin
Detailed route  3,293 s   0 violations after 3 optimization passes, 562,559
                          um of wire, 855,434 vias (release 1.2: 5,696 s)
Finish and GDS  419 s     setup +15.5 ps at SS, hold +1.5 ps, 0 setup and 0
                          hold violations, 3 pins over their slew limit
ECO             3,347 s   13 cells to SLVT, 143 cells new or resized, 286
                          nets changed, all 83,877 nets routed again, 0
                          violations; setup -55.9 ps at SS (10 endpoints),
                          hold +16.9 ps at SS and +7.0 ps at FF
Swap            574 s     0 drivers to SLVT for slew, 114 cells to SLVT for
                          setup; setup +7.3 ps, hold +7.0 ps, 0 pins over
                          their slew limit
==============  ========  ====================================================

The routed block reads close to release 1.2's at the same point, which the
ECO stage read at setup +10.7 ps and hold +0.8 ps at FF, with 13 nets split
for slew. The worst setup path is again in the root count
(``u_root_count.term[1][0]`` to ``root_flags[31]``), and the worst hold path
ends in the Chien search. The register file hold checks now carry 55 ps,
which accounts for part of the 458 more hold buffers; the path from the RX
FIFO's write pointer into its macro holds with 5.2 ps. The new logic (the
RX FIFO's macro into the gearbox's bit ring, the TX fetch decision, the lock
unit's epoch compare and the fill-word unit's admission timer) is not among
the worst paths of the finish report.

.. image:: release_1_4_first_layout.png

The picture is the routed block (``5_route.odb``), cells shaded by unit,
from ``scripts/layout_picture``.

The ECO's new route on the guides cost 79 ps of setup at SS against the
routed block (+23.9 ps after its own SLVT round, -55.9 ps after the route),
where release 1.2's cost 6 ps, and the swap stage won it back with 114
cells to SLVT, against 13 in release 1.2. The failing paths after the ECO
were not read in this run; they are the first thing to read in the
release-candidate run, together with the SLVT share.

What was not run: ``scripts/check_targets``, the hand-off views and the
sign-off run, so no figure of this record is signed
off, and slack rests on the typical-only register file views. The views in
``views/`` and the record in ``runs/signoff.csv`` are still release 1.2's.
