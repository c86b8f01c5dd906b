Oshogbo-RTM skew schedule
=========================

Each of the four clocks (core_clk, rx_clk, tx_clk and ring_clk) has its own
tree, built from SLVT buffers with a BUFx24 at each root and BUFx12 or BUFx16f
below it. core_clk enters through a BUFx24 at its pin. The builder estimates
clock wires with the resistance of M5, and global routing keeps clock nets
on M4 to M7. The clock pins of the ten
register files are taken off their nets before the tree is built and hung on
the register tree afterwards, because the builder would otherwise balance
them on a tree of their own, well ahead of the flops. Every flop that is not
listed below is unscheduled and is balanced by the builder.

Offsets
-------

An offset is the mean slow-corner arrival at a group's clock pins less the
mean arrival of the same clock at all of its registers. The specification
bounds every offset to plus or minus 150 ps and wants each group within 40 ps
of its plan once routed. A late group must still keep its pins within the
350 ps insertion bound.

The register files need 50 ps of hold at every pin in their typical view, or
55 ps with the 10% derate that the constraints give them. The placed timing
before the tree left the register file reads at least 570 ps of setup slack
and the writes at least 430 ps. Clocking a register file 50 ps early
therefore removes most of the hold buffers in front of its write pins and
costs nothing that timing needs.

The FIFOs stand in the north corners of the die, at the far ends of the
core_clk tree, where the tree offers no tap earlier than its leaves. Their
core_clk pins are only brought back from the leaves to the mean.

No loop register is scheduled. At placement no path of the listed loops
(encoder parity, solver iteration, syndrome accumulators, fill decision) was
within 60 ps of failing, and the worst paths lay in the gearbox and lock
unit, whose launching and capturing registers are both in the same loop of
bit-slip logic.

Schedule
--------

Routed offsets are the project's clock report on the final block of release
1.4's release-candidate run (run record Release 1.4 candidate), with the
routed block's extracted parasitics at SS. Every group lands within 40 ps of
its plan: the codeword buffer 14.6 ps from it, the elastic buffer 12.1 ps and
the FIFO pins 0.3 ps. Release 1.4's release run (commit 94ac55f, run record
Release run of release 1.4) gives the same offsets. Release 1.2's release run gave -29.8, -42.9 and
-8.4 ps (run record Release run of release 1.2, commit a263882), and release
1.1's third release candidate -25.0, -34.4 and +12.6 ps (commit 95c4406).
The delay step puts one SLVT BUFx4 in front of each register file of the
codeword buffer (run record Spare cells and revision register). No planned
offset was changed. Hold at FF on the register files' pins, which the
specification's risk list names, is met with +9.5 ps of worst slack against
their derated 55 ps of hold (``scripts/handoff_check``, at the RX FIFO's
``wdata_in[30]``), and with +7.0 ps over the block (sign-off); the hold
buffers take 1.48% of the standard-cell area.

=================  =============================================  =======  ==========================================  ============
Group              Sinks                                          Planned  Reason                                      Routed
=================  =============================================  =======  ==========================================  ============
codeword_buffer    ``wclk`` and ``rclk`` of the four 128x64        -50 ps  write-pin hold; reads and writes have        -35.4 ps
                   macros of the codeword buffer                           over 400 ps of setup slack
elastic_buffer     ``wclk`` and ``rclk`` of the four 32x46         -50 ps  write-pin hold; reads have 537.9 ps of      -37.9 ps
                   macros of the elastic buffer                            setup slack, the read enable 82.9 ps
fifo_core_side     ``rclk`` of the RX FIFO and ``wclk`` of the       0 ps  no earlier tap at the north corners         +0.3 ps
                   TX FIFO
=================  =============================================  =======  ==========================================  ============

The rx_clk and tx_clk pins of the FIFOs hang on the leaves of their own small
trees and are not scheduled.

How the schedule is applied
---------------------------

The builder ignores ``set_clock_latency`` on pins, so the post-tree hook moves
each group itself, ahead of timing repair. While a group is later than its
plan by more than 10 ps, its pins are moved one level up the tree, onto a
BUFx16f of their own that stands at the driver of the higher net (so the
trunk sees only one input pin). While a group is earlier than its plan by
more than 10 ps, an SLVT BUFx4 is put in front of each of its register
files. One BUFx4 for two register files on one net came out 60 ps slower
than one for a single file, which left the codeword buffer group 53 ps late
at global route once the spare flops had changed the tree, and an RVT BUFx4
still left it 25 ps late there (run record Spare cells and revision
register).

The placement estimate takes every clock wire as M5. A raised group's tap
drives its register files over 90 to 140 um of M6 and M7, and the flops' leaf
nets route partly on M2 to M4, so at global route the third pass's groups
read 5 to 70 ps earlier against the flop mean than the hook had set them.
The hook therefore routes the block globally once the groups are placed,
reads each group again with global-route parasitics, and puts further BUFx4
stages in front of a group that is still more than 10 ps early. A group that
reads late there is only reported, because raising it destroys a net that the
router's parasitics then no longer follow (``EST-0104``). The flow prints
each group's offset before and after that correction.

To change the schedule, edit the table at the top of the skew schedule script
(``flow/skew_schedule.tcl``) and run the flow again from the clock tree stage.
A new group needs a reason from the placed timing, and you must update the
table above with its routed offset.
