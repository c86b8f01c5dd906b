Fourth release-candidate run
============================

The fourth release candidate is the first whole run of release 1.2: one
``make signoff SIGNOFF_ARGS=--record`` on a clean clone of main at commit
f5b8175, with an empty ``build/``, at eight threads pinned to CPUs 0 to 7
(``RTM_CPUS=0-7 RTM_THREADS=8``), from a folder whose parent holds the
locked files. It carries the revision register, the 71 spare-cell clusters
and the skew schedule of run record Spare cells and revision register.
Nothing else ran on CPUs 0 to 7 up to the end of the swap stage.

The flow stages ran as ``make signoff`` calls them. Once the swap stage had
written the final block, ``make`` was stopped as it began
``scripts/handoff``, and the four steps that it would have run one after
the other were started by hand on the same block in the same clone:
``scripts/handoff``, ``signoff run signoff/oshogbo_rtm.toml --record --out
build/signoff/oshogbo_rtm`` and ``scripts/check_targets`` side by side, and
``scripts/handoff_check`` after the first two, so that the run ended 39
minutes after the swap stage rather than about an hour (5 h 33 min from
its start). The commands and
their arguments are those of the ``signoff`` target. The release run makes
them through ``make signoff`` unchanged.

Its sign-off run gives ``SIGNOFF PASS`` with the lock check passing, and
``scripts/check_targets``, ``scripts/handoff`` and ``scripts/handoff_check``
pass on its final block. Its views are the ones delivered in ``views/``, and
its ``--record`` wrote ``runs/signoff.csv``. The picture
(``release_candidate_4.png``) shows its final block: the cells shaded by
unit, the register files, the keep-out and the pin edges.

Stages
------

==============  ========  ==================================================
Stage           Time      Result
==============  ========  ==================================================
Synthesis       697 s     80,769 cells
Floorplan       207 s
Global place    1,241 s   spares placed and fixed before it
Detailed place  475 s
Clock trees     1,537 s   setup -27.2 ps and hold -56.9 ps before repair,
                          +41.4 ps and +7.5 ps after; 1,566 hold buffers;
                          186 spare flops held
Global route    1,205 s   no overflow; 272 hold buffers
Detailed route  5,022 s   0 violations
Finish and GDS  517 s     548,221 um of wire
ECO             5,995 s   13 nets split, 0 cells to SLVT, 125 cells new or
                          resized, 250 nets changed, all 82,244 nets routed
                          again, 0 violations (1 h 18 min, 30.5 GB peak);
                          setup +4.6 ps at SS, hold +25.8 ps at SS and
                          +8.5 ps at FF
Swap            699 s     0 drivers to SLVT for slew, 13 cells to SLVT for
                          setup; setup +17.9 ps, hold +8.5 ps, 0 pins over
                          their slew limit
Sign-off        2,073 s   SIGNOFF PASS: 28 passed, 5 not applicable
==============  ========  ==================================================

The times are the flow's own, per stage. The stages add up to 4 h 53 min
to the start of the sign-off run, 27 minutes less than the third release
candidate, most of it in the two detailed routes.

The ECO read the routed block at setup +10.7 ps and hold +12.1 ps at SS and
hold +0.8 ps at FF, split 13 nets whose extracted slew was over 85% of the
limit (the worst ``net8275`` at 319.4 ps, 19 of its 36 loads moved behind a
BUFx8), swapped no cell to SLVT, and routed all nets again on their guides
to 548,274 um of wire and 854,358 vias. The swap stage then read the routed
block with its extracted parasitics::

   swap: round 1, 0 drivers swapped
   swap: SLVT round 1, 13 cells swapped, setup WNS 17.9 ps, hold WNS 8.5 ps
   swap: SLVT round 2, 0 cells swapped, setup WNS 17.9 ps, hold WNS 8.5 ps
   swap: 0 pins over their slew limit, setup WNS 17.9 ps, hold WNS 8.5 ps

Sign-off
--------

