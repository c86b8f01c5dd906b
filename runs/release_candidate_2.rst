Second release-candidate run
============================

The second release candidate is one ``make signoff`` on a clean clone of main
at commit aa724e0, with an empty ``build/``, at eight threads pinned to CPUs
0 to 7 (``RTM_CPUS=0-7 RTM_THREADS=8``). It differs from the first release
candidate (run record Release-candidate run) only in the ECO stage, which now
splits the loads of nets whose extracted slew is over 85% of the limit before
its repair and route. This is the second attempt on the slew item; the first
was the swap stage's move of the two drivers to SLVT, in the first release
candidate.

The split met the slew limit and cost setup on the new route: the run's own
final block reads -27.1 ps at SS in the ECO's final report (its own sign-off
run was killed for memory before its timing checks). The swap stage of commit 313108b, which also
swaps the cells of paths within 5 ps of failing setup to SLVT, was then run
on this run's ECO block in a copy of its build, and the whole sign-off run on
that final block gives ``SIGNOFF PASS`` with the configuration of commit
045effe.
That block is not yet the product of one clean ``make signoff``: the clean
run at the commit that carries both changes is still to be made. The picture
(``release_candidate_2.png``) shows that final block.

Cause of the slew misses
------------------------

The first release candidate's final block had eight pins over the 0.32 ns
slew limit at SS. The figures below come from OpenROAD sessions on that run's
routed blocks with their extracted parasitics at SS, one corner loaded.

- On the routed block before the ECO (``base/6_final.odb``), 44 load pins
  read over 320 ps, 204 over 288 ps (90% of the limit) and 339 over 260 ps.
  The ECO's ``repair_design -slew_margin 10`` on the same block found 10 slew
  violations (RSZ-0034): it judges the placement estimate of each net, not
  the extracted route.
- After the ECO's new route, 9 pins read over 320 ps and 24 over 280 ps.
  The route repeats the old one closely, since it follows the same guides:
  every pin over 280 ps after the ECO read within 10 ps of its value before,
  except one scan input on a new net.
- The worst net, ``net8503`` (``place8520``, BUFx5, 14 loads, 36.5 fF of
  wire), leaves its driver at (138, 110) um by 31 um of M7 southward, runs
  east on M4 to the loads at y = 71 to 88 um, then along y = 88 um to
  x = 181 um, 23 um north on M5 and back west along y = 111 um, and only
  there reaches the four loads next to the driver, at x = 146 to 155 um.
  Those four are the worst pins of the net. The delay calculator's pi model
  of the net of ``place8347`` (the other miss) has 2.37 kohm between its two
  capacitances, and its driver's own output slew is 44 ps;
  the rest is wire. A stronger driver of the same footprint took the worst
  pin from 336.8 to 326.4 ps, as the swap stage showed.

So the misses are long routed trees with high resistance, which the repair
that runs before the ECO's route cannot see.

The fix
-------

``flow/split_loads.tcl``, called in the ECO before its ``repair_design``,
reads the slew of every load pin on the extracted parasitics (the worse of
rise and fall, over both corners) and takes each signal net with a load over
85% of 320 ps. It splits the loads in two groups by place (two-means on the
load positions, seeded with the two loads farthest apart, in a fixed order)
and moves the group farther from the driver behind a new buffer at that
group's centre: BUFx4f for up to 16 loads, BUFx8 up to 48, BUFx12f above. A
net of one to three loads gets a repeater halfway between the driver and its
loads instead. Nets on ports, dont_touch nets and nets driven by a macro are
left as they are, and the log says so. The ECO's own ``repair_design``,
timing repair, SLVT swap and hold repair run after it, and the new and
changed nets are routed with the rest. The 85% threshold leaves 48 ps for the
new route, against the 10 ps that the route moved the worst pins on the
first release candidate.

The ECO also writes the electrical violators after its route
(``eco_electrical.rpt``) and prints them in its log.

On the first release candidate's routed block the split took 20 nets, from
361.4 ps (``net6579``, 83 loads, 64 moved behind a BUFx12f) down to 272.5 ps,
among them ``net8503`` (9 of 14 loads moved behind a BUFx4f at (155.4, 77.7)
um) and ``net8330`` (10 of 20). The ECO's ``repair_design`` then found 2 slew
violations instead of 10, setup read +13.6 ps on placement estimates after
the SLVT rounds (+12.6 ps without the split), and 143 cells were new or
resized and 303 nets changed (129 and 275 without the split). That trial ran on a copy of the routed block at seven threads
on CPUs 8 to 14 while this run placed and built its trees; it was stopped in
the router's third pass, at 1,770 violations and without a crash, when this
run reached its own detailed route, so that only one detailed route ran at a
time (each takes about 30 GB).

