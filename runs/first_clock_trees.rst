First clock trees and skew taps
===============================

The clock hooks were first tried on a copy of the eight-symbol development
placement (92,000 cells, no clock gates), then run on the six-symbol
placement of the flow, at four threads.

Register files on the trunk
---------------------------

With the register file clock pins hung on the nearest register leaf, the
pins landed 40 to 58 ps behind the mean core_clk arrival, because each added
25 fF and up to 24 um of wire to a leaf net. The first skew script then
moved a late group straight onto the net above its leaf. That put the
register files' long wires on the trunk, and the whole tree slowed down with
every step::

   skew: codeword_buffer, 8 sinks on core_clk planned -50 ps, placed +24.0 ps from the mean of 256.3 ps
   skew: elastic_buffer, 8 sinks on core_clk planned -50 ps, placed +29.0 ps from the mean of 314.3 ps
   skew: fifo_core_side, 2 sinks on core_clk planned -50 ps, placed -45.9 ps from the mean of 360.5 ps

A group now moves up onto a BUFx6f of its own that stands at the driver of
the higher net, so the trunk sees one input pin. The tap was first made with
``insert_buffer`` after the pins had been moved in odb, and the estimator
stopped::

   [ERROR EST-0104] inconsistent parasitics state

Each tap is now made in odb (instance, net and connections) and the
parasitics are estimated once a step.

====================================  =====================  =====================
Figure (development placement)        Pins moved onto trunk  Own tap buffer
====================================  =====================  =====================
Mean core_clk arrival, last group     360.5 ps               259.8 ps
codeword_buffer offset (plan -50)     +24.0 ps               -41.8 ps
elastic_buffer offset (plan -50)      +29.0 ps               -22.9 ps
====================================  =====================  =====================

Six-symbol placement
--------------------

The builder split core_clk at its root into the thirteen clock gates and a
separate tree for the ungated registers, so the gates stand at the top of the
tree::

   [INFO CTS-0098] Clock net "core_clk"
   [INFO CTS-0099]  Sinks 13
   [INFO CTS-0098] Clock net "core_clk_regs"
   [INFO CTS-0099]  Sinks 4728
   [INFO CTS-0102]  Path depth 5 - 6
   cts: before repair, setup WNS -84.7 ps, hold WNS -58.6 ps
   [INFO RSZ-0032] Inserted 2501 hold buffers.
   cts: after repair, setup WNS 2.3 ps, hold WNS 7.8 ps

Setup was repaired with 27 resized cells, 25 of them Vt swaps. The figures
below are from the clock tree database with placement parasitics and clock
wires on M5. Latency is the mean of early and late arrival at each register
clock pin, and clock gates and register files are left out of the spread.

==========================================  ===========  ===========
Figure                                      SS           FF
==========================================  ===========  ===========
Setup WNS, TNS                              +2.3, 0 ps   +407, 0 ps
Hold WNS, TNS                               +23.2, 0 ps  +7.8, 0 ps
core_clk insertion, min to max              259 to 311   161 to 198
core_clk spread among registers             51.9 ps      37.3 ps
rx_clk insertion and spread                 78 to 86     48 to 53
tx_clk insertion and spread                 81 to 91     49 to 57
ring_clk insertion and spread               120 to 127   73 to 78
==========================================  ===========  ===========

The picture (``first_clock_trees.png``) shows the south of the die after the
tree: the two columns of the codeword buffer on the left and the elastic
buffer's two banks on the right, with the cells packed around them.

Standard cells came to 11,906 um2 in 82,118 cells. Hold buffers took
182 um2 (1.5%), and 67 cells (0.1%) are SLVT. The stage took 735 s, of which
about 300 s went to reading the constraints again.

Open points
-----------

The schedule step reached its plan at the tap stage, but repair and
legalization then moved the groups. Measured after repair, the codeword
buffer stands about 30 ps early, the elastic buffer about 13 ps early and
the FIFO core_clk pins about 30 ps late, against plans of -50, -50 and 0 ps.
The elastic buffer reached the step limit with its taps at the die centre,
50 um from its macros. None of these figures comes from a routed database,
and sign-off's clock and timing checks were not run on it. Every slack on a
register file path rests on the typical-only view and is an estimate.
