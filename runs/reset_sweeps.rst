Reset sweeps and checks on bad inputs
=====================================

Three new bench runs now step a 50 ns reset through each cycle of the RX FIFO,
TX FIFO and counter snapshot transfers. They ran alone, then with every other
run in the bench check:

   signoff run signoff/oshogbo_rtm.toml --only lock,design,bench --out build/h_tests/bench
   PASS  bench        16 of 16 items passed, 142 s

The bench check took 73 s (15.8 s of simulation) before the change and 142 s
(31.4 s of simulation) after it. The machine's load average was about 2 for
the first run and 12 for the second.

=======================  ======  =========  =====  ================================
Run                      Result  Simulated  Wall   Figures
=======================  ======  =========  =====  ================================
``test=rx_sweep``        pass    62 us      4.1 s  21 steps, 30,781 blocks matched
``test=tx_sweep``        pass    62 us      3.4 s  21 steps, 32,415 blocks matched
``test=snapshot_sweep``  pass    104 us     5.8 s  27 steps, 61,588 blocks matched
=======================  ======  =========  =====  ================================

Seeds 2 to 6 of each sweep passed too, and so did every run from random and
all-ones start values in Verilator (``+verilator+rand+reset+2`` and ``+1``).
No step failed, so there is no miss to list. After every RX reset the
uncorrectable counter rose by one for the cut codeword.

Checks that had only passed
---------------------------

A bench option ``+fault=NAME`` changes what one check sees. No run in
design.json sets it.

========================================  ===============================================================
Fault and run                             Failure line
========================================  ===============================================================
``admission``, ``test=resets``            first block after the TX restart is block 33 of codeword 233
                                          (004e80000ccae7bf6), which is inside a frame
``tx_zero``, ``test=resets``              tx_data is 451f1e5c68d90a42 while the TX domain is in reset
``tx_zero``, ``test=rx_sweep``            tx_data is 35288cf0343113cb while the core is in reset
``ring_first``, ``test=resets``           ring response 0c400000003 has the wrong hop, kind or address for 04
``ring_first``, ``test=config``           address 00 reads 4 after the reset, expected 3
``ring_reset``, ``test=resets``           ring_out_valid is high while the ring domain is in reset
========================================  ===============================================================

Before the two ring monitor checks were put in their present order, the
``ring_reset`` fault failed on the other one: "ring_out_valid is high in a
cycle that follows no valid input". The same checks also failed on design
faults in a copy of the RTL under build/h_tests. rtl/ was not changed.

=============================================================  ==========================================================
RTL copy                                                       Failure line
=============================================================  ==========================================================
fill-word unit admits any block once primed (``test=resets``)  first block after the TX restart is block 10 of codeword
                                                               231 (0051000491d0d7286), which is inside a frame
TX output keeps ``tx_data`` in reset (``test=resets``)         tx_data is 451f1e5c68d90a42 while the TX domain is in reset
ring node takes words in reset (``test=resets``, ``config``)   ring response 00000000000 has the wrong hop, kind or
                                                               address for 00
ring node keeps ``ring_out_data`` in reset (``test=resets``)   ring_out_data is 0c000000002 while the ring domain is in
                                                               reset
=============================================================  ==========================================================

