Third release-candidate run
===========================

The third release candidate is one ``make signoff`` on a clean clone of main
at commit 95c4406, with an empty ``build/``, at eight threads pinned to CPUs
0 to 7 (``RTM_CPUS=0-7 RTM_THREADS=8``). It is the first clean run with both
fixes of the second release candidate (run record Second release-candidate
run): the ECO's load split (``flow/split_loads.tcl``) and the swap stage's
setup swap (``flow/vt_swap.tcl``). Nothing else ran on the machine up to
the end of its swap stage. The run went from synthesis to the checked
hand-off views without a stop: its sign-off run gives ``SIGNOFF PASS``, and
``scripts/check_targets``, ``scripts/handoff`` and ``scripts/handoff_check``
pass on its final block. The block is signed off. The picture
(``release_candidate_3.png``) shows its final block: the cells shaded by
unit, the register files, the keep-out and the pin edges.

Stages
------

==============  ========  ==================================================
Stage           Time      Result
==============  ========  ==================================================
Synthesis       582 s     the same netlist as the second release candidate
                          (equal but for the source paths in attributes)
Floorplan       199 s
Global place    1,039 s
Detailed place  385 s
Clock trees     1,340 s   stage log equal to the second release
                          candidate's line for line, but for times
Global route    1,758 s   as above
Detailed route  5,765 s   0 violations, router passes equal in count to the
                          second release candidate's
Finish and GDS  679 s     flow report setup WNS +4.7 ps
ECO             6,759 s   20 nets split, 34 cells to SLVT, 143 cells new or
                          resized, 303 nets changed, route 0 violations
                          (1 h 26 min, 30.6 GB peak); setup -27.1 ps at SS,
                          hold +20.3 ps at SS and +6.8 ps at FF, no
                          electrical violator
Swap            664 s     0 drivers to SLVT for slew, 111 cells to SLVT for
                          setup; setup +13.3 ps, hold +6.8 ps, 0 pins over
                          their slew limit
Sign-off        1,849 s   SIGNOFF PASS: 28 passed, 6 not applicable
==============  ========  ==================================================

The times are the flow's own, per stage, with each stage's reports.
Detailed routing took 1,131 s longer than in the second release candidate,
and the ECO's route 20 minutes longer, with the same violation count in
every router pass; nothing else ran on the machine up to the end of the
swap stage. The stages add up to about 5 h 20 min to the start of the
sign-off run.

The ECO and the swap stage repeat the second release candidate's figures to
the last digit. The ECO read the routed block at setup +4.7 ps and hold
+11.4 ps at SS and hold +0.2 ps at FF, split 20 nets (the worst ``net6579``
at 361.4 ps, 64 of its 83 loads moved behind a BUFx12f), found 2 slew
violations in its ``repair_design`` (10 in the first release candidate,
without the split), swapped 34 cells
to SLVT (setup +13.6 ps on placement estimates), and routed all 81,891 nets
again on their guides to 564,230 um of wire and 853,797 vias. On its own
extraction it read -27.1 ps at SS, the root count's paths through the split
buffers. The swap stage then read the routed block with its extracted
parasitics::

   swap: round 1, 0 drivers swapped
   swap: SLVT round 1, 111 cells swapped, setup WNS 13.3 ps, hold WNS 6.8 ps
   swap: SLVT round 2, 0 cells swapped, setup WNS 13.3 ps, hold WNS 6.8 ps
   swap: 0 pins over their slew limit, setup WNS 13.3 ps, hold WNS 6.8 ps

Sign-off
--------

