Release 1.4 candidate
=====================

The release-candidate run of release 1.4: ``make signoff
SIGNOFF_ARGS=--record`` on a clean clone of main at commit 2a1a782, with an
empty ``build/``, at eight threads pinned to CPUs 0 to 7 (``RTM_CPUS=0-7
RTM_THREADS=8``), from a folder whose parent holds the locked files. Before
its sign-off run began, the clone was brought to commit bd2bd4b, which adds
the register file pin report to ``scripts/handoff_check`` (commit 6f1757a)
and mends documents, and changes no flow input. Its sign-off run failed on three checks, and the block was
then mended and judged again in the same clone, as the sections below
record:

1. ``rebuilt``: the delivered views were still release 1.2's, as expected of
   a first run of new base layers.
2. ``crossings``: an entry of the sign-off configuration named two FIFO
   pointer bits that release 1.4's netlist keeps in other flops (commit
   998b648 mends the entry).
3. ``routing``: one corner spacing marker that the router had not reported
   (commit b17e7b6 adds the repair stage that routes its two nets again).

Beside it, on CPUs 8 to 14, ran ``.ci/run`` on a clean clone of commit
bd2bd4b (test: 2 passed, 0 failed, 28 min 51 s), and later the probes of
the ECO's paths, the layout picture and ``scripts/integration_data``.

Stages
------

==============  ========  ====================================================
Stage           Time      Result
==============  ========  ====================================================
Synthesis       414 s     80,733 cells (sign-off counts 80,723)
Floorplan       150 s
Global place    930 s     spares placed and fixed before it
Detailed place  282 s
Clock trees     895 s     setup -73.2 ps and hold -69.3 ps before repair,
                          +40.1 ps and +9.8 ps after
Global route    659 s     no overflow
Detailed route  2,542 s   0 violations
Finish and GDS  343 s     setup +15.5 ps at SS, hold +1.5 ps, 3 pins over
                          their slew limit
ECO             3,222 s   8 nets split, 13 cells to SLVT, 143 cells new or
                          resized, 286 nets changed, all 83,877 nets routed
                          again; setup -55.9 ps at SS (10 endpoints), hold
                          +16.9 ps at SS and +7.0 ps at FF
Swap            407 s     0 drivers to SLVT for slew, 114 cells to SLVT for
                          setup; setup +7.3 ps, hold +7.0 ps, 0 pins over
                          their slew limit
Hand-off        about     11 views; ``PASS handoff``
                10 min
Sign-off        about     ``SIGNOFF FAIL``: 25 passed; failed: crossings,
                40 min    routing, rebuilt; open: goals
Repair          652 s     2 nets routed again in one round, no marker of a
                          routed net; setup +7.3 ps
==============  ========  ====================================================

The flow stages through swap took 2 h 44 min. Every stage printed the
figures of the first layout of release 1.4 (run record Release 1.4 sources
and first layout, commit 9a6ce71), which ran the same flow inputs at the
same thread count: the clock-tree repair, the finish report, the ECO's
figures and the swap's are equal.

The ECO's lost setup
--------------------

The ECO read the routed block at setup +15.5 ps, split 8 nets whose
extracted slew was over 85% of the 320 ps limit, swapped 13 cells to SLVT
(setup +23.9 ps on placement parasitics), and then read -55.9 ps after
routing every net again. The ten failing endpoints after its route, read
on its block with its own extracted parasitics, are all root-count flags
(``u_decoder.u_root_count.root_flags``), nine of them launched from
``term[3][3]``. The worst path, to ``root_flags[28]`` (-55.9 ps), runs
through ``rtm_split_1``, a ``BUFx4f_ASAP7_75t_R`` that the split put at the
centre of 12 of ``net9591``'s 22 loads, 52 um from the net's driver
(``place9608``, a ``BUFx10``)::

   place9608/Y     (BUFx10_ASAP7_75t_L)    37.2 fF   slew  56.1 ps   37.4 ps
   rtm_split_1/A                                     slew 124.7 ps   38.3 ps of wire
   rtm_split_1/Y   (BUFx4f_ASAP7_75t_R)    34.1 fF   slew 138.5 ps  105.4 ps
   _107692_/Y      (XNOR2x2_ASAP7_75t_R)                             85.4 ps