Each new check in the sweeps also failed once, each time on a scratch copy of
the bench with one line changed: the flushed codeword range one codeword wider ("good block
0 of codeword 122 ..., whose codeword a reset cut or flushed"), the counter
record not restarted at a core reset ("counters read 0 symbols, 0 corrected
and 0 uncorrectable codewords, expected 116, 16 and 8"), only zero allowed
after a ring reset ("address 08 reads 8 after the release, expected 0 or 0"),
the order reversed after a core reset ("address 08 reads 0 after it had read
57"), and a wrong status expected ("status reads 00000003 once the stream is
back").

Flow checks and scripts on bad inputs
-------------------------------------

The database was a copy of ``base/3_place.odb`` and ``3_place.sdc`` from the
flow run in progress.

=======================================================  ===========================================================
Bad input                                                Result
=======================================================  ===========================================================
``macro_placement_fault.tcl``, ``RTM_FAULT=unfixed``     [ERROR FLW-0732] macros: u_tx_fifo.u_memory.u_macro is not
                                                         fixed (PLACED)
``RTM_FAULT=outside``                                    [ERROR FLW-0734] macros: u_tx_fifo.u_memory.u_macro lies
                                                         outside the core
``RTM_FAULT=keepout``                                    [ERROR FLW-0735] macros: u_tx_fifo.u_memory.u_macro enters
                                                         the south-west keep-out
``RTM_FAULT=overlap``                                    [ERROR FLW-0736] macros: u_tx_fifo.u_memory.u_macro overlaps
                                                         u_rx_fifo.u_memory.u_macro
``RTM_FAULT=none``                                       macros: 10 register files placed legally, exit 0
``scan_enable_fault.tcl``, then ``scripts/scan_shift``   FAIL scan_shift: 1 of 16 chains wrong, 8166 flops stitched
``reset_loss_fault.tcl``, then ``scripts/reset_xcheck``  FAIL reset_xcheck: unknown samples after reset, tx_data 0/452,
                                                         ring_out_valid 50/50, ring_out_data 0/50
``scripts/scan_shift`` on the same database              PASS scan_shift: 16 chains shift 8166 flops, longest 588
``scripts/reset_xcheck`` on the same database            PASS reset_xcheck: no unknown sample in 500 ns after reset
=======================================================  ===========================================================

The scan fault ties low the scan enable of the flop behind
``ring_out_valid``. The chain still traces, so only the simulation sees it::

   scan_shift: chain 15 shifts through 55 flops, not inverting, 598 bits compared, stitched with 261,
     polarity differs from the stitching, 302 bits wrong

The reset fault feeds the same flop from its own output, so its unknown start
is never cleared::

   reset_xcheck: ring_out_valid unknown in 50 of 50 samples, first at 50.700 ns

RTL assertions from a random start
----------------------------------

Runs of ``test=lock`` from 24 random and all-ones starts (Verilator
``--x-initial unique``, ``+verilator+rand+reset+2`` and ``+1``, seeds 1 to 12)
tripped the assertions of the RTL before the ``reset_seen`` gate in 2 starts::

   [0] %Error: rtm_rx_transcoder.sv:112: Assertion failed ... codeword started with 149 bits left
   [1000] %Error: rtm_rx_transcoder.sv:112: Assertion failed ... codeword started with 20 bits left

The gated RTL tripped none in the same 24 starts, and all ten runs passed from
a random and from an all-ones start. A scratch wrapper then forced one operand
of each assertion 10 us into ``test=workload``, long after every reset, and
each assertion fired:

=======================  ==========================================================================
Forced operand           Failure line
=======================  ==========================================================================
``verdict_missing``      rtm_elastic_buffer.sv:223: block left before its codeword verdict
``pending_bits``         rtm_rx_transcoder.sv:122: codeword started with 5 bits left
``in_first`` (gearbox)   rtm_tx_gearbox.sv:97: codeword starts with 60 bits held
``beat_end``             rtm_tx_transcoder.sv:281: codeword ends at bit 100 of a 257b block
``pair_second``          rtm_tx_transcoder.sv:284: second response missing
``plain_load``           rtm_tx_transcoder.sv:287: transcoded block overrun
=======================  ==========================================================================

Not checked
-----------

The sign-off bench check starts every run from zero values, so the random
start above is not repeated in CI.

Gate-level simulation and mutants with the new runs
---------------------------------------------------

The mutant check passes with the ten runs in every CI run of ``make test``
since the sweeps were added. Gate-level simulation of all ten runs, from
three random starts and from all ones, ran on the synthesized netlist and on
the routed block (before its ECO) of the third pass as rebuilt for the run
record Clock tree detours at the register file columns, both of the frozen
RTL::

   signoff run signoff/oshogbo_rtm.toml --only gatesim -D results=RESULTS --out OUT
   PASS  gatesim      20 of 20 items passed, 378 s

The release-candidate run repeats it on its own final netlist.
