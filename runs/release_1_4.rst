Release run of release 1.4
==========================

The release run of release 1.4: one ``make signoff`` on a clean clone of
main at commit 94ac55f, with an empty ``build/``, at eight threads pinned to
CPUs 0 to 7 (``RTM_CPUS=0-7 RTM_THREADS=8``), from a folder whose parent
holds the locked files. No ``SIGNOFF_ARGS`` was given and no step was
started by hand: the run went from synthesis through the repair stage, the
hand-off views, the sign-off run, ``scripts/check_targets``,
``scripts/handoff_check`` and ``scripts/check_regfile_derate`` in the order
that ``make signoff`` runs them, and ended with status 0. It started at
00:39:36 UTC and ended at 03:34:35 UTC, 2 h 55 min. Nothing else ran on the
machine beside it but the layout picture at its end.

Stages
------

==============  ========  ====================================================
Stage           Time      Result
==============  ========  ====================================================
Synthesis       281 s     80,733 cells (sign-off counts 80,723); netlist equal
                          to the candidate's but for the build folder's path
Floorplan       98 s
Global place    624 s     spares placed and fixed before it
Detailed place  203 s
Clock trees     661 s
Global route    598 s     no overflow
Detailed route  2,192 s   0 violations
Finish and GDS  296 s     setup +15.5 ps at SS; final report equal to the
                          candidate's
ECO             2,504 s   8 nets split, 13 cells to SLVT, 143 cells new or
                          resized, 286 nets changed, all 83,877 nets routed
                          again; setup -55.9 ps at SS, hold +16.9 ps at SS
                          and +7.0 ps at FF
Swap            311 s     0 drivers to SLVT for slew, 114 cells to SLVT for
                          setup; setup +7.3 ps, hold +7.0 ps, 0 pins over
                          their slew limit
Repair          578 s     2 nets routed again in one round, no marker of a
                          routed net (13 of untouched nets alone, present
                          before)
Hand-off        about     11 views; ``PASS handoff``
                6 min
Sign-off        1,118 s   ``SIGNOFF OPEN``, the latency goal alone open
Own checks      about     ``scripts/check_targets``, ``scripts/handoff_check``
                11 min    and ``scripts/check_regfile_derate`` pass
==============  ========  ====================================================

The flow stages through repair took 2 h 19 min, 25 min less than the
candidate's through swap alone; the stages ran alone on the machine, where
the candidate shared it with ``.ci/run``. The ECO's and the swap stage's
printed figures, and the final reports of the finish, ECO, swap and repair
stages, are equal to those of release 1.4's release-candidate run (run
record Release 1.4 candidate) once the build folder's path is taken out.

Sign-off
--------