The same endpoint had +23.9 ps on the finished block before the ECO,
through another start point. The split sized the buffer by its load count
(16 loads or fewer take a ``BUFx4f``), not by the load's capacitance or the
path's slack, and its repair then saw the new nets on placement parasitics
only. The swap stage won the loss back: it put ``rtm_split_1`` and
``place9608`` among its 114 SLVT cells (setup +7.3 ps). The better cure
belongs in the split, which should size its buffer for the load and keep
the driver's threshold voltage on a critical net; it was not made in this
run, because it changes the ECO's result and would need the ECO and what
follows run again.

First sign-off
--------------

The sign-off run on the swap block (notes left out)::

   N/A   frozen       the configuration freezes nothing
   FAIL  rebuilt      0 of 6 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 33 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    6 of 6 items passed, 47 s
   PASS  grid         7 of 7 items passed, 64 s
   PASS  design       14 of 14 items passed, 123 s
   PASS  electrical   13 of 13 items passed, 237 s
   PASS  parasitics   3 of 3 items passed, 239 s
   PASS  slack        36 of 36 items passed, 242 s
   PASS  corners      11 of 11 items passed, 242 s
   PASS  lvs          7 of 7 items passed, 270 s
   FAIL  crossings    8 of 9 items passed, 368 s
   PASS  constrained  19 of 19 items passed, 476 s
   PASS  clocks       28 of 28 items passed, 476 s
   PASS  sdc          23 of 23 items passed, 476 s
   PASS  exceptions   3 of 3 items passed, 476 s
   PASS  equiv        6 of 6 items passed, 605 s
   PASS  coverage     3 of 3 items passed, 826 s
   PASS  bench        16 of 16 items passed, 951 s
   PASS  power        6 of 6 items passed, 1139 s
   PASS  macros       15 of 15 items passed, 1163 s
   PASS  ir           2 of 2 items passed, 1314 s
   PASS  gatesim      20 of 20 items passed, 1525 s
   PASS  drc          3 of 3 items passed, 1534 s
   PASS  mutants      2 of 2 items passed, 1603 s
   FAIL  routing      5 of 6 items passed, 1634 s
   PASS  rtl          7 of 7 items passed, 1823 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        3 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL oshogbo_rtm (not signed off): 25 passed; failed: crossings, routing, rebuilt; open: goals; not applicable: frozen, antenna, levels, faults, record

The failing items:

- ``rebuilt``: every delivered view differs from the one built from this
  block, since ``views/`` still held release 1.2's (for example the
  ``func`` SS model's core_clk arcs, 212.9 against 199.0 ps).
- ``crossings``: ``synchroniser/u_rx_fifo.write_pointer[6]: ...
  u_tx_fifo.write_pointer[6], u_rx_fifo.read_pointer[6]: matches no
  crossing``. In release 1.4's netlist the core_clk sides of both FIFOs keep
  ``read_gray[6]`` and ``write_gray[6]`` as flops of their own, which the
  Gray pointer entry takes, so the entry for bit 6 of a binary pointer now
  names only ``u_rx_fifo.write_pointer[6]`` and ``u_tx_fifo.read_pointer[6]``,
  which still cross (commit 998b648). The crossing and its synchronizer are
  unchanged.
- ``routing``: ``rules/Corner_Spacing/M3: 1 ... _070582_ and net11394 at
  179.271 44.484 um``. The ECO's detailed route had ended with no violation
  of its own.
- ``goals``: the listed miss, ``bench_latency_max_cycles`` 204 against 200.

``scripts/check_targets`` passed on the swap block (check_floorplan,
scan_shift, reset_xcheck, clock_report), and ``scripts/handoff_check``
passed with every mode and corner within 2.0 ps of sign-off.

Repair
------

The repair stage (``flow/orfs.sh repair``, commit b17e7b6) is the metal-only
stage on the swap block with ``eco/route_repair.tcl``, which names the two
nets of the marker. It destroyed their wires, routed them again on their
guides with every other net held, and its rule check in a 2 um window
around them found no marker of a routed net (13 markers of untouched nets
alone, present before). It took 652 s, of which the final report and GDS
about 5 minutes. The flow's final report of the repaired block reads setup
+7.3 ps at SS, as before. No cell, pin or other net changed.

Final sign-off
--------------