The sign-off run on the final block::

   signoff 1.6d: oshogbo_rtm (block, asap7)
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 82 s
   PASS  size         2 of 2 items passed, 94 s
   PASS  design       14 of 14 items passed, 95 s
   PASS  structure    6 of 6 items passed, 110 s
   PASS  grid         7 of 7 items passed, 137 s
   PASS  equiv        6 of 6 items passed, 304 s
   PASS  bench        16 of 16 items passed, 336 s
   PASS  macros       15 of 15 items passed, 394 s
   PASS  crossings    9 of 9 items passed, 407 s
   PASS  coverage     3 of 3 items passed, 414 s
   PASS  electrical   13 of 13 items passed, 501 s
   PASS  parasitics   3 of 3 items passed, 506 s
   PASS  slack        36 of 36 items passed, 515 s
   PASS  corners      11 of 11 items passed, 519 s
   PASS  lvs          7 of 7 items passed, 656 s
   PASS  power        6 of 6 items passed, 942 s
   PASS  constrained  19 of 19 items passed, 1126 s
   PASS  clocks       28 of 28 items passed, 1126 s
   PASS  exceptions   3 of 3 items passed, 1126 s
   PASS  sdc          23 of 23 items passed, 1127 s
   PASS  gatesim      20 of 20 items passed, 1268 s
   PASS  ir           2 of 2 items passed, 1383 s
   PASS  drc          3 of 3 items passed, 1522 s
   PASS  routing      6 of 6 items passed, 1561 s
   PASS  mutants      2 of 2 items passed, 1588 s
   PASS  rtl          7 of 7 items passed, 2073 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS oshogbo_rtm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check compared the project's limits with the locked copy and
passed, the first run of the record to do so. The rebuilt check had no view
to compare, since the views are delivered from this run; the record check
wrote ``runs/signoff.csv`` instead of comparing it. The other three checks
had nothing to judge (no frozen item, no antenna rule in the kit, no
hardened block, no fault listed). The sign-off command needed no
``[[allow]]`` entry for the spare cells.

Figures of the sign-off run (``runs/signoff.csv``): setup +17.9 ps at SS in
func and +464.6 ps in shift, hold +8.5 ps at FF in both modes (+25.8 ps
at SS); 0 router violations, 0 DRC markers judged (the deck ran on 65 of
the die's 325 windows, and 25,560 markers in 15 rules that stock blocks
break too are not judged), LVS clean; IR drop 1.62%; 107.4 mW at the
typical corner, 71.5 mW of it in the register files; 80,769 cells after
synthesis, 74,408 logic cells, 83,406 placed cells, 12,118 um2 of standard
cells; utilization 48.7%; 548,274 um of wire and 854,358 vias; clock skew
56.1 ps and clock slew 40.4 ps in the command's own clock figures; coverage
99.5% of lines and 99.0% of branches; mutants 100% caught, in control too.
The rtl check left 1,024 of 25,947 compare points to 20,000 random cycles
(no difference). Slack, IR drop and power
rest on the typical-only register file views and are estimates.

Worst endpoints
---------------

From the sign-off run's timing reports on the final block, at the binding
corner (setup at SS, hold at FF). Shift's setup binds on the reset paths'
maximum delay, and its hold paths are the same as func's.

=====  =====  =========  =========================================  =================================================================
Mode   Check  Slack      Start point                                End point
=====  =====  =========  =========================================  =================================================================
func   setup  +17.9 ps   u_decoder.u_root_count.term[5][4]          u_decoder.u_root_count.root_flags[3]
func   setup  +21.1 ps   u_decoder.u_root_count.term[9][9]          u_decoder.u_root_count.root_flags[1]
func   setup  +22.6 ps   u_decoder.u_root_count.term[6][1]          u_decoder.u_root_count.root_flags[23]
func   setup  +23.3 ps   u_decoder.u_root_count.term[14][8]         u_decoder.u_root_count.root_flags[22]
func   setup  +23.3 ps   u_decoder.u_root_count.term[6][4]          u_decoder.u_root_count.root_flags[4]
func   hold   +8.5 ps    u_decoder.u_syndromes.out_syndromes[142]   u_decoder.u_syndromes.out_syndromes[252]
func   hold   +8.7 ps    u_decoder.u_syndromes.out_syndromes[20]    u_decoder.u_key_equation.g_cell_group[0].delta_held[2][0]
func   hold   +8.9 ps    u_gearbox_lock.ring[4][15]                 u_gearbox_lock.ring[2][60]
func   hold   +9.3 ps    u_decoder.u_syndromes.out_syndromes[174]   u_gearbox_lock.aborting
func   hold   +9.4 ps    u_decoder.u_key_equation.out_tag[2]        u_decoder.u_root_count.tag[1]
shift  setup  +464.6 ps  u_core_reset.stage[1]                      u_rx_fifo.u_read_reset_seen.first_stage
shift  setup  +516.0 ps  u_core_reset.stage[1]                      u_tx_fifo.u_write_reset_seen.first_stage
shift  setup  +530.2 ps  u_core_reset.stage[1]                      u_config_sync.u_core_reset_seen.first_stage
shift  setup  +700.1 ps  u_tx_reset.stage[1]                        u_tx_fifo.u_read_reset_seen.first_stage
shift  setup  +701.2 ps  u_snapshot_sync.held[8]                    u_snapshot_sync.ring_counters[8]
shift  hold   +8.5 ps    u_decoder.u_syndromes.out_syndromes[142]   u_decoder.u_syndromes.out_syndromes[252]
shift  hold   +8.7 ps    u_decoder.u_syndromes.out_syndromes[20]    u_decoder.u_key_equation.g_cell_group[0].delta_held[2][0]
shift  hold   +8.9 ps    u_gearbox_lock.ring[4][15]                 u_gearbox_lock.ring[2][60]
shift  hold   +9.3 ps    u_decoder.u_syndromes.out_syndromes[174]   u_gearbox_lock.aborting
shift  hold   +9.4 ps    u_decoder.u_key_equation.out_tag[2]        u_decoder.u_root_count.tag[1]
=====  =====  =========  =========================================  =================================================================

