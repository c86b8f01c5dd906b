Merged synchronizers left a constraint without a match
======================================================

The partner reset states were first bounded by naming the receiving
synchronizer instances (``u_rx_reset_seen`` and ``u_tx_reset_seen``). On the
development netlist the synthesis stage stopped on the constraints::

   Error: oshogbo_rtm.sdc, 7 rtm_capture_pins: no core_clk register under u_tx_reset_seen.

The TX FIFO's write side also synchronizes the TX reset into core_clk. Both
chains sample the same signal on the same clock, so Yosys merged them and
kept the FIFO's copy. The flow's SDC makes every query that finds nothing an
error, which is why synthesis stopped instead of widening the exception.

The reset-state exceptions now start from the last stage of each reset
synchronizer (``u_rx_reset.stage[1]`` and ``u_tx_reset.stage[1]``) and end on
any core_clk register, which holds whichever copy synthesis keeps.

=====================================  ===========  ===========
Figure                                 Before       After
=====================================  ===========  ===========
Exceptions that match nothing          1            0
check_setup findings on func.sdc       not reached  none
=====================================  ===========  ===========

The merge itself is harmless, but a unit that relies on the name of a
synchronizer that duplicates another must expect it to disappear.
