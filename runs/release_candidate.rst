Release-candidate run
=====================

The release candidate is one ``make signoff`` on a clean clone of main at
commit 2c40278, with an empty ``build/``, at eight threads pinned to CPUs 0
to 7 (``RTM_CPUS=0-7 RTM_THREADS=8``). The flow is the one of clock attempt
2: SLVT clock buffers, a BUFx24 at the core_clk pin, clock nets on M4 to M7,
M6 straps every 5.4 um with the register files' own M5 straps, and the skew
schedule corrected at global route by delays only. The run went from
synthesis to the hand-off views without a stop: the flow, the sign-off run,
``scripts/check_targets``, ``scripts/handoff`` and ``scripts/handoff_check``
all ran on its final block, and only the sign-off run failed. The picture
(``release_candidate.png``) shows that block.

Stages
------

==============  ========  ==================================================
Stage           Time      Result
==============  ========  ==================================================
Synthesis       708 s     80,091 cells, 13,428.5 um2 with the register files
Floorplan       203 s
Global place    997 s
Detailed place  396 s
Clock trees     1,411 s   setup -50.1 ps and hold -44.2 ps before repair,
                          +40.2 ps and +9.5 ps after
Global route    1,540 s   overflow 0, setup +40.0 ps and hold +7.7 ps after
                          repair
Detailed route  4,911 s   0 violations, 564,966 um, 852,300 vias, 29.1 GB
Finish and GDS  537 s     flow report setup WNS +4.71 ps
ECO             5,451 s   setup +4.7 to +10.0 ps at SS, hold (FF) +0.2 to
                          +6.2 ps, 34 cells to SLVT, 129 cells new or
                          resized, 0 router violations
Slew swap       608 s     two buffers to SLVT, 8 pins still over their
                          slew limit
Sign-off        1,629 s   SIGNOFF FAIL: 26 passed, crossings and
                          electrical failed
==============  ========  ==================================================

The ECO read the routed block at setup +4.7 ps and hold +11.4 ps at SS and
hold +0.2 ps at FF, swapped 34 cells on paths within 10 ps of failing to
SLVT (setup +12.6 ps), changed 129 cells and 275 nets, and routed all
81,905 nets again on their guides. The stage took 5,451 s against 3,534 s
in the third pass. The stages add up to about 5 h 6 min to the end of the
sign-off run.

Clock tree at global route and routed
-------------------------------------

The gate before detailed routing was ``scripts/clock_report`` on the
global-routed block (``5_1_grt.odb``) with global-route parasitics, after the
stage's timing repair. Every clock item passed there, with the core_clk
insertion 15.5 ps over the 320 ps aim and the skew 2.9 ps over the 65 ps
aim, so detailed routing went on::

   PASS clock_report: insertion core_clk 335.5 rx_clk 92.9 tx_clk 91.7 ps, skew core_clk 67.9 rx_clk 13.1
     tx_clk 14.0 ring_clk 7.8 ps, group codeword_buffer -31.9 ps, group elastic_buffer -44.6 ps,
     group fifo_core_side 26.2 ps, hold 1.35%, SLVT 1.88%

The same report on the routed block before the ECO (``base/6_final.odb``),
with its extracted parasitics::

   PASS clock_report: insertion core_clk 313.7 rx_clk 82.3 tx_clk 84.1 ps, skew core_clk 59.9 rx_clk 9.4
     tx_clk 12.8 ring_clk 6.3 ps, group codeword_buffer -24.0 ps, group elastic_buffer -33.8 ps,
     group fifo_core_side 12.7 ps, hold 1.35%, SLVT 1.88%

The route took 21.8 ps off the latest core_clk sink and 8.0 ps off the skew,
as the third pass's route had read below its global-route trial (368.8
against 384.7 ps, run record Clock tree detours at the register file
columns). The latest sink is now
``u_decoder.u_chien_forney.quotient_numerator[54]``, and the earliest
unscheduled one ``u_decoder.u_key_equation.g_cell_group[3].theta_held[0][9]``.
The repair at global route added 8.7 ps to the insertion and 9.8 ps to the
skew against attempt 2's trial of the same tree without repair (326.8 and
58.1 ps).

On the final block (swap variant) ``scripts/check_targets`` reads the same
tree to within 1.1 ps::

   PASS clock_report: insertion core_clk 313.6 rx_clk 83.0 tx_clk 84.3 ps, skew core_clk 59.9 rx_clk 9.9
     tx_clk 11.7 ring_clk 6.3 ps, group codeword_buffer -24.5 ps, group elastic_buffer -34.2 ps,
     group fifo_core_side 12.6 ps, hold 1.40%, SLVT 1.92%, func clock slew unlimited,
     shift clock slew unlimited

