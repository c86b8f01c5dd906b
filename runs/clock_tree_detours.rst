Clock tree detours at the register file columns
===============================================

The third routed pass met the sign-off command and failed four items of the
project's clock report: core_clk insertion 370.4 ps at SS (limit 350), skew
among unscheduled core_clk flops 98.5 ps (limit 80), and the elastic_buffer
and fifo_core_side groups 46.2 and 46.7 ps from plan (limit 40). The second
pass had met all four (313.5 ps and 62.4 ps).

The third pass was built again from synthesis at commit c35391c, at eight
threads. It repeated the third pass exactly: the same setup and hold before
and after repair in the tree stage (-28.2 and -60.9 ps, then +40.6 and +8.6
ps). The second pass was not rebuilt, because its RTL and flow predate two
changes that move every cell.

Stages of the latest path
-------------------------

``scripts/clock_path`` traces a sink's clock path back to the port at SS
without derating, and gives for each stage the driver, its place, fanout and
load, the net's wire against its pin spread (HPWL), the layers, and the cell
delay, wire delay and slew at the next stage. On the rebuilt block at global
route (``5_1_grt.odb``, global-route parasitics), the clock report reads
insertion 394.0 ps and skew 102.7 ps, a little worse than the route, so the
global route shows the fault. The latest sink is
``u_decoder.u_chien_forney.quotient_keep[0]``:

==============================  =======  ===============  ======  =======  =========  =========  =======  =======  =======  ==========
Stage driver                    Cell     Place (um)       Fanout  Load fF  Wire (um)  HPWL (um)  Cell ps  Wire ps  Slew ps  Arrival ps
==============================  =======  ===============  ======  =======  =========  =========  =======  =======  =======  ==========
core_clk port                   BUFx4    122.1, 0.1       2       20.7     103        92         0.0      33.1     80.6     33.1
delaybuf_5_core_clk             BUFx24   121.4, 29.8      1       8.1      39         33         41.1     4.2      21.5     78.4
clkbuf_regs_0_core_clk          BUFx24   119.4, 59.3      5       8.3      21         5          28.1     1.7      16.3     108.2
clkbuf_0_core_clk_regs          BUFx24   118.7, 57.6      6       29.1     148        71         29.3     12.5     48.3     149.9
clkbuf_1_0_0_core_clk_regs      BUFx16f  83.3, 57.6       3       13.3     57         41         30.9     4.6      24.4     185.4
clkbuf_2_0_0_core_clk_regs      BUFx16f  89.2, 43.6       2       21.0     129        47         25.1     18.4     62.5     228.9
clkbuf_3_1_0_core_clk_regs      BUFx16f  120.6, 47.9      4       21.1     96         56         35.7     4.7      31.3     269.3
clkbuf_5_7_0_core_clk_regs      BUFx16f  130.6, 60.9      8       57.0     220        49         36.0     41.3     135.9    346.6
clkbuf_leaf_98_core_clk_regs    BUFx16f  145.8, 62.8      17      17.0     84         37         43.4     4.0      29.1     394.0
==============================  =======  ===============  ======  =======  =========  =========  =======  =======  =======  ==========

The port's row is the assumed input driver (BUFx4, from the constraints)
charging the wire to both of its loads. Wire length is the sum of the
global-route guides on M1 to M7. The level-5 net carries 220 um of wire for
49 um of spread, 162 um of it on M5, and its 41 ps of wire delay and 136 ps
slew make the leaf below it take 43 ps for 17 fF. Its guides run from the
driver at x = 130.6 um down M5 to the die's south edge, east along M6 in the
0.57 um strip below the codeword buffer's bank 0 low register file, and up
M5 again at x = 141 um to the leaf at x = 145.8 um: round the south end of
the register file column at x = 132.1 to 140.4 um, which stands from y = 0.6
to 67.8 um.

The rebuilt block was also routed and finished (``6_final.odb``, before the
ECO). Its clock report repeats the third pass's block before the ECO to the
tenth of a picosecond: insertion 368.8 ps, skew 96.4 ps, groups -54.9, -96.0
and -46.2 ps. The same path, with extracted parasitics and routed wire by
layer:

==============================  =========  =========  ==========================  =======  =======  =======  ==========
Stage driver                    Wire (um)  HPWL (um)  Layers (um)                 Cell ps  Wire ps  Slew ps  Arrival ps
==============================  =========  =========  ==========================  =======  =======  =======  ==========
core_clk port                   93         92         M5 68, M6 24                0.0      25.3     62.5     25.3
delaybuf_5_core_clk             33         33         M5 29, M6 3                 37.2     3.7      19.2     66.2
clkbuf_regs_0_core_clk          5          5          M2 to M6 1 each             27.4     0.7      15.3     94.4
clkbuf_0_core_clk_regs          109        71         M5 36, M6 69                28.8     9.2      37.6     132.4
clkbuf_1_0_0_core_clk_regs      42         41         M5 15, M6 27                28.4     3.3      19.6     164.0
clkbuf_2_0_0_core_clk_regs      98         47         M5 31, M6 26, M7 36         23.4     18.5     62.4     205.9
clkbuf_3_1_0_core_clk_regs      70         56         M5 13, M6 37, M7 19         35.5     3.9      29.2     245.3
clkbuf_5_7_0_core_clk_regs      164        49         M5 134, M6 24               34.7     42.0     137.3    322.0
clkbuf_leaf_98_core_clk_regs    45         37         M2 10, M3 12, M4 14, M6 9   43.4     1.9      26.1     367.3
==============================  =========  =========  ==========================  =======  =======  =======  ==========