Stages
------

==============  ========  ==================================================
Stage           Time      Result
==============  ========  ==================================================
Synthesis       519 s     the same netlist as the first release candidate
                          (equal but for the source paths in attributes)
Floorplan       235 s
Global place    1,071 s
Detailed place  437 s
Clock trees     1,508 s
Global route    1,845 s   stage log equal to the first release candidate's
                          line for line, but for times
Detailed route  4,634 s
Finish and GDS  427 s     flow report setup WNS +4.7 ps, as before
ECO             5,016 s   20 nets split, 143 cells new or resized, route
                          0 violations (1 h 6 min, 30.6 GB peak); setup
                          -27.1 ps at SS, hold +20.3 ps at SS and +6.8 ps
                          at FF, no electrical violator
Slew swap       527 s     nothing to swap; setup -27.1 ps
==============  ========  ==================================================

Global placement, the trees and global route took 74 to 305 s longer than in
the first release candidate, while the trial above ran on seven other CPUs.

Setup on the new route
----------------------

The ECO's final report, on its own extraction, read 11 endpoints under zero,
all root-count flags, worst ``root_flags[15]`` at -27.1 ps (TNS -119.5 ps).
The worst path runs through a split buffer::

   Startpoint: u_decoder.u_root_count.term[9][8]$_DFF_P_
   Endpoint: u_decoder.u_root_count.root_flags[15]$_DFF_P_
   Fanout    Cap   Slew  Delay   Time   Description
                         284.0  284.0   clock network delay (propagated)
        2    3.4   51.9  109.8  393.8 v u_decoder.u_root_count.term[9][8]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)
       13   39.0   44.8   39.2  433.1 v place8232/Y (BUFx10_ASAP7_75t_SL)
       10   31.8   98.4  113.0  546.1 v rtm_split_9/Y (BUFx4f_ASAP7_75t_R)
        4    7.6   41.2   65.5  611.6 v _105496_/Y (XNOR2x2_ASAP7_75t_SL)
   ...
                               -27.1   slack (VIOLATED)

``rtm_split_9`` is the RVT BUFx4f that took 10 of the 22 loads of
``net8215``; with 31.8 fF of routed load it takes 113 ps. The ECO's timing
repair had judged these paths on placement estimates (+13.6 ps), and the
route of the new branches put 40 ps more on them. Hold did not move.

The fix is in the swap stage (``flow/swap.tcl``, commit 313108b), which reads
the routed block with its extracted parasitics: after the slew swap, every
RVT or LVT combinational cell on a path within 5 ps of failing setup takes
the SLVT cell of the same footprint, in rounds until none is left. No cell
moves and no wire changes, so the extraction stays valid. The ECO and the
swap stage share the procedure (``flow/vt_swap.tcl``); the ECO's use of it is
unchanged. On this run's ECO block, in a copy of the build at seven threads
on CPUs 8 to 14 (``RTM_WORK`` pointing at the copy)::

   swap: round 1, 0 drivers swapped
   swap: SLVT round 1, 111 cells swapped, setup WNS 13.3 ps, hold WNS 6.8 ps
   swap: SLVT round 2, 0 cells swapped, setup WNS 13.3 ps, hold WNS 6.8 ps
   swap: 0 pins over their slew limit, setup WNS 13.3 ps, hold WNS 6.8 ps

Sign-off
--------

Three sign-off runs touched this run's blocks.

- The run's own sign-off, on its final block at aa724e0 (setup -27.1 ps), was
  killed by the kernel for memory (7.7 GB for its Python process) after its
  coverage check, while the second run below and ``scripts/check_targets``
  ran beside it. Two whole sign-off runs and a check script do not fit in
  47 GB together. ``make signoff`` went on to ``scripts/check_targets``,
  which passed floorplan, scan shift, reset and clock report on that block
  (core_clk 313.7 ps, skew 59.3 ps, SLVT 1.92%), and was stopped in its
  hand-off step, since those views would be of a failing block.