The ECO and the swap moved no clock figure by more than 1.1 ps: insertion
313.6 ps, skew 59.9 ps, groups -24.5, -34.2 and +12.6 ps. At FF the core_clk
sinks arrive 148.8 to 227.6 ps after the port (``scripts/integration_data``).

Sign-off
--------

The whole run, as ``make signoff`` calls it, on the final block::

   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      20 of 20 items passed
   FAIL  crossings    8 of 9 items passed
         fail unlisted/func: 2 crossings with no [[crossing]] entry: u_rx_fifo.read_pointer[6] (core_clk)
           to u_rx_fifo.u_read_gray_seen.first_stage[6] (rx_clk), u_tx_fifo.read_pointer[6] (tx_clk)
           to u_tx_fifo.u_read_gray_seen.first_stage[6] (core_clk)
   FAIL  electrical   9 of 13 items passed
         fail slew/func/SS: 8 pins over; worst _111265_/A 0.3264 ns (at most 0.32), _106384_/A 0.3264 ns
         fail slew/func/FF: 2 pins over; worst _105702_/A 0.3214 ns (at most 0.32), _106353_/A 0.3214 ns
         fail slew/shift/SS: 8 pins over (the same pins)
         fail slew/shift/FF: 2 pins over (the same pins)
   SIGNOFF FAIL oshogbo_rtm (not signed off): 26 passed; failed: crossings, electrical; not applicable:
     lock, frozen, antenna, rebuilt, levels, faults

The block is not signed off.

A second whole run on the same final block, with the crossing entry below
and the slew row in ``signoff/pending``, read crossings PASS and electrical
OPEN (on the pending row). When this record was written 23 checks of it
had passed and none had failed; its rtl and mutants checks had not finished,
and both passed in the run above.

Crossings. The top bit of a Gray pointer equals the binary pointer's top
bit, and this synthesis kept one flop for both on the read side of each FIFO
as the third pass's did on the write side. The synchronizer is the same. The
crossing entry for the merged bits now names ``read_pointer[6]`` too, and
``signoff run --only crossings`` on the same final block then passes (9 of 9
items). The RTL and the flow were not changed for it.

Slew. The eight pins are XNOR2 and XOR2 inputs in the root count, the loads
of two placement repair buffers: ``place8520`` (BUFx5, 14 loads, 36.5 fF of
wire, loads spread over 31 by 41 um) and ``place8347`` (BUFx6f, 20 loads,
38.6 fF of wire, 44 by 31 um). With the ECO's route the slowest load pin read
0.3368 ns at SS behind the LVT buffers. The swap stage, whose only remedy is
a cell of the same footprint, took both to SLVT and brought it to 0.3264 ns,
still 6.4 ps over. A path report through ``_111265_/A`` gives 93 ps of
falling slew at the LVT buffer's output, so most of the slew at the far
loads comes from the nets' wire. The cure is to split each net's loads (a
second buffer, or the ECO's ``repair_design`` with a slew margin ahead of
its route), which needs a route of the changed nets. That did not fit in this
run, so the item stands in ``signoff/pending`` with these figures.

Other figures: setup +10.0 ps at SS in func and +576.8 ps in shift, hold
+6.2 ps at FF in both modes, 0 routing violations and 0 DRC markers judged
(the deck ran on 65 of 325 windows; 25,609 markers in 15 rules that stock
blocks break too are not judged), IR drop 1.61% on VSS and 1.48% on VDD,
107.0 mW at the typical corner with 71.4 mW in the register files, 81,907
placed cells. The rtl check left 1,017 of 25,947 compare points to 20,000
random cycles (240 in the third pass). Gate-level simulation ran all ten
bench runs on the synthesized and the final netlist. Slack, IR drop and
power rest on the typical-only register file views and are estimates.

Worst endpoints
---------------

From the sign-off run's timing reports at the binding corner (setup at SS,
hold at FF). Shift's setup binds on the reset paths' maximum delay, and its
hold paths are the same as func's.

