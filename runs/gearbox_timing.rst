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

Loops of the timing plan
------------------------

``scripts/loop_report.tcl`` reports the worst endpoint of each single-cycle
loop of the plan's timing table (design review R8) on this placement, at SS
with placement parasitics::

   loop: encoder parity feedback           304 registers  worst slack    93.8 ps at u_rs_encoder.parity[126]$_SDFF_PP0_/D
   loop: solver iteration                  911 registers  worst slack   107.8 ps at u_decoder.u_key_equation.g_cell_group[2].delta_held[1][5]$_DFF_P_/D
   loop: syndrome accumulators             300 registers  worst slack   259.9 ps at u_decoder.u_syndromes.accumulator[134]$_DFF_P_/SE
   loop: fill decision to elastic write      2 registers  worst slack   394.6 ps at u_fill_word.write_valid[0]$_SDFF_PP0_/D

Every loop closes in one cycle with at least 93 ps to spare. The worst
syndrome accumulator endpoint is its scan enable, so the loop itself has
more. The script stops with an error when a database is missing or a loop
matches no register; it was seen to stop on a missing database.