The setup paths are the root count's term-to-flag compares, as in every
pass. At SS the worst hold is +25.8 ps, ``u_tx_transcoder.out_symbols[39]``
to ``u_rs_encoder.parity[180]``. No register file pin and no spare cell is
among the worst endpoints.

Own scripts
-----------

``scripts/check_targets`` on the final block::

   PASS check_floorplan: outline, keep-out, utilization, pins and layers (59 s)
   PASS scan_shift: 16 chains shift 8166 flops, longest 588, 186 spare flops exempt (246 s)
   PASS reset_xcheck: no unknown sample in 500 ns after reset, tx_data 0/452, ring_out_valid 0/50,
     ring_out_data 0/50 (172 s)
   PASS clock_report: insertion core_clk 291.6 rx_clk 82.4 tx_clk 85.4 ps, skew core_clk 58.0 rx_clk 10.1
     tx_clk 12.8 ring_clk 27.8 ps, group codeword_buffer -29.8 ps, group elastic_buffer -42.9 ps, group
     fifo_core_side -8.4 ps, hold 1.17%, SLVT 1.35%, func clock slew unlimited, shift clock slew unlimited
     (450 s)

The clock report's lines on the routed block (extracted parasitics, SS)::

   core_clk insertion 224.6 to 291.6 ps over 7795 sinks, latest at u_tx_fifo.write_gray[2]
   rx_clk insertion 64.5 to 82.4 ps over 105 sinks, latest at u_rx_fifo.u_memory.u_macro
   tx_clk insertion 68.4 to 85.4 ps over 175 sinks, latest at u_tx_fifo.u_memory.u_macro
   core_clk skew 58.0 ps over 7777 unscheduled flops, from u_decoder.u_syndromes.accumulator[29] to u_tx_fifo.write_gray[2]
   rx_clk skew 10.1 ps over 104 unscheduled flops, from u_rx_fifo.u_read_reset_seen.q to spare_60_b_flop_rx_clk_2
   tx_clk skew 12.8 ps over 174 unscheduled flops, from spare_59_b_flop_tx_clk_3 to u_tx_output.tx_data[4]
   ring_clk skew 27.8 ps over 297 unscheduled flops, from u_ring_node.ring_out_data[4] to spare_52_b_flop_ring_clk_2
   group codeword_buffer on core_clk, 8 clock pins, planned -50.0 ps, routed -29.8 ps
   group elastic_buffer on core_clk, 8 clock pins, planned -50.0 ps, routed -42.9 ps
   group fifo_core_side on core_clk, 2 clock pins, planned 0.0 ps, routed -8.4 ps
   1950 hold buffers take 142.2 of 12118.4 um2 of standard cells
   1130 of 83406 standard cells are SLVT

The spare flops are sinks of their trees and count in these figures: the
rx_clk, tx_clk and ring_clk skews each end at a spare flop. The core_clk
skew, 88.4 ps on the tree stage's placement estimates, is 58.0 ps routed
(release 1.1: 59.3 ps), and the insertion delay 291.6 ps (313.7 ps).

Spare cells and revision register
---------------------------------