The picture (``clock_tree_detours.png``, from ``scripts/clock_picture``)
draws the routed core_clk tree over the M5 to M7 straps and the register
files, with this branch marked. Its level-3 and level-5 nets run over the
north end of the codeword buffer's bank 1 high column, and the level-7 net
(``clknet_5_7_0_core_clk_regs``) runs down the west side of the bank 0 low
column to the south edge, under it on M6 and up its east side: 145 um where
the driver and the leaf stand 16 um apart. The leaf net below it crosses the
same column directly on M6, so the column is not closed to clock wires, only
crowded.

The earliest unscheduled sink, ``u_decoder.u_syndromes.out_syndromes[91]``
(291.3 ps), hangs under the syndromes' output clock gate. Its path has no
stage over 10.2 ps of wire delay, and its widest net has 113 um of wire for
71 um of spread.

Candidates
----------

- Clock wires round the register file columns: holds. The register files
  block M1 to M4, so over a column the only horizontal layer is M6, and the
  clock nets were held to M5 to M7. Signals that cross the two codeword
  buffer columns and the elastic buffer columns crowd the same M6 tracks,
  and the third pass's M6 straps every 2.7 um take about a third of them.
  The latest path's level-5 net and the chien and Forney gate's level-1 net
  (``clknet_1_0__leaf_u_decoder.u_chien_forney.polynomial_clk``, 120 to 142
  um of M5 to M7 for 61 um of spread in each of three trials) run round the ends of
  the columns instead of crossing them.
- Buffers legalized away from their sinks: does not hold. Each stage's
  driver stands within its loads' spread, and the distance to the next stage
  is at most the net's HPWL on every level of both paths.
- The trunk from the south-centre pin: a fixed cost, not the change. The
  assumed BUFx4 driver takes 33 to 39 ps to charge the 90 um wire to the
  roots on every core_clk path. It was the same in the second pass.
- Leaf buffers too weak for their wire: does not hold. Leaf loads are 11 to
  17 fF, and the 43 ps leaf follows from the 136 ps slew of the detoured net
  above it.

The skew schedule adds a second fault. At the tree stage it measures groups
with every clock wire taken as M5, but a tap that the schedule raises drives
its register files over 90 to 140 um of M6 and M7, and the flops' leaf nets
route partly on M2 to M4. At global route the groups read 5 to 70 ps earlier
against the flop mean than the schedule had set them (elastic_buffer -107.1
ps against -30.9 ps at the tree stage, with a BUFx6f tap driving 65 fF).

Trials at global route
----------------------

``scripts/clock_grt_trial.tcl`` routes the rebuilt block's tree
(``4_cts.odb``) globally with a changed grid or clock layers, without repair,
and the clock report reads it with global-route parasitics:

=====  ====================================================  ============  ========  =====================  ============
Trial  Change                                                Insertion ps  Skew ps   Groups (ps)            Wire (um)
=====  ====================================================  ============  ========  =====================  ============
e0     none                                                  384.7         94.2      -59.9, -102.6, -20.5   701,675
e1     second pass grid (no register file M5, M6 at 5.4 um)  382.0         94.1      -57.3, -98.9, -39.5    689,355
e3     M6 straps every 5.4 um                                352.4         65.4      -53.3, -102.6, -36.2   688,907
e4     e3, and clock nets on M4 to M7                        351.9         55.6      -57.8, -103.2, -32.3   690,206
e5     clock nets on M4 to M7                                379.2         81.9      -65.0, -105.1, -36.2   700,388
e6     e4, with region adjustment 0 over register files      -             -         -                      -
=====  ====================================================  ============  ========  =====================  ============

Trial e6 stopped with ``GRT-0116`` (global routing finished with
congestion), so it gives no figure. The unchanged grid needed 14 extra
rip-up iterations to clear its overflow, against none for e3 and e4. e1
shows that a single detour decides the latest sink: with the second pass's
grid a different chien and Forney net ran round a column. The figures move
by up to 30 ps between trials that differ only in the grid, so each is one
sample.

The register file M5 straps stay. Of the register file grids tried for IR
drop (run record Register file straps), the M5 straps alone, with M6 every
5.4 um, dropped 1.62% against the 2% limit; the doubled M6 took that to
1.07%. The new block's drop is measured again in its sign-off run.

Fix
---

Commit b4c2e24 puts every change that these figures justify into one run:

- M6 straps every 5.4 um again, so that clock nets can cross the columns.
- Clock nets may use M4 to M7, the platform's own range, which gives them a
  second horizontal layer outside the columns.
- core_clk gets a BUFx24 at its pin, so that the assumed BUFx4 driver sees
  one input pin and the BUFx24 charges the trunk.
- Schedule taps are BUFx16f in place of BUFx6f.
- The tree stage routes the block globally once the schedule is set, reads
  each group against the flop mean with global-route parasitics and moves it
  again (``flow/skew_correct.tcl``). On the rebuilt tree this took the groups
  from -62.1, -71.2 and -32.8 ps to -38.2, -45.8 and +5.1 ps against plans
  of -50, -50 and 0 ps.

The run that carries these changes is recorded in the release-candidate run
record.
