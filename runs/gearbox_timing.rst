Gearbox paths after placement
=============================

The first placement at six symbols a cycle (``placement_p6.rst``) missed
core_clk setup by 67.0 ps in two groups, both in the gearbox and lock unit.
This run placed the same flow again with the gearbox changed, at four
threads, in a build folder of its own.

Two causes were found in the netlist. Yosys merges the RX FIFO's own
synchronizer of the RX reset with the top's, because both sample the same
signal on core_clk, and the merged flop fed one "not in reset" AND2 that the
gearbox used in its ring write enables, its FIFO read, its verdict and its
bit-count adders (193 ps on that gate at a 229 ps slew). Second, the slip
decision, which the verdict makes late in the cycle, selected an operand of
the count adders in the same cycle, and ABC folded the select into one carry
chain::

   u_gearbox_lock.epoch (QN, 287 ps slew) -> XNOR2 -> AND5 -> 3 wire buffers
     -> OA21 ... XNOR2 -> AND2 -> u_gearbox_lock.reserved_bits[8]   -67.0 ps

The gearbox now takes the slipped bit from a register in the cycle after the
boundary, holds its counts and its FIFO read with a local registered reset,
and writes its word ring from the FIFO's read valid and a one-hot slot. Its
ports, beat latency, tags and lock rules are unchanged, and the beat stream
pauses for one cycle after each slip in hunt. A registered FIFO
``read_available`` was also tried and dropped, because the extra cycle of
pointer lag underran the TX FIFO in the TX path bench (15 underruns at
+100 ppm).

=====================================  ==============  ==============
Figure (detailed placement, SS)        Before          After
=====================================  ==============  ==============
core_clk WNS                           -67.0 ps        -1.0 ps
core_clk TNS                           -5,790.5 ps     -1.0 ps
Worst path into the gearbox            -59.7 ps        +128.7 ps
Worst path inside the gearbox          -67.0 ps        +91.5 ps
Cells after synthesis                  79,817          80,111
=====================================  ==============  ==============

The one endpoint left is in the root count and is within a picosecond. The
gearbox bench passes at 6, 8 and 10 symbols a cycle, the TX path and FIFO
benches pass, and the top-level bench passes with the latency unchanged at
193 cycles. The clock tree, routing and the fast corner were not run on this
placement; the routed database in ``build/flow`` still holds the earlier
gearbox. Slack rests on the typical-only register file views and is an
estimate.