The sign-off run, as ``make signoff`` prints it (notes left out but the open
item's)::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 34 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    6 of 6 items passed, 43 s
   PASS  grid         7 of 7 items passed, 58 s
   PASS  design       14 of 14 items passed, 83 s
   PASS  equiv        6 of 6 items passed, 93 s
   PASS  crossings    9 of 9 items passed, 146 s
   PASS  lvs          7 of 7 items passed, 278 s
   PASS  parasitics   3 of 3 items passed, 280 s
   PASS  electrical   13 of 13 items passed, 280 s
   PASS  slack        36 of 36 items passed, 281 s
   PASS  corners      11 of 11 items passed, 281 s
   PASS  macros       15 of 15 items passed, 687 s
   PASS  bench        16 of 16 items passed, 690 s
   PASS  coverage     3 of 3 items passed, 711 s
   PASS  constrained  19 of 19 items passed, 734 s
   PASS  clocks       28 of 28 items passed, 734 s
   PASS  exceptions   3 of 3 items passed, 734 s
   PASS  sdc          23 of 23 items passed, 734 s
   PASS  power        6 of 6 items passed, 774 s
   PASS  gatesim      20 of 20 items passed, 807 s
   PASS  drc          3 of 3 items passed, 811 s
   PASS  mutants      2 of 2 items passed, 854 s
   PASS  ir           2 of 2 items passed, 907 s
   PASS  routing      6 of 6 items passed, 921 s
   PASS  rtl          7 of 7 items passed, 1117 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        3 of 4 items passed, 0 s
           fail bench_latency_max_cycles: 204 (at most 200) [open: 204 against 200 core cycles at P = 6 ...]
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN oshogbo_rtm (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, faults

The delivered views equal the six that the run built from its block
(rebuilt 6 of 6), and the run's figures equal ``runs/signoff.csv`` (record
18 of 18). The one open item is the latency goal listed in
``signoff/pending``: the longest block takes 204 core cycles against the
bound of 200. Of the 111 figures in the run's ``report.json``, 110 equal the
candidate's second sign-off; the other is the time of the rtl check's
simulation (17.2 s against 19.6 s).

Figures
-------

================================  ================================================
Figure                            Value
================================  ================================================
Setup at SS                       +7.3 ps func, +380.4 ps shift
Hold at FF                        +7.0 ps func and shift
Register file pins, func          setup +82.9 ps at SS, hold +9.5 ps at FF
Register file pins, shift         setup +4,141.8 ps at SS, hold +9.5 ps at FF
Cells                             80,723 after synthesis, 74,391 logic cells,
                                  85,097 placed; utilization 49.0%
Wire                              562,716 um, 856,101 vias
IR drop                           1.62% worst rail, 11.3 mV (estimate)
Power, typical corner             107.6 mW, 71.5 mW of it the register files
                                  (estimate)
Latency, RX port to TX port       mean 194, longest block 204 core cycles
                                  (bound 200, missed)
RTL against the final netlist     238 of 25,758 compare points on 20,000
                                  random cycles, 0 differences
================================  ================================================

The register file figures are ``scripts/handoff_check``'s plain STA of the
views of this block with the constraints' 10% check derate (55 ps of setup
and of hold); its twelve worst setup and hold figures per mode and corner
equal sign-off's to 0.01 ps. ``scripts/check_targets``::

   PASS check_floorplan: outline, keep-out, utilization, pins and layers (23 s)
   PASS scan_shift: 16 chains shift 8103 flops, longest 583, 186 spare flops exempt (153 s)
   PASS reset_xcheck: no unknown sample in 500 ns after reset, tx_data 0/452, ring_out_valid 0/50, ring_out_data 0/50 (127 s)
   PASS clock_report: insertion core_clk 299.2 rx_clk 84.9 tx_clk 86.1 ps, skew core_clk 76.9 rx_clk 11.5 tx_clk 12.5 ring_clk 19.1 ps, group codeword_buffer -35.4 ps, group elastic_buffer -37.9 ps, group fifo_core_side 0.3 ps, hold 1.48%, SLVT 1.75%, func clock slew unlimited, shift clock slew unlimited (270 s)

Its floorplan check traced revision 0x200 and found 71 spare clusters of
1,322 cells (1.58% of the other standard cells), every cell within 14.8 um
of a cluster centre. ``scripts/check_regfile_derate`` read 55 ps of setup
and of hold at SS and FF for each register file in both built SDC views.

SHA-256 of the views that are not committed (``build/handoff/sha256.txt``),
equal to the candidate's but for the GDS and SPEF dates::

   7ec1c9f0c8e3c1b5297ab1bccb348b27fa8a14f9cf6b3a7320c07dabb7933791  oshogbo_rtm.gds
   3ecf2b4294554bba23abbfa61333d63a8f1039bcc7126092f2d7b5dfad189e6f  oshogbo_rtm.gds without its dates
   8d9d6938db43497a00c53a940c66df3e8e86eed6f6d6acd8a710bd070ec73d16  oshogbo_rtm.v
   283815c79480eba37be9fc43f311eec5e6eb4de6516289a10dc3cb3db8df4b56  oshogbo_rtm_SS.spef without its *DATE line

.. image:: release_1_4.png

The picture is the repaired final block of this run, cells shaded by unit,
from ``scripts/layout_picture``; it is byte-equal to the candidate's.

What was not run
----------------

Release 1.4 is not signed off: ``SIGNOFF OPEN`` stands on the latency goal,
a missed target that no change of this release meets. No other run of the
flow was made beside this one, and ``.ci/run`` was not run again, since no
file that ``make test`` reads changed after commit b17e7b6, where it passed.