The floorplan and scan check's lines on the final block::

   spares: 71 clusters of 1322 cells, 16 revision partners
   spares: flops 142 core_clk, 4 rx_clk, 4 tx_clk, 36 ring_clk
   spares: 189.6 um2, 1.59% of the 11928.8 um2 of other standard cells
   spares: utilization 49.1% without the spare cells, 49.7% with them
   spares: every standard cell within 14.9 um of a cluster centre
   lock_lost: lock unit at (180.6, 57.6) um, nearest free core_clk flop in spare_32 at 10.5 um
   lock_lost: snapshot core side at (185.6, 75.9) um, nearest free core_clk flop in spare_45 at 8.6 um
   lock_lost: snapshot ring side at (185.2, 79.0) um, nearest free ring_clk flop in spare_45 at 10.9 um
   lock_lost: read multiplexer at (178.7, 117.9) um, nearest free ring_clk flop in spare_68 at 8.9 um
   revision: 0x00000100 from rtl/rtm_pkg.sv, base-layer revision 1, metal revision 0

Each lock_lost line goes on to give 2 free flops and 14 free gates in that
cluster. Every revision bit is traced from its tie cell through the read
multiplexer to its ``ring_out_data`` flop, with its partner 0.16 um from
it. The utilization here counts the final block's cells, with the tree,
the hold buffers and the ECO's buffers; the check's 48% setting is the
floorplan's, on the scan netlist. The spare share is 1.59% of the final
block's other standard cells (1.62% of the global placement's).

Hand-off views
--------------

``scripts/handoff`` on the final block::

   handoff: GDS and netlist copied, 8352 scan flops
   handoff: abstract written, 244.080 x 122.040 um, obstructions on M1 to M7 open over the 30.510 x 30.510 um keep-out
   handoff: oshogbo_rtm_func.sdc has 812 commands
   handoff: oshogbo_rtm_shift.sdc has 8977 commands
   handoff: func model at SS written, VDD at 0.63 V, 259 signal pins related to VDD and VSS
   handoff: func model at FF written, VDD at 0.77 V, 259 signal pins related to VDD and VSS

The 8,352 scan flops of the netlist are the 8,166 chained flops and the
186 spare flops, which are scan flops off the chains. Each timing model was
written in a session of its own with one corner's SPEF and without the 134
``set_driving_cell`` commands. ``scripts/deliver_views`` copied the LEF,
the three Liberty models and the two SDC files into ``views/``.

SHA-256 of the views that are not committed (``build/handoff/sha256.txt``)::

   7d6515c74717fd855e23354617deca14bbe78cb9b65ea84fc55e932b61258ba9  oshogbo_rtm.gds
   92d60259a3ae22c94df8f4426615ed200145512034a86899f1bb9170fa81aa42  oshogbo_rtm.v
   3f6f8325d9a24f5581a7a0a8adaf8ad29fbd40c412656341973f1b7138432f90  oshogbo_rtm_SS.spef without its *DATE line

The SPEF of each corner is a copy of one extraction, so TT and FF have the
same checksum; with its ``*DATE`` line the file's checksum changes with
every build.

``scripts/handoff_check`` timed the built views in plain OpenSTA against
the sign-off run's report::

   mode   corner check         sta    signoff difference
   func   SS     setup       17.85      17.85      +0.00
   func   SS     hold        25.76      25.76      +0.00
   func   TT     setup      279.55     279.55      +0.00
   func   TT     hold        16.21      16.21      +0.00
   func   FF     setup      414.52     414.53      -0.01
   func   FF     hold         8.48       8.48      +0.00
   shift  SS     setup      464.60     464.60      +0.00
   shift  SS     hold        25.76      25.76      +0.00
   shift  TT     setup      603.82     603.82      +0.00
   shift  TT     hold        16.21      16.21      +0.00
   shift  FF     setup      683.66     683.66      +0.00
   shift  FF     hold         8.48       8.48      +0.00
   PASS handoff_compare: every mode and corner within 2.0 ps of sign-off

With the ``[[rebuilt]]`` entries added to the configuration and the views
copied into ``views/``, ``signoff run --only rebuilt`` on this run's
``build/handoff`` passed 6 of 6 items; that shows only that the entries
find their files, since the views were copied from that folder.

What is left
------------

Nothing of the targets. The release run, one clean ``make signoff`` with
the ``[[rebuilt]]`` entries that compare the committed views, is still to
be made. The standing weaknesses are those of every run: the drc check
covers 65 of the die's 325 windows, the LEF abstract has no antenna data,
and slack, IR drop and power through the register files rest on their
typical-only views.
