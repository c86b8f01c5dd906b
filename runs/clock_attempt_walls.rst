Clock attempt 1: open the register file walls and correct the schedule
======================================================================

First of the attempts on the core_clk tree that the run record Clock tree
detours at the register file columns calls for. The run was ``make signoff``
on a clean clone of commit b4c2e24 with an empty ``build/``, at eight
threads, as a release candidate. It carried every change of that record's
fix: M6 straps every 5.4 um, clock nets on M4 to M7, a BUFx24 at the
core_clk pin, BUFx16f schedule taps, and the schedule corrected against the
flop mean at global route. It was stopped when detailed routing began,
because the clock report on the global-routed block had no margin.

Stages
------

=============  ==========  =========================================================
Stage          Time        Result
=============  ==========  =========================================================
Synthesis      694 s       same netlist as the third pass
Floorplan      261 s       M6 straps every 5.4 um
Global place   1,054 s
Place          392 s
Clock trees    1,614 s     setup -99.6 ps and hold -46.8 ps before repair, +40.0 and
                           +9.1 ps after, with the global-route correction inside
Global route   2,151 s     overflow 0 after extra iterations, 709,763 um
Detailed       stopped     started at 00:35, stopped at 00:37
=============  ==========  =========================================================

The schedule, as the tree stage printed it::

   skew: codeword_buffer at global route, planned -50 ps, -90.5 ps before and -24.4 ps after correction
   skew: elastic_buffer at global route, planned -50 ps, -58.2 ps before and -58.2 ps after correction
   skew: fifo_core_side at global route, planned +0 ps, -12.3 ps before and +12.0 ps after correction

Clock report at global route
----------------------------

``scripts/clock_report`` on ``5_1_grt.odb`` with global-route parasitics::

   clock_report: core_clk insertion 256.3 to 375.3 ps over 7653 sinks, latest at u_decoder.u_syndromes.out_syndromes[175]$_DFF_P_
   clock_report: core_clk skew 88.5 ps over 7635 unscheduled flops, from u_rx_transcoder.decode_stream[87]$_DFFE_PP_
     to u_decoder.u_syndromes.out_syndromes[175]$_DFF_P_
   clock_report: group codeword_buffer on core_clk, 8 clock pins, planned -50.0 ps, routed -22.2 ps
   clock_report: group elastic_buffer on core_clk, 8 clock pins, planned -50.0 ps, routed -59.0 ps
   clock_report: group fifo_core_side on core_clk, 2 clock pins, planned 0.0 ps, routed 21.6 ps

==============================  ==============  ==================  ========
Item at global route            Third pass      Attempt 1           Aim
==============================  ==============  ==================  ========
core_clk insertion              394.0 ps        375.3 ps            320 ps
Unscheduled skew                102.7 ps        88.5 ps             65 ps
Groups against plan             -14, -57, -35   +28, -9, +22 ps     40 ps
Hold buffers                    2.18%           1.57%               8%
==============================  ==============  ==================  ========

The groups now land within 40 ps of plan at global route, which the third
pass did not. Insertion and skew improved but miss the aim by 55 and 24 ps.

Latest path
-----------

``scripts/clock_path`` on the same block:

================================  =======  ======  =======  =========  =========  =======  =======  =======  ==========
Stage driver                      Cell     Fanout  Load fF  Wire (um)  HPWL (um)  Cell ps  Wire ps  Slew ps  Arrival ps
================================  =======  ======  =======  =========  =========  =======  =======  =======  ==========
core_clk port                     BUFx4    1       2.5      3          1          0.0      4.3      16.2     4.3
core_clk_input10187               BUFx24   2       18.9     92         81         27.2     14.0     48.7     45.6
clkbuf_0_core_clk                 BUFx24   2       12.6     53         41         35.9     4.2      22.4     85.7
clkbuf_1_1__f_core_clk            BUFx24   2       42.5     239        140        30.7     44.9     143.3    161.3
clkbuf_leaf_3_core_clk            BUFx16f  4       16.2     54         39         43.7     3.0      27.7     208.1
syndromes output clock gate       ICGx1    1       2.9      9          3          29.6     0.5      38.9     238.2
clkbuf_0\_..._output_clk          BUFx24   2       11.9     47         37         33.4     5.6      24.2     277.2
clkbuf_1_0__f_..._output_clk      BUFx24   12      57.6     222        120        34.8     23.9     86.7     335.9
clkbuf_leaf_5\_..._output_clk     BUFx16f  16      11.5     52         13         36.5     2.9      21.7     375.3
================================  =======  ======  =======  =========  =========  =======  =======  =======  ==========

The pin buffer moved the load off the assumed BUFx4 (4.3 ps in place of
33 to 39 ps), but the BUFx24 now takes that time itself, so the root's
output is reached at 85.7 ps as before. The worst detour of the third pass
(117 um of guide beyond the spread of ``clknet_5_7_0_core_clk_regs``) fell
to 43 um. The latest sinks now hang under the clock gates, whose tree is
the builder's separate tree over the thirteen gates: its level-1 net runs
from x = 158.5 um to a leaf at x = 78.1 um, 239 um of wire for 140 um of
spread, with 45 ps of wire delay and a 143 ps slew into the leaf. Below the
gate the level-1 net again spans 120 um. The earliest unscheduled flop
(287 ps) is on the register tree.

What this shows
---------------

Opening the walls and correcting the schedule fixed the groups and most of
the detours. What is left is the depth and the long legs of the gated
branches: eight stages from the pin to a gated flop, two of them over 120
um. The next attempts work on the stage delay and on the long legs, each
judged at global route the same way.