The views were then built again from the repaired block
(``scripts/handoff``, ``PASS handoff``), copied into ``views/`` by
``scripts/deliver_views``, and the sign-off run ``signoff run
signoff/oshogbo_rtm.toml --record`` judged the repaired block at commit
b17e7b6, followed by ``scripts/check_targets``, ``scripts/handoff_check``
and ``scripts/check_regfile_derate`` on the built SDC views, each started
by hand in the order that ``make signoff`` runs them::

   SIGNOFF OPEN oshogbo_rtm (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record

rebuilt (6 of 6), lock (3 of 3), crossings (9 of 9) and routing (6 of 6: 0
rule violations, 0 opens, 0 shorts) pass; every other check passes as in
the first sign-off. The one open item is the listed latency goal. The record
check wrote 16 figures to ``runs/signoff.csv`` and compared none, as a
recording run does. Its figures:

================================  ================================================
Figure                            Value
================================  ================================================
Setup at SS                       +7.3 ps func (root count,
                                  ``term[6][5]`` to ``root_flags[7]``),
                                  +380.4 ps shift
Hold at FF                        +7.0 ps func and shift
Slew                              0 pins over, worst 0.2692 ns at SS and
                                  0.2726 ns at FF
Register file pins, func          setup +82.9 ps at SS
                                  (``u_elastic_buffer.g_bank[0].u_low.u_macro/ren_in``),
                                  hold +9.5 ps at FF
                                  (``u_rx_fifo.u_memory.u_macro/wdata_in[30]``)
Register file pins, shift         setup +4,141.8 ps at SS, hold +9.5 ps at FF
                                  (the same pins)
Cells                             80,723 after synthesis, 74,391 logic cells,
                                  85,097 placed; utilization 49.0%
Wire                              562,716 um, 856,101 vias
IR drop                           1.48% VDD, 1.62% VSS (estimate)
Power, typical corner             107.6 mW, 71.5 mW of it the register files
                                  (estimate)
RTL against the final netlist     238 of 25,758 compare points on 20,000
                                  random cycles, 0 differences
================================  ================================================

The register file figures are ``scripts/handoff_check``'s plain STA of the
views of this block with the constraints' 10% check derate (55 ps of setup
and of hold); its twelve worst setup and hold figures agree with sign-off's
within 0.004 ps. ``scripts/check_targets``: insertion core_clk 299.2 ps,
rx_clk 84.9 ps, tx_clk 86.1 ps; skew core_clk 76.9 ps, rx_clk 11.5 ps,
tx_clk 12.5 ps, ring_clk 19.1 ps among unscheduled flops (limit 80 ps);
schedule groups -35.4, -37.9 and +0.3 ps against -50, -50 and 0; hold
buffers 1.48% of the standard-cell area; SLVT 1.75% of cells; 16 chains
shift 8,103 flops, longest 583; no unknown control output after reset. Its
floorplan check failed in this hand-started run, because it reads the
revision from ``RTM_RTL_DIR``, which ``make`` sets and the shell did not,
and so expected release 1.2's 0x100; run again with the variable set it
passes (``FLOORPLAN PASS``: revision 0x00000200 traced bit by bit, 71 spare
clusters of 1,322 cells, 1.58% of the other standard cells, every cell
within 14.8 um of a cluster centre).

SHA-256 of the views that are not committed (``build/handoff/sha256.txt``)::

   35149d64acab37f4ff9e71365f4aeb9ed550bc40f11a9f13c8b42bd38edc07ec  oshogbo_rtm.gds
   3ecf2b4294554bba23abbfa61333d63a8f1039bcc7126092f2d7b5dfad189e6f  oshogbo_rtm.gds without its dates
   8d9d6938db43497a00c53a940c66df3e8e86eed6f6d6acd8a710bd070ec73d16  oshogbo_rtm.v
   283815c79480eba37be9fc43f311eec5e6eb4de6516289a10dc3cb3db8df4b56  oshogbo_rtm_SS.spef without its *DATE line

.. image:: release_1_4_candidate.png

The picture is the repaired final block, cells shaded by unit, from
``scripts/layout_picture``.

What was not run
----------------

The release run, one ``make signoff`` on a clean clone of the commit that
delivers these views, with no step by hand. This record's block was judged
after three mends made in the clone between its steps, so it is a
candidate, not a release.
The release run was made afterwards at commit 94ac55f and gave the same
block, views and figures (run record Release run of release 1.4).
