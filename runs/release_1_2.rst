Release run of release 1.2
==========================

The release run of release 1.2 is one ``make signoff`` on a clean clone of
main at commit a263882, with an empty ``build/``, at eight threads pinned to
CPUs 0 to 7 (``RTM_CPUS=0-7 RTM_THREADS=8``), from a folder whose parent
holds the locked files. ``make`` ran every step of the ``signoff`` target
itself, one after the other: the flow stages, ``scripts/handoff``, the
sign-off run, ``scripts/check_targets`` and ``scripts/handoff_check``. No
step was made by hand, and no argument was added. It ran for 5 h 57 min and
ended without an error line from ``make``, which prints one for a failing
step (its exit status was not written to the log). Nothing else ran on CPUs
0 to 7.

Beside it, on CPUs 8 to 14 and sharing the machine's memory, ran: a trial
of the metal-only ECO stage on the fourth release candidate's block during
the floorplan, global place, detailed place, clock-tree and global-route
stages (run record Metal-only ECO trial), a DRC count on that block for
four minutes at the end of the global route and the start of the detailed
route, stopped for its memory, the same trial from the swap stage to the
second minute of the sign-off run, when its memory guard stopped it, and
again during ``scripts/check_targets`` and ``scripts/handoff_check``. The
layout picture and ``scripts/integration_data`` ran on CPU 14 during the
hand-off and the sign-off run.

Its sign-off run gives ``SIGNOFF PASS`` with the lock, rebuilt and record
checks passing: the views that ``make signoff`` built from this block equal
the ones delivered in ``views/`` from the fourth release-candidate run
(commit f5b8175), and each of its 17 recorded figures equals its value in
``runs/signoff.csv``. ``scripts/check_targets``, ``scripts/handoff`` and
``scripts/handoff_check`` pass on its final block. The picture
(``release_1_2.png``) shows its final block: the cells shaded by unit, the
register files, the keep-out and the pin edges. It is byte-equal to the
fourth release candidate's picture.

Stages
------

==============  ========  ==================================================
Stage           Time      Result
==============  ========  ==================================================
Synthesis       631 s     80,769 cells
Floorplan       224 s
Global place    1,238 s   spares placed and fixed before it
Detailed place  473 s
Clock trees     1,295 s   setup -27.2 ps and hold -56.9 ps before repair,
                          +41.4 ps and +7.5 ps after; 1,566 hold buffers;
                          186 spare flops held
Global route    1,253 s   no overflow; 272 hold buffers
Detailed route  5,696 s   0 violations
Finish and GDS  608 s     548,221 um of wire
ECO             6,364 s   13 nets split, 0 cells to SLVT, 125 cells new or
                          resized, 250 nets changed, all 82,244 nets routed
                          again, 0 violations (1 h 23 min, 30.5 GB peak);
                          setup +4.6 ps at SS, hold +25.8 ps at SS and
                          +8.5 ps at FF
Swap            524 s     0 drivers to SLVT for slew, 13 cells to SLVT for
                          setup; setup +17.9 ps, hold +8.5 ps, 0 pins over
                          their slew limit
Sign-off        1,698 s   SIGNOFF PASS: 30 passed, 4 not applicable
==============  ========  ==================================================

The times are the flow's own, per stage. The flow stages add up to 5 h
5 min, 12 minutes more than the fourth release candidate's, in the two
detailed routes (11 and 6 minutes more) less the clock trees (4 minutes
fewer); ``scripts/handoff`` then took 10 minutes. Every stage printed the
same results as the fourth release candidate: its logs differ from that
run's only in times, memory and the database checksum column of the flow's
stage summary. The final block's DEF is byte-equal to the candidate's; the
database files themselves differ in bytes and were not compared further.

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

The sign-off run on the final block, as ``make signoff`` printed it
(notes left out)::

   signoff 1.6d: oshogbo_rtm (block, asap7)
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 75 s
   PASS  size         2 of 2 items passed, 83 s
   PASS  structure    6 of 6 items passed, 91 s
   PASS  design       14 of 14 items passed, 113 s
   PASS  grid         7 of 7 items passed, 118 s
   PASS  crossings    9 of 9 items passed, 221 s
   PASS  equiv        6 of 6 items passed, 229 s
   PASS  bench        16 of 16 items passed, 285 s
   PASS  macros       15 of 15 items passed, 306 s
   PASS  coverage     3 of 3 items passed, 326 s
   PASS  parasitics   3 of 3 items passed, 365 s
   PASS  electrical   13 of 13 items passed, 365 s
   PASS  slack        36 of 36 items passed, 375 s
   PASS  corners      11 of 11 items passed, 375 s
   PASS  lvs          7 of 7 items passed, 496 s
   PASS  constrained  19 of 19 items passed, 872 s
   PASS  clocks       28 of 28 items passed, 873 s
   PASS  exceptions   3 of 3 items passed, 873 s
   PASS  sdc          23 of 23 items passed, 873 s
   PASS  power        6 of 6 items passed, 961 s
   PASS  gatesim      20 of 20 items passed, 1108 s
   PASS  drc          3 of 3 items passed, 1162 s
   PASS  mutants      2 of 2 items passed, 1242 s
   PASS  ir           2 of 2 items passed, 1290 s
   PASS  routing      6 of 6 items passed, 1477 s
   PASS  rtl          7 of 7 items passed, 1698 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS oshogbo_rtm: 30 passed; not applicable: frozen, antenna, levels, faults

