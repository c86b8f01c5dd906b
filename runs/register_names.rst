Register names through synthesis
================================

The ``rtl`` check of the second routed pass paired only part of the final
netlist with the RTL::

   fail registers: 3283 of 7855 registers' next states differ from the RTL
   fail macros: 197 of 1296 macro inputs differ from the RTL
   note: 442 registers of the RTL have no partner: u_decoder.u_chien_forney.norm_keep[4], ...
   note: 355 registers of the final netlist have no partner: _149134_, _149135_, ...

Cause
-----

The slang front end reads every unpacked register array as a memory. In the
coarse part of ``synth``, ``memory_share`` joins the writes at constant
addresses into wide ports and ``opt_mem_widen`` widens the memory to match
(``Widening base width of memory ... by factor 4`` in the synthesis log).
``memory_map`` and the stock renaming then name each flop after the widened
word, so RTL ``delta_held[1][0]`` came out as ``delta_held[0][10]``. The check
paired flops by name with the wrong RTL bit, and every register that reads
one of them failed in turn. The arrays were ``delta_held``, ``theta_held``,
``term``, ``evaluator_next``, ``locator_next``, ``written``, ``entry``,
``stage_block`` and ``increments``.

The ten anonymous flops (``_149134_`` to ``_149143_``) came from the
``restore_type`` case table of the RX transcoder. ``proc_rom`` turned it into
a ROM, ``memory_dff`` merged the ``decode_stream`` register into its read
port, and ``memory_map`` rebuilt that register behind the ROM as flops that
the RTL does not have.

Fix
---

``flow/synth_canonicalize.tcl`` (``SYNTH_CANONICALIZE_TCL``) runs ``proc``
and ``memory_map`` before the checkpoint that synthesis reads, so the arrays
are flops before ``synth`` can join their words.

Result
------

Synthesis of the frozen RTL with and without the hook, at four threads, and
the ``rtl`` check on the synthesized netlist alone (the synthesized database
given to ``signoff run --only rtl`` as the final one)::

   FAIL  rtl          7 of 9 items passed, 444 s
           fail pending/registers: nothing fails under the pending row oshogbo_rtm:rtl:registers: remove the row
           fail pending/macros: nothing fails under the pending row oshogbo_rtm:rtl:macros: remove the row
           note: not a full proof: 254 of 25947 compare points rest on 20000 random cycles
             (u_decoder.u_chien_forney.sum_evaluator[0], ...)

==================================  ================  ================
Figure                              Stock synthesis   With the hook
==================================  ================  ================
Cells                               79,736            80,155
Cell area                           13,427.3 um2      13,445.3 um2
Scan flops                          8,176             8,166
Flops without an RTL name           10                0
Registers and macro inputs          fail              pass
==================================  ================  ================

About 20 RTL registers still have no flop of their own because synthesis
merges or removes them, which the check accepts: ``sum_keep[0,1,3,5]`` (equal
to ``[2]`` and ``[4]``), the FIFOs' duplicate reset synchronizers, the Gray
pointers' top bits, and ``u_tx_gearbox.fill[0..1]`` (constant). The result on
a routed block is recorded with the third pass.