The whole run, as ``make signoff`` calls it, on the final block (the lock
line's reason is shortened here)::

   N/A   frozen       the configuration freezes nothing
   N/A   lock         (no locked copy beside the clone, so nothing was compared)
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 83 s
   PASS  placement    4 of 4 items passed, 88 s
   PASS  structure    6 of 6 items passed, 93 s
   PASS  grid         7 of 7 items passed, 119 s
   PASS  design       14 of 14 items passed, 122 s
   PASS  crossings    9 of 9 items passed, 228 s
   PASS  equiv        6 of 6 items passed, 248 s
   PASS  bench        16 of 16 items passed, 248 s
   PASS  macros       15 of 15 items passed, 287 s
   PASS  coverage     3 of 3 items passed, 343 s
   PASS  electrical   13 of 13 items passed, 522 s
   PASS  parasitics   3 of 3 items passed, 528 s
   PASS  slack        36 of 36 items passed, 532 s
   PASS  corners      11 of 11 items passed, 534 s
   PASS  lvs          7 of 7 items passed, 604 s
   PASS  clocks       28 of 28 items passed, 1050 s
   PASS  constrained  19 of 19 items passed, 1050 s
   PASS  exceptions   3 of 3 items passed, 1050 s
   PASS  sdc          23 of 23 items passed, 1051 s
   PASS  power        6 of 6 items passed, 1061 s
   PASS  gatesim      20 of 20 items passed, 1166 s
   PASS  drc          3 of 3 items passed, 1331 s
   PASS  ir           2 of 2 items passed, 1386 s
   PASS  routing      6 of 6 items passed, 1410 s
   PASS  mutants      2 of 2 items passed, 1458 s
   PASS  rtl          7 of 7 items passed, 1849 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS oshogbo_rtm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The block is signed off. The lock check had no locked copy to compare, as in
every run of the record, and the other five checks had nothing to judge
(no frozen items, no antenna rules in the kit, no rebuilt view, no hardened
block, no fault listed). The record check found every main figure within 2%
of ``runs/signoff.csv``.

Figures of the sign-off run: setup +13.3 ps at SS in func and +581.5 ps in
shift, hold +6.8 ps at FF in both modes (+20.3 ps at SS); slew 0 pins over
at every corner, worst ``_143341_/A2`` at 0.2864 ns (SS), 0.2832 ns (TT) and
0.2984 ns (FF) against 0.32 ns; capacitance worst 7.6 fF against 23.04 fF;
0 router violations; 0 DRC markers judged (the deck ran on 65 of the die's
325 windows, and 25,674 markers in 15 rules that stock blocks break too are
not judged); LVS clean; IR drop 1.61% on VSS and 1.48% on VDD at the elastic
buffer's register file; 107.0 mW at the typical corner, 71.4 mW of it in
the register files; 81,921 placed cells, 73,806 logic cells, 80,091 cells
after synthesis; 564,230 um of wire and 853,797 vias; utilization 48.0%;
clock slew 31.3 ps at the worst register clock pin; coverage 99.5% of lines
and 99.0% of branches; mutants 100% caught, in control too. The rtl check proved 7,173 of 8,190
registers' next states and every output, clock, reset and macro input, and
left 1,017 of 25,947 compare points to 64 random runs of 20,000 cycles (no
difference). Slack, IR drop and power rest on the typical-only register
file views and are estimates.

Every figure above equals the one of the second release candidate's final
block (the swap of commit 313108b on that run's ECO block, judged at commit
045effe), so that block was this run's block.

Worst endpoints
---------------

From the sign-off run's timing reports on the final block, at the binding
corner (setup at SS, hold at FF). Shift's setup binds on the reset paths'
maximum delay, and its hold paths are the same as func's.

=====  =====  =========  ==================================  ===========================================================
Mode   Check  Slack      Start point                         End point
=====  =====  =========  ==================================  ===========================================================
func   setup  +13.3 ps   u_decoder.u_root_count.term[12][7]  u_decoder.u_root_count.root_flags[7]
func   setup  +18.7 ps   u_decoder.u_root_count.term[14][8]  u_decoder.u_root_count.root_flags[10]
func   setup  +21.6 ps   u_decoder.u_root_count.term[10][3]  u_decoder.u_root_count.root_flags[30]
func   setup  +22.4 ps   u_decoder.u_root_count.term[7][1]   u_decoder.u_root_count.root_flags[16]
func   setup  +24.1 ps   u_decoder.u_root_count.term[7][9]   u_decoder.u_root_count.root_flags[25]
func   hold   +6.8 ps    u_gearbox_lock.beat_symbols[9]      u_decoder.u_syndromes.out_syndromes[164]
func   hold   +6.9 ps    u_gearbox_lock.beat_index[5]        u_decoder.u_syndromes.out_syndromes[163]
func   hold   +8.0 ps    u_gearbox_lock.beat_symbols[54]     u_decoder.u_syndromes.out_syndromes[179]
func   hold   +8.1 ps    u_gearbox_lock.stored_bits[7]       u_decoder.u_key_equation.g_cell_group[1].theta_held[5][4]
func   hold   +8.2 ps    u_gearbox_lock.beat_index[4]        u_decoder.u_syndromes.out_syndromes[160]
shift  setup  +581.5 ps  u_core_reset.stage[1]               u_config_sync.u_core_reset_seen.first_stage
shift  setup  +581.8 ps  u_core_reset.stage[1]               u_tx_fifo.u_write_reset_seen.first_stage
shift  setup  +587.5 ps  u_core_reset.stage[1]               u_rx_fifo.u_read_reset_seen.first_stage
shift  setup  +675.6 ps  u_ring_reset.stage[1]               u_config_sync.u_ring_reset_seen.first_stage
shift  setup  +689.2 ps  u_tx_reset.stage[1]                 u_tx_fifo.u_read_reset_seen.first_stage
shift  hold   +6.8 ps    u_gearbox_lock.beat_symbols[9]      u_decoder.u_syndromes.out_syndromes[164]
shift  hold   +6.9 ps    u_gearbox_lock.beat_index[5]        u_decoder.u_syndromes.out_syndromes[163]
shift  hold   +8.0 ps    u_gearbox_lock.beat_symbols[54]     u_decoder.u_syndromes.out_syndromes[179]
shift  hold   +8.1 ps    u_gearbox_lock.stored_bits[7]       u_decoder.u_key_equation.g_cell_group[1].theta_held[5][4]
shift  hold   +8.2 ps    u_gearbox_lock.beat_index[4]        u_decoder.u_syndromes.out_syndromes[160]
=====  =====  =========  ==================================  ===========================================================

The setup paths are the root count's term-to-flag compares, as in every
pass. No register file pin is among the worst hold endpoints. Every figure
of the table equals the second release candidate's final block.

Own scripts
-----------

``scripts/check_targets`` as ``make signoff`` ran it on the final block::

   PASS check_floorplan: outline, keep-out, utilization, pins and layers (42 s)
   PASS scan_shift: 16 chains shift 8166 flops, longest 588 (166 s)
   PASS reset_xcheck: no unknown sample in 500 ns after reset, tx_data 0/452, ring_out_valid 0/50,
     ring_out_data 0/50 (155 s)
   PASS clock_report: insertion core_clk 313.7 rx_clk 82.4 tx_clk 84.3 ps, skew core_clk 59.3 rx_clk 9.2
     tx_clk 12.2 ring_clk 5.4 ps, group codeword_buffer -25.0 ps, group elastic_buffer -34.4 ps, group
     fifo_core_side 12.6 ps, hold 1.40%, SLVT 2.05%, func clock slew unlimited, shift clock slew unlimited
     (374 s)

The three release candidates' clock figures differ by at most 0.9 ps: the
load split and the two swaps touch no clock net. At FF the core_clk sinks
arrive 149.0 to 227.5 ps after the port (``scripts/integration_data``).

Hand-off views
--------------

Once the swap stage had written the final block, ``scripts/handoff`` and
``scripts/integration_data`` ran on it beside the sign-off run, on CPUs 8 to
14 and into folders of their own, so that the integration notes could be
brought to this block, and ``scripts/handoff_check`` timed those views
against the sign-off run's report when it ended. ``make signoff`` then built
and checked the views again in ``build/handoff``: the Liberty, SDC, LEF
and netlist files of the two builds are byte for byte equal, the check gave
the same twelve figures, and ``make signoff`` ended with status 0 at 6 h
17 min from its start.

- GDS and the scan-inserted netlist (8,166 scan flops).
- LEF abstract: 244.080 x 122.040 um, 132 signal pins on M4 and 127 on M5,
  VDD and VSS on M7, obstructions on M1 to M7 open over the 30.510 um
  keep-out.
- Liberty: ``func`` at SS and FF and ``shift`` at SS, each in its own session
  with one corner's SPEF, without the 134 ``set_driving_cell`` commands.
- SPEF for SS, TT and FF (one extraction; the kit has one RC set).
- SDC: ``func`` (812 commands) and ``shift`` (8,977 commands, ``scan_en``
  held at 1 on its 8,166 flop loads).

::

   mode   corner check         sta    signoff difference
   func   SS     setup       13.26      13.26      +0.00
   func   SS     hold        20.35      20.35      +0.00
   func   TT     setup      276.14     276.14      +0.00
   func   TT     hold        15.30      15.30      +0.00
   func   FF     setup      411.90     411.90      +0.00
   func   FF     hold         6.79       6.79      +0.00
   shift  SS     setup      581.48     581.48      +0.00
   shift  SS     hold        20.35      20.35      +0.00
   shift  TT     setup      674.33     674.33      +0.00
   shift  TT     hold        15.30      15.30      +0.00
   shift  FF     setup      724.36     724.36      +0.00
   shift  FF     hold         6.79       6.79      +0.00
   PASS handoff_compare: every mode and corner within 2.0 ps of sign-off

Every figure agrees within 0.01 ps, the rounding of the two reports.

What is left
------------

Nothing of the targets. The standing weaknesses are those of every run: the
drc check covers 65 of the die's 325 windows, the rtl check leaves 1,017 of
25,947 compare points to random cycles, the LEF abstract has no antenna
data, the Liberty abstract's VDD and VSS are plain pins without ``pg_pin``,
and slack, IR drop and power through the register files rest on their
typical-only views. ``runs/signoff.csv`` still holds the third routed
pass's figures; this run's main figures lie within 2% of them.