The lock check compared the project's limits with the locked copy: ``0 of
1 locked files are missing or changed``. The rebuilt check compared the six
delivered views with the ones that ``scripts/handoff`` had built from this
block a few minutes before: the LEF and both SDC files are equal, and no
entry of the three Liberty models differs. The record check compared the
run's 17 recorded figures with ``runs/signoff.csv``, which the fourth
release candidate wrote, and each is equal to its recorded value. The other
four checks had nothing to judge: no frozen item, no antenna rule in the
kit, no hardened block, no fault listed.

Of the 108 figures in the sign-off report, 107 equal those of the fourth
release candidate's sign-off run; the one that differs is the bench's
simulation time (32.0 s against 34.8 s).

Figures of the sign-off run: setup +17.9 ps at SS in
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

   PASS check_floorplan: outline, keep-out, utilization, pins and layers (38 s)
   PASS scan_shift: 16 chains shift 8166 flops, longest 588, 186 spare flops exempt (169 s)
   PASS reset_xcheck: no unknown sample in 500 ns after reset, tx_data 0/452, ring_out_valid 0/50,
     ring_out_data 0/50 (122 s)
   PASS clock_report: insertion core_clk 291.6 rx_clk 82.4 tx_clk 85.4 ps, skew core_clk 58.0 rx_clk 10.1
     tx_clk 12.8 ring_clk 27.8 ps, group codeword_buffer -29.8 ps, group elastic_buffer -42.9 ps, group
     fifo_core_side -8.4 ps, hold 1.17%, SLVT 1.35%, func clock slew unlimited, shift clock slew unlimited
     (386 s)

Each line equals the fourth release candidate's but for the times. The
clock report's lines on the routed block (extracted parasitics, SS), the
same as that run's::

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

The floorplan and scan check's lines on the final block, the same as the
fourth release candidate's::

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
   handoff: shift model at SS written, VDD at 0.63 V, 259 signal pins related to VDD and VSS

Its lines are the fourth release candidate's, checksums aside. The 8,352 scan flops of the netlist are the 8,166 chained flops and the
186 spare flops, which are scan flops off the chains. Each timing model was
written in a session of its own with one corner's SPEF and without the 134
``set_driving_cell`` commands. The sign-off run's rebuilt check then found
these views equal to the delivered ones.

SHA-256 of the views that are not committed (``build/handoff/sha256.txt``)::

   968beb2fc4709c9b4aa17a722415ad38d158142b9b7920d350dc6fb0ffd1e9c9  oshogbo_rtm.gds
   92d60259a3ae22c94df8f4426615ed200145512034a86899f1bb9170fa81aa42  oshogbo_rtm.v
   d77d201d3893378866e3e23f882165c16b37a63ec5240578189f9ee4092a75e3  oshogbo_rtm_SS.spef
   3f6f8325d9a24f5581a7a0a8adaf8ad29fbd40c412656341973f1b7138432f90  oshogbo_rtm_SS.spef without its *DATE line

The SPEF of each corner is a copy of one extraction, so TT and FF have the
same checksums. The netlist and the SPEF without its ``*DATE`` line have
the fourth release candidate's checksums. The GDS does not
(7d6515c7...8ba9 there): the GDS writer stores the time of writing in the
library header and in each structure's header, 208 date records in this
file. With those dates zeroed (``scripts/gds_checksum.py``, written after
this run), both files give::

   c8a1655d6c26f9daa7696287194c6913372ced83598d28741f447a27d77eddb0  oshogbo_rtm.gds without its dates

so the two streams differ only in their dates. ``scripts/handoff`` now
writes that checksum to ``sha256.txt`` as well (*Oshogbo-RTM design
review*, R20): run again on this block with it into a folder of its own, it
printed ``c8a1655d...ddb0 oshogbo_rtm.gds without its dates`` and built
LEF, Liberty and SDC views equal to the delivered ones. The script stops on a file that ends
inside a record; a copy of this GDS cut at 5,000,000 bytes gave ``record of
12 bytes at byte 4999996 does not fit the file`` and status 1.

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


Integration data
----------------

``scripts/integration_data`` on the final block printed the same pins,
insertion delays, model arcs and scan chains as on the fourth release
candidate's block, line for line; *Oshogbo-RTM integration notes* quote
them.

What is left
------------

Nothing of the targets. Release 1.2 is signed off by this run. The
standing weaknesses are those of every run: the drc check covers 65 of the
die's 325 windows, the rtl check leaves 1,024 of 25,947 compare points to
random cycles, the LEF abstract has no antenna data, and slack, IR drop and
power through the register files rest on their typical-only views. The GDS
checksum of the record repeats only without its dates (R20), and the ECO
stage still routes every net again (R16).