=====  =====  =========  ==================================  ===========================================
Mode   Check  Slack      Start point                         End point
=====  =====  =========  ==================================  ===========================================
func   setup  +10.0 ps   u_decoder.u_root_count.term[12][7]  u_decoder.u_root_count.root_flags[7]
func   setup  +12.2 ps   u_decoder.u_root_count.term[7][1]   u_decoder.u_root_count.root_flags[16]
func   setup  +12.9 ps   u_decoder.u_root_count.term[9][1]   u_decoder.u_root_count.root_flags[26]
func   setup  +13.6 ps   u_decoder.u_root_count.term[9][0]   u_decoder.u_root_count.root_flags[10]
func   setup  +14.6 ps   u_decoder.u_root_count.term[15][5]  u_decoder.u_root_count.root_flags[29]
func   hold   +6.2 ps    u_gearbox_lock.beat_index[5]        u_decoder.u_syndromes.out_syndromes[163]
func   hold   +6.6 ps    u_gearbox_lock.beat_symbols[54]     u_decoder.u_syndromes.out_syndromes[179]
func   hold   +6.6 ps    u_gearbox_lock.beat_symbols[9]      u_decoder.u_syndromes.out_syndromes[164]
func   hold   +7.8 ps    u_gearbox_lock.beat_symbols[8]      u_decoder.u_syndromes.out_syndromes[188]
func   hold   +7.9 ps    u_gearbox_lock.beat_index[4]        u_decoder.u_syndromes.out_syndromes[160]
shift  setup  +576.8 ps  u_core_reset.stage[1]               u_config_sync.u_core_reset_seen.first_stage
shift  setup  +576.9 ps  u_core_reset.stage[1]               u_tx_fifo.u_write_reset_seen.first_stage
shift  setup  +585.8 ps  u_core_reset.stage[1]               u_rx_fifo.u_read_reset_seen.first_stage
shift  setup  +675.0 ps  u_ring_reset.stage[1]               u_config_sync.u_ring_reset_seen.first_stage
shift  setup  +686.8 ps  u_tx_reset.stage[1]                 u_tx_fifo.u_read_reset_seen.first_stage
shift  hold   +6.2 ps    u_gearbox_lock.beat_index[5]        u_decoder.u_syndromes.out_syndromes[163]
shift  hold   +6.6 ps    u_gearbox_lock.beat_symbols[54]     u_decoder.u_syndromes.out_syndromes[179]
shift  hold   +6.6 ps    u_gearbox_lock.beat_symbols[9]      u_decoder.u_syndromes.out_syndromes[164]
shift  hold   +7.8 ps    u_gearbox_lock.beat_symbols[8]      u_decoder.u_syndromes.out_syndromes[188]
shift  hold   +7.9 ps    u_gearbox_lock.beat_index[4]        u_decoder.u_syndromes.out_syndromes[160]
=====  =====  =========  ==================================  ===========================================

Every setup path of the five is the root count's term-to-flag compare, as in
the third pass. One of the two slew-miss nets (``place8520``'s) carries
``term[11][9]`` to such compares. No register file pin is among the worst
hold endpoints.

Own scripts
-----------

``scripts/check_targets`` as ``make signoff`` ran it on the final block::

   PASS check_floorplan: outline, keep-out, utilization, pins and layers (35 s)
   PASS scan_shift: 16 chains shift 8166 flops, longest 588 (190 s)
   PASS reset_xcheck: no unknown sample in 500 ns after reset, tx_data 0/452, ring_out_valid 0/50,
     ring_out_data 0/50 (117 s)
   PASS clock_report: insertion core_clk 313.6 rx_clk 83.0 tx_clk 84.3 ps, ... (282 s)

"Clock slew unlimited" means that the constraints set no clock slew limit of
their own for the clock report to check; the sign-off command's clocks check
judged the clock slew and passed (32.6 ps at the worst register clock pin
at TT, against 60 ps), as it did the port-register skew of each clock.

Hand-off views
--------------

``scripts/handoff`` built the views of the final block (13 minutes), and
``scripts/handoff_check`` timed the written netlist, SPEF and SDC in plain
OpenSTA, one session a mode and corner, against the sign-off run's
``report.json``. These two ran on CPUs of their own into a folder of their
own while the run's own scripts went on, on the same final block. ``make
signoff`` then built and checked the views again in ``build/handoff`` with
the same figures, and ended with status 1 because the sign-off run had
failed.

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
   func   SS     setup        9.95       9.95      +0.00
   func   SS     hold        20.61      20.61      +0.00
   func   TT     setup      264.09     264.09      +0.00
   func   TT     hold        16.47      16.46      +0.00
   func   FF     setup      395.98     395.98      +0.00
   func   FF     hold         6.16       6.16      +0.00
   shift  SS     setup      576.82     576.82      +0.00
   shift  SS     hold        20.61      20.61      +0.00
   shift  TT     setup      672.97     672.97      +0.00
   shift  TT     hold        16.47      16.46      +0.00
   shift  FF     setup      723.06     723.06      +0.00
   shift  FF     hold         6.16       6.16      +0.00
   PASS handoff_compare: every mode and corner within 2.0 ps of sign-off

Every figure agrees within 0.01 ps, the rounding of the two reports.