- The whole run on the final block (the swap of 313108b on this run's ECO
  block) with the configuration of 313108b, whose pending list still held
  the slew row: ``SIGNOFF FAIL``, 27 passed, failed electrical only, on the
  row itself::

     FAIL  electrical   13 of 14 items passed
           fail pending/slew/*: nothing fails under the pending row oshogbo_rtm:electrical:slew/*: remove the row
     PASS  slack        36 of 36 items passed

  The row was then taken out (commit 045effe).
- The whole run on the same final block with the configuration of 045effe::

     PASS  electrical   13 of 13 items passed
     PASS  slack        36 of 36 items passed
     PASS  lvs          7 of 7 items passed
     PASS  gatesim      20 of 20 items passed
     PASS  ir           2 of 2 items passed
     PASS  drc          3 of 3 items passed
     PASS  routing      6 of 6 items passed
     PASS  rtl          7 of 7 items passed
     SIGNOFF PASS oshogbo_rtm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

  It ran from a clone at 045effe with ``build/`` pointing at this run's
  synthesized netlist and at the final block, so the lock check had no
  locked copy to compare (not applicable, as in every run of the record).

Slew items of the final block: 0 pins over at every corner, worst
``_143341_/A2`` at 0.2864 ns (SS), 0.2832 ns (TT) and 0.2984 ns (FF) against
0.32 ns; capacitance worst 7.6 fF against 23.04 fF. Other figures: setup
+13.3 ps at SS in func and +581.5 ps in shift, hold +6.8 ps at FF in both
modes, 0 router violations, 0 DRC markers judged (65 of 325 windows, 25,674
markers in rules that stock blocks break too not judged), LVS clean, IR
drop 1.61% on VSS and 1.48% on VDD at the elastic buffer's register file,
107.0 mW at the typical corner with 71.4 mW in the register files, 81,921
placed cells, 564,230 um of wire. The rtl check left 1,017 of 25,947 compare
points to 20,000 random cycles, as before. Slack, IR drop and power rest on
the typical-only register file views and are estimates.

Worst endpoints
---------------

From the sign-off run's timing reports on the final block (swap of commit
313108b on this run's ECO block), at the binding corner (setup at SS, hold at
FF). Shift's setup binds on the reset paths' maximum delay, and its hold
paths are the same as func's.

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
pass. No register file pin is among the worst hold endpoints.

Own scripts
-----------

``scripts/check_targets`` on the same final block (``RTM_RESULTS`` set to the
copy's swap folder)::

   PASS check_floorplan: outline, keep-out, utilization, pins and layers (29 s)
   PASS scan_shift: 16 chains shift 8166 flops, longest 588 (194 s)
   PASS reset_xcheck: no unknown sample in 500 ns after reset, tx_data 0/452, ring_out_valid 0/50,
     ring_out_data 0/50 (138 s)
   PASS clock_report: insertion core_clk 313.7 rx_clk 82.4 tx_clk 84.3 ps, skew core_clk 59.3 rx_clk 9.2
     tx_clk 12.2 ring_clk 5.4 ps, group codeword_buffer -25.0 ps, group elastic_buffer -34.4 ps,
     group fifo_core_side 12.6 ps, hold 1.40%, SLVT 2.05%, func clock slew unlimited,
     shift clock slew unlimited (506 s)

The split and the two swaps moved no clock figure by more than 0.9 ps from
the first release candidate's final block (ring_clk skew, 6.3 to 5.4 ps; this
sentence first said 0.7 ps, which missed that figure). The SLVT share rose from 1.92%
to 2.05% with the 111 cells of the setup swap.

What is still to do
-------------------

The block is signed off only by one ``make signoff`` on a clean checkout
that gives ``SIGNOFF PASS``. This record has the parts of it: the clean run at aa724e0 up to its ECO, and the swap
stage and sign-off of 313108b and 045effe on that ECO block. Every stage
before the swap takes its inputs by content and repeats exactly at eight
threads (the stage logs of this run matched the first release candidate's),
and the swap stage is a timing session without threads in its result, so a
clean run at 045effe or later is expected to give this block; it has not
been run. The hand-off views that this run's ``make signoff`` built are of
its own final block (setup -27.1 ps), not of the passing one.

That clean run was then made at commit 95c4406 and gave this block with
``SIGNOFF PASS`` (run record Third release-candidate run).
