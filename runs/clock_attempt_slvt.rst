Clock attempt 2: an SLVT clock tree
===================================

Attempt 1 (run record Clock attempt 1) left the latest core_clk sinks under
the clock gates, eight stages from the pin, with each stage taking 25 to 45
ps. This attempt changes only the tree's buffers, from LVT to SLVT (BUFx12,
BUFx16f and the BUFx24 root, the BUFx24 at the core_clk pin and the schedule
taps), on attempt 1's placement.

The tree stage ran from attempt 1's ``3_place.odb`` in a work folder of its
own at eight threads (1,606 s), with the schedule's global-route correction
delaying early groups only. The first two tries of this stage stopped with
``EST-0104`` (inconsistent parasitics state) where the correction raised a
late group, once with incremental and once with full global routing after the
raise. The correction now only delays, and the flow on main carries that
change. ``scripts/clock_grt_trial.tcl`` then routed the tree globally
(clock nets on M4 to M7, no repair) and the clock report read it with
global-route parasitics. Attempt 1's tree, read the same way, gives the
first column.

==========================  ==============  ==============  ========
Item at global route        Attempt 1       Attempt 2       Aim
==========================  ==============  ==============  ========
core_clk insertion          376.2 ps        326.8 ps        320 ps
Unscheduled skew            90.2 ps         58.1 ps         65 ps
codeword_buffer (-50)       -11.1 ps        -32.4 ps        +-40 ps
elastic_buffer (-50)        -62.4 ps        -45.0 ps        +-40 ps
fifo_core_side (0)          +16.8 ps        +27.3 ps        +-40 ps
Hold buffers                1.57%           1.02%           8%
SLVT cells                  -               1.06%           25%
==========================  ==============  ==============  ========

Setup before repair in the tree stage was -50.1 ps (attempt 1: -99.6 ps) and
+40.2 ps after, hold +9.5 ps. Every clock item passes at global route::

   PASS clock_report: insertion core_clk 326.8 rx_clk 87.1 tx_clk 90.7 ps, skew core_clk 58.1 rx_clk 10.0
     tx_clk 12.0 ring_clk 6.3 ps, group codeword_buffer -32.4 ps, group elastic_buffer -45.0 ps,
     group fifo_core_side 27.3 ps, hold 1.02%, SLVT 1.06%

The insertion is 6.8 ps over the aim that leaves room for the route, though
the third pass's route read 24 ps below its global route. The latest sink's
path is the same as in attempt 1, each stage 6 to 11 ps faster: the gate
tree's level-1 net still carries 201 um of wire for 140 um of spread and
40.3 ps of wire delay, and the gate's own level-1 net 221 um for 120 um.

The tree is the one the flow on main now builds. It has not been routed in
detail, and the release-candidate run that would route and sign it off has
not been made. Hold at FF with the faster tree, the clock slew at each corner
and the IR drop of the 5.4 um M6 straps are still to be measured on it.
