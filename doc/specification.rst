Oshogbo-RTM design specification
================================

Oshogbo-RTM is one direction of one 64GFC retimer lane. It takes RS(544,514)
codewords from the host-side SerDes, finds their boundary, corrects up to 15
symbol errors in each, matches the 66b block stream to the line-side clock by
deleting or inserting fill words, and encodes the stream again for the
line-side SerDes. The chip places eight copies. The block is one flat level,
``oshogbo_rtm``, built in the ASAP7 PDK at a 1.0625 GHz core clock with ten
SRAM macros. It is planned at about 50,000 instances.

The rules that can be seen at the ports and registers (line format, 257b and
66b blocks, lock, fill words, the ring word, the register map and the effect
of each reset) are given in *Oshogbo-RTM interface* and are not repeated here.
Chip-level rules are in *Oshogbo-RTM integration notes*. A limit called the
specification's is one of the block implementation specification.

Data flow
---------

Data flows from west to east through the units below. Each unit is one module
in its own file. The symbols per core cycle, ``SYMBOLS_PER_CYCLE`` (P), is a
parameter of the package and is set to 6. Every unit must also work at any P
from 6 to 10.

.. list-table::
   :header-rows: 1
   :widths: 22 24 12 42

   * - Unit
     - Module
     - Clock
     - Function
   * - RX capture
     - ``rtm_rx_capture``
     - rx_clk
     - registers ``rx_data`` and writes the RX FIFO
   * - RX FIFO
     - ``rtm_async_fifo``
     - rx_clk, core_clk
     - one 64x64 macro with Gray pointers
   * - Gearbox and lock
     - ``rtm_gearbox_lock``
     - core_clk
     - frames codewords at a bit offset, gives P symbols a beat with a tag,
       slips and locks on the verdicts
   * - Syndromes
     - ``rtm_syndromes``
     - core_clk
     - 30 syndromes in P-parallel Horner form, double-buffered, and the count
       of nonzero symbols
   * - Key-equation solver
     - ``rtm_key_equation``
     - core_clk
     - reformulated inversionless Berlekamp-Massey, 46 cells, one iteration a
       cycle
   * - Root count
     - ``rtm_root_count``
     - core_clk
     - counts the locator's roots at 32 positions a cycle and gives the
       verdict
   * - Chien search and Forney
     - ``rtm_chien_forney``
     - core_clk
     - P roots and error values a beat, in step with the buffer read
   * - Codeword buffer and corrector
     - ``rtm_codeword_buffer``
     - core_clk
     - four 128x64 macros as a constant delay line, correction XOR
   * - RX transcoder
     - ``rtm_rx_transcoder``
     - core_clk
     - descrambles and unpacks each 257b block into four 66b blocks, two a
       cycle, each tagged with its codeword
   * - Fill-word unit
     - ``rtm_fill_word``
     - core_clk
     - tracks frames and gaps, deletes or inserts idle blocks
   * - Elastic buffer
     - ``rtm_elastic_buffer``
     - core_clk
     - four 32x46 macros, 64 blocks, marks the blocks of an uncorrectable
       codeword as they are read
   * - TX transcoder
     - ``rtm_tx_transcoder``
     - core_clk
     - four 66b blocks to one 257b block, error blocks for invalid headers,
       scrambler
   * - RS encoder
     - ``rtm_rs_encoder``
     - core_clk
     - P-parallel systematic encoder
   * - TX gearbox
     - ``rtm_tx_gearbox``
     - core_clk
     - P symbols a beat to 64-bit words, each codeword from bit 0 of a word
   * - TX FIFO
     - ``rtm_async_fifo``
     - core_clk, tx_clk
     - one 64x64 macro with Gray pointers
   * - TX output
     - ``rtm_tx_output``
     - tx_clk
     - start threshold, registers ``tx_data``
   * - Ring node
     - ``rtm_ring_node``
     - ring_clk
     - forwards and answers ring words, holds the configuration
   * - Crossings to the ring
     - ``rtm_config_sync``, ``rtm_snapshot_sync``
     - ring_clk, core_clk
     - configuration to the core, counter and status snapshots to the ring
   * - Counters
     - ``rtm_counters``
     - core_clk
     - saturating counters of corrections, verdicts and rate matching

The decoder units are grouped under ``rtm_decoder``. Macros are reached only
through ``rtm_regfile_128x64``, ``rtm_regfile_64x64`` and ``rtm_regfile_32x46``,
clock gates only through ``rtm_clock_gate`` and synchronizers only through
``rtm_sync`` and ``rtm_reset_sync``.

The plan put the units at about 73,000 cells at P = 8 before clock tree, hold
and repair. The solver (about 20,000) and the root count (about 13,000) do not
scale with P, while the syndromes, the Chien search and the encoder do. The
table gives the cells after synthesis at the first synthesis and again once
every unit was in place.

=====  ===============  ==========================
P      First synthesis  With every unit in place
=====  ===============  ==========================
8      92,210           86,674
6      80,554           79,817
=====  ===============  ==========================

P = 6 comes nearest the planned 50,000 instances both times, so P is set to 6
and the decoder takes 91 cycles a codeword, which the block implementation
specification accepts. The count stays well above 50,000, because the solver,
the root count and the Chien search are each at or above their estimates and
do not shrink with P. The planned size is therefore corrected to about 80,000
cells, and nothing is padded or cut. All cell counts are estimates.

Rates
-----

A codeword is 544 symbols of 10 bits, or 5,440 bits, which is exactly 85 words
of 64 bits. The line runs at 57.8 Gb/s (64 bits at 903.125 MHz), so a
codeword takes 94.12 ns, which is exactly 100 core_clk cycles. Three rates
follow from this.

* The line delivers one codeword every 100 core cycles. Every budget in this
  document is at this rate unless it says otherwise.
* Each FIFO moves at most one word a core cycle, so the ports carry at most
  one codeword every 85 core cycles.
* The decoder takes P symbols a cycle and accepts one codeword every
  ceil(544/P) cycles. The block implementation specification states 68 cycles
  at P = 8 and accepts 91 at P = 6. At P = 6 the decoder therefore binds at
  91, and 91 is the capacity goal.

The payload of a codeword is 514 symbols (5,140 bits), which hold twenty 257b
blocks and so 80 blocks of 66b. The block stream averages 0.8 blocks a core
cycle at the line rate and 0.88 at the 91-cycle ratio.

=====  ================  ===============  ==============  =========================
P      Beats a           Symbols in the   Beat holding    Core cycles a codeword
       codeword          last beat        symbol 513      at full input rate
=====  ================  ===============  ==============  =========================
6      91                4                85              91 (decoder binds)
7      78                5                73              85 (ports bind)
8      68                8                64              85 (ports bind)
9      61                4                57              85 (ports bind)
10     55                4                51              85 (ports bind)
=====  ================  ===============  ==============  =========================

Beats are counted from 0. Every codeword starts on a fresh beat, so a partial
last beat is never filled from the next codeword. At P = 6 a codeword is 91
beats, the last holding 4 symbols. The decoder binds at 91 cycles, above the
ports' 85, so the capacity run sets core_clk to 85/91 of the SerDes rate
(1.0341 ns) and must print ``FIGURE codeword_cycles 91``. Because 514 is a
multiple of no P in the range, the last message symbol (symbol 513) always
falls inside a beat, and the encoder switches from message to parity within
that beat, which is beat 85 at P = 6 (symbols 510 to 515).

Framing and lock
----------------

The gearbox cuts the word stream into codewords of 5,440 bits at its current
bit offset and gives every framed codeword a tag of ``TAG_BITS`` = 5 bits. The
tag travels with the codeword's beats, its 66b blocks and its verdict. It holds
a 3-bit sequence number, the lock state at framing, and an invalid bit. The invalid bit marks a codeword cut short by an RX or core reset,
or one with 15 or fewer nonzero symbols, which the syndrome unit counts as the
codeword passes. It can rise on a later beat, so every unit samples the tag at
the last beat.

A verdict comes back about 55 cycles after its codeword's last beat (see
`Verdict timing`_), when the next codeword is already framed at the same
offset. A slip is therefore applied only at a codeword boundary. Each slip and
each RX reset starts a new alignment epoch, and the lock unit records the
sequence number of the next codeword that it frames. It ignores every verdict
until the verdict with that sequence number arrives, and counts verdicts from
then on. Verdicts return in framing order, and at most three codewords lie
between a codeword's first beat and its verdict, fewer than the eight sequence
numbers. No verdict of a codeword framed before a slip or an RX reset
therefore counts, however close together the slips and resets come.

The slipped bit is dropped in the cycle after the boundary, from a register,
so that the verdict reaches only the lock registers and not the bit-count
adders. No beat leaves the gearbox in that cycle. The pause happens only in
hunt, and the next codeword still starts exactly one bit later.

The lock rules are in *Oshogbo-RTM interface*, section Lock. These details
complete them.

* In hunt, a counting uncorrectable verdict clears the good count and slips.
  A counting correctable verdict adds one to the good count.
* While locked, an uncorrectable verdict adds one to the bad count and a
  correctable verdict clears it. The verdict that brings the bad count to
  ``lock_bad`` returns the unit to hunt without a slip, and the next counting
  uncorrectable verdict slips.
* An invalid codeword counts as uncorrectable.

Each offset costs two codewords in hunt, 188.2 ns at the line rate. The worst
case tries all 5,440 offsets, 5,440 x 188.2 ns = 1.024 ms, and then needs
``lock_good`` correctable codewords at the true offset and the last one's
verdict. The worst-case hunt is therefore about 1.02 ms plus ``lock_good``
codewords. From k bits before the true offset, lock is asserted at most
2k + ``lock_good`` codewords plus 55 cycles after the first framed codeword
starts. The bench allows one codeword more than this.

Decoder
-------

The syndromes are accumulated in P-parallel Horner form. The input term is
computed a cycle ahead, so each accumulator loop holds one constant multiplier.
They are double-buffered, so a codeword's syndromes are held for the solver
while the next codeword accumulates, and they close 2 cycles after the last
beat.

The solver runs 30 iterations, one a cycle, and must deliver the locator and
evaluator within 32 cycles of the syndromes closing. Otherwise the decoder
delay D grows past the latency budget. As built it takes exactly the 32
cycles, with the load and the result register around the iterations.

The root count evaluates the locator at 32 positions a cycle over the 544
positions, which takes 17 cycles, and gives the verdict 21 cycles after the
solver is done. A codeword is uncorrectable when the locator's degree is above
15, when the number of roots among the 544 positions differs from the degree,
or when its tag is invalid. The verdict also carries the number of corrected
symbols (0 to 15) for the counters.

The Chien search and Forney unit gives P error values a beat, in step with the
buffer read, ``CHIEN_FORNEY_LATENCY`` = 4 cycles after the read of that beat.
It finds the last root only at the codeword's end, long after the first blocks
have gone on, so it cannot give the verdict.

The codeword buffer is a delay line. A beat entering the decoder leaves it
corrected exactly D = 140 cycles later at every P, so the corrected stream
keeps the input's cadence and the elastic buffer sees no bursts from the
decoder. The buffer writes one row every cycle, with or without a beat, and
reads 131 rows behind the write, so its use does not depend on P or on the
input rate. The other 9 cycles of D are ``CHIEN_FORNEY_LATENCY`` and five
registers (input, macro read, macro output, beat and output). The symbols of an
uncorrectable codeword may still carry the corrector's changes, since every
block of that codeword is marked.

Verdict timing
--------------

Every block of an uncorrectable codeword must be marked before it leaves the
elastic buffer. Each 66b block carries its codeword's tag, the elastic buffer
keeps the verdicts of the codewords that it holds, and the sync header of each
block of an uncorrectable codeword is replaced by ``SYNC_CORRUPT`` (``2'b11``)
as the block is read. The first four blocks of a codeword also take the verdict
of the codeword before it, because the descrambler carries the errors of its
last 58 bits into them. That verdict came about 100 cycles earlier, so only
the codeword's own verdict is tight.

The block is marked in the elastic buffer's entry register, two cycles after
its read request, and a verdict that arrives in that cycle still counts. The
verdict must therefore arrive no later than two cycles after the request that
reads the codeword's first block.

Take t0 as the cycle in which a codeword's first beat enters the decoder, with
its last beat at t0 + 100, the slow end of the line rate. The decoder figures
are measured by the decoder bench at every P. The others are counted from the
RTL at P = 6.

=====================================================  ===========  ====================
Event                                                  Cycle        Source
=====================================================  ===========  ====================
last beat enters the decoder                           t0 + 100     decoder bench
syndromes closed                                       t0 + 102     RTL
locator ready                                          t0 + 134     decoder bench
first beat leaves the decoder corrected                t0 + 140     decoder bench
first pair of 66b blocks leaves the RX transcoder      t0 + 146     RTL (t0 + 145 at P = 8)
first block counted in the elastic fill                t0 + 149     RTL
verdict, latest over every codeword                    t0 + 155     decoder bench
=====================================================  ===========  ====================

At P = 6 the TX side reads blocks at up to 0.93 a cycle while the encoder
takes a codeword's message (60 bits a cycle), and at 0.8 on average. A block
that is counted when the buffer holds F blocks is requested about F / 0.93
cycles later at the fastest, so the first block is marked at about
t0 + 151 + 1.08 F.

==============  =====================  ====================
Lowest fill F   First block marked     Margin on verdict
==============  =====================  ====================
10              t0 + 161.8             6.8 cycles
8               t0 + 159.6             4.6 cycles
7               t0 + 158.5             3.5 cycles
6               t0 + 157.5             2.5 cycles
==============  =====================  ====================

An insertion is armed once the lowest fill of a codeword is at or below
``eb_low`` (see `Fill words and the elastic buffer`_). RX blocks arrive in
pairs and are read in pairs, so the fill moves in steps of two, and it can
touch ``eb_low`` - 1 before the insertion lands. The fill-word bench shows this
floor with tx_clk 200 ppm fast, and so does the reference model's
rate-matching test. The reset value and legal minimum of ``eb_low`` are 9, so
the fill stays at 8 or more once forwarding has settled. In the first
codewords after a TX restart it falls to 4 to 6 at every P from 6 to 10, and
the verdict arrives no later than the cycle in which its codeword's first
block is read. Once forwarding has settled, over every phase of the RX line
against the TX line, the verdict was measured at least 3 cycles ahead at P = 6
and P = 10.
The figures hold to about a cycle, since reads come in pairs. The errors run checks
every block of every uncorrectable codeword with tx_clk 200 ppm fast, which
holds the fill at its floor, and the elastic buffer's assertion (below) did not
fire in any top-level run.

At the 91-cycle ratio of the capacity run the codeword arrives in 91 cycles
and its verdict comes about 9 cycles sooner, so the line rate is the worst
case. A shallower nominal fill would need a faster root count.

Three safeguards cover cases outside these rules. A block whose verdict has
not arrived when it is read is marked as uncorrectable, and an assertion
reports it. A read from a buffer that holds fewer than two blocks gives idle
blocks, and a write that would overflow the buffer is dropped. The buffer keeps
one verdict for each of the eight sequence numbers and clears the entry four
numbers ahead whenever a verdict arrives, so an entry is free again long before
its number comes round.

Fill words and the elastic buffer
---------------------------------

The fill-word unit follows the frames. A SOF block starts a frame, and an EOF
block or an idle block ends it, so one lost EOF cannot stop rate matching on an
idle link. In a gap the first idle block is always kept. The rules at the ports
are in *Oshogbo-RTM interface*, section Fill words and the elastic buffer.

The fill of the elastic buffer is counted at the write side. At the end of each
codeword of the write stream, the unit takes the lowest fill seen during that
codeword and arms one action for the next codeword. It arms an insertion when
that fill is at or below ``eb_low`` and a deletion when it is above
``eb_high``, and the insertion when both hold. The action is spent at the first
idle block where it is allowed, from the first two blocks of the codeword on,
and is dropped if the codeword ends first. At
most one block is therefore inserted or deleted in a codeword. This gives up to
1 block in 80, far above the 1 block in 5,000 that 200 ppm needs, and the loop
cannot overshoot, since its measure is only renewed once a codeword. The
decision is registered a cycle ahead of the write enable.

With the longest frames (2,148 bytes, about 269 blocks) and six-word gaps
(three idle blocks), a gap comes every 3.4 codewords, and its two later idle
blocks may be deleted. At 200 ppm the fill moves one block in about 62
codewords, so even one deletion a gap is some 18 times what rate matching
needs.

The fill swings within each codeword for two reasons. The write stream carries
no blocks while the 30 parity symbols pass, 5.5 of every 100 cycles, so
against an even stream of 0.8 blocks a cycle it runs up to 80 x 30 / 544 = 4.4
blocks ahead and then falls back. Blocks also come four at a time from each
257b block, which adds up to 4 more. The read stream has the same shape at the
TX clock, and the two shapes slide past each other, so in the worst phase the
fill swings about 8.4 blocks either way of its mean, and in the best phase the
swings cancel.

Decisions on the instantaneous fill would depend on where in the codeword the
gaps fall. With tx_clk 200 ppm fast and gaps that all meet the same codeword
phase, every decision could see the top of the swing and never insert while the
bottom sinks below 8. The lowest fill over a whole codeword sees the bottom in
every phase.

Because the fill moves in pairs, the decisions hold the lowest fill between
``eb_low`` - 1 and ``eb_high`` + 1 once forwarding has settled, which is 8 and
12 with the reset values.
The nominal fill, the mean in the worst phase with the lowest fill at 8, is
therefore 16 blocks, which the latency budget uses. The highest fill is about
``eb_high`` + 1 + 16.8, which is 29 blocks with the reset values. With
``eb_low`` at 9, the minimum of 11 for ``eb_high`` keeps the band two blocks
wide, so that the lowest fill can vary by a block between codewords without an
action. The table shows what happens when you write the thresholds.

====================================  ==========================================
Setting                               Effect
====================================  ==========================================
``eb_low`` below 9                    stored as 9, which keeps the fill at 8 or
                                      more once forwarding has settled
``eb_high`` below 11                  stored as 11
``eb_high`` above 11                  about 1.25 cycles more latency in the
                                      worst phase for each block
``eb_low`` or ``eb_high`` above 46    the elastic buffer can overflow
====================================  ==========================================

RX blocks are admitted only from codewords framed while locked, and only from
an idle block onwards, so forwarding always begins in a gap. While no RX block
is admitted (in hunt, while the RX domain is in reset, or before the first gap
after lock), RX blocks are not written, and the unit writes idle blocks of its
own, up to two a cycle, to hold the fill at the nominal 16. Admission ends
once no RX block has arrived for 11 cycles, longer than the longest pause of a
flowing stream (8 cycles), so after an RX reset these idle blocks follow the
last block of the codeword that the reset cut. The TX side therefore keeps
sending valid codewords when nothing arrives, and the fill is at 16 when
forwarding begins. The unit's own blocks are not insertions and are
not counted.

While the TX domain is in reset, the core holds the TX transcoder, the encoder
and the TX gearbox in restart, empties the elastic buffer and writes no RX
blocks. Verdicts, lock and the counters go on. When the reset ends, the
fill-word unit writes idle blocks of its own until the fill is back at 16, and
the TX path starts a new codeword with them. The TX path reads these blocks as
they are written, so RX blocks are admitted again from the first gap after the
fill has reached 16. The part of a frame that the restart cut is never
forwarded.

TX path
-------

The TX transcoder reads four blocks for each 257b block, two a cycle. The
elastic buffer answers a read request 3 cycles later, since the marking is
registered, and the transcoder gives its first message beat 4 cycles after the
first response. It fetches the next 257b block while fewer message bits are
ahead than the encoder can take before the block arrives. That is 6 cycles at
the TX gearbox's drain rate (60 bits a cycle at P = 6, 64 above) plus one
beat, or 420 bits at P = 6 and 484 at P = 10. Once every block of the codeword
in progress has been fetched, the threshold is lower by the parity beats (300
bits), because the output pauses for them. It replaces every block whose sync header is invalid by an
error block, so every block of an uncorrectable codeword arrives on
``tx_data`` as an error block, and it then scrambles bits 1 to 256. The encoder
is systematic and passes the 514 message symbols through one register while
its parity loop absorbs P symbols a cycle. The TX gearbox packs the beats into
85 words a codeword and starts each codeword at bit 0 of a word.

The TX FIFO is read one word every tx_clk cycle once it has started. The tx
side starts when its own view of the occupancy reaches ``TX_FIFO_START`` = 4
words, and the core writes only while its own view is below
``TX_FIFO_TARGET`` = 7. Each side sees the other's pointer two to three of its
own cycles late. The core's view therefore runs about 2.5 words above the true
occupancy, and holding it near 7 keeps 4.5 to 5 words in the FIFO. That covers
the core's reaction time (the read pointer's synchronizer, the level compare
and the gearbox write, about 4 core cycles or 3.4 words) with a word to spare.
With a target of 6 the TX path bench underran at P = 6, so the target is 7.
The start threshold makes the tx side begin only once the cover is in place,
so it does not start and then run empty while the TX path fills at the start
of a codeword. The occupancy costs about 5.9 core cycles of latency.

Register ring and configuration
-------------------------------

The ring word and the register map are in *Oshogbo-RTM interface*, section
Register ring. The node forwards or answers each word with one ring_clk cycle
of delay. It holds the four configuration registers, the revision register
and the latest snapshot of the status and counters. Each of the 16 revision
bits comes from a tie cell of its own (``TIEHIx1_ASAP7_75t_L`` or
``TIELOx1_ASAP7_75t_L``), so that a metal-only change can flip any bit.

The configuration crosses to the core as a whole set of ``CONFIG_BITS`` = 20
bits (``lock_good`` in bits 3:0, ``lock_bad`` in 7:4, ``eb_low`` in 13:8 and
``eb_high`` in 19:14). The ring side holds the set stable and raises a request,
and the core synchronizes it, captures the set and acknowledges. The ring side
sends the set again after every write and after either side leaves reset. Both
sides see the other's reset through a two-flop synchronizer. The core uses the
reset values, with status bit 1 (configuration applied) low, until the first
whole transfer after either side leaves reset. A transfer takes a few ring
cycles, well inside the 1 us that the interface allows.

The counters run on core_clk. The codeword and symbol counters count codewords
framed while locked. The two block counters count the insertions and deletions
that the decisions make, which happen only in admitted traffic. The core holds
a snapshot of the counters and status stable and toggles a flag, which the ring
side synchronizes before it captures the snapshot. A snapshot is renewed at
least every microsecond.

Clocks, resets and crossings
----------------------------

Every clock is asynchronous to every other.

==========  ===============  ==========  ===============  ================================
Clock       ``func``         ``shift``   Uncertainty,     Registers
            period           period      setup and hold
==========  ===============  ==========  ===============  ================================
core_clk    0.9411 ns        5.0 ns      28 ps, 8 ps      nearly all
rx_clk      1.1071 ns        5.0 ns      33 ps, 8 ps      RX capture, RX FIFO write side
tx_clk      1.1071 ns        5.0 ns      33 ps, 8 ps      TX FIFO read side, TX output
ring_clk    10.0 ns          5.0 ns      33 ps, 8 ps      ring node, ring side of the
                                                          crossings
==========  ===============  ==========  ===============  ================================

rx_clk and tx_clk are timed at 903.125 MHz plus 150 ppm, which covers the
line-side PLL's 100 ppm. The following crossings exist, and nothing else
crosses.

=========================================  ==========================================
Crossing                                   Scheme
=========================================  ==========================================
RX and TX FIFO pointers                    Gray code, two-flop synchronizer
FIFO words                                 read through the macro, qualified by the
                                           synchronized pointer
configuration, ring_clk to core_clk        set held stable, request and acknowledge
                                           synchronized, whole set captured
counters and status, core_clk to ring_clk  snapshot held stable, toggle
                                           synchronized, whole snapshot captured
reset state of a partner domain            two-flop synchronizer
=========================================  ==========================================

Each domain has its own active-low reset port, which ``rtm_reset_sync``
synchronizes in that domain with two flops and which then acts as a
synchronous, active-high ``rst``. Only control registers are reset. The scan
flops of ASAP7 have no asynchronous reset, so none is used.

The effect of each reset alone is in *Oshogbo-RTM interface*, section Resets.
The design behind it follows.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - What the design does
   * - ``rx_rst_n``
     - Resets RX capture and the RX FIFO's write side. The core sees it through
       its synchronizer (status bit 2), flushes the read side, sets the invalid
       bit of the codeword in progress, starts a new epoch and sends the lock
       unit to hunt. The fill-word unit then keeps the TX side fed with idle
       blocks of its own.
   * - ``core_rst_n``
     - Resets every core unit and the counters. Both FIFOs see it through
       their synchronizers and flush on both sides, so ``rx_data`` is dropped
       and ``tx_data`` is zero. The configuration returns to the reset values
       until the ring side sends the set again. After release the lock unit
       hunts, the elastic buffer fills with idle blocks and the first word on
       ``tx_data`` starts a codeword.
   * - ``tx_rst_n``
     - Resets the TX FIFO's read side and TX output. The core sees it
       (status bit 3) and restarts the TX path as described in
       `Fill words and the elastic buffer`_.
   * - ``ring_rst_n``
     - Resets the ring registers and drops ``ring_out_valid``. Words on
       ``ring_in_data`` are lost while it lasts. The core sees the ring's reset
       and uses the reset values until the next whole transfer, which then
       carries the reset values.

Every reset must be held low for at least 50 ns, which is five ring_clk
periods. The longest period among the partners is ring_clk's 10 ns. A domain's
own synchronizer can shorten the pulse by up to one of its own periods, so the
internal reset of the ring domain lasts at least 40 ns and that of any other
domain longer. A partner samples it with a two-flop synchronizer, and only the
first and last of its sampling edges can go metastable, so even the ring
domain sees a core reset on at least two whole cycles. The handshakes need one
cycle to restart, and every control register is reset in one cycle. Each clock
must run while its reset is low.

A domain leaves reset two edges after its port is sampled high, so it runs
normally from the third rising edge at which the port is sampled high. A word
on ``rx_data`` or ``ring_in_data`` at that edge is the first that is accepted,
and words at the two edges before it are dropped. A partner sees the release
two of its own cycles later.

Latency budget
--------------

Latency is counted for each 66b block from the rx_clk edge that captures the
first bit of its 257b block on ``rx_data`` to the tx_clk edge that launches the
first bit of the 257b block that carries it on ``tx_data``, in core_clk periods
of 0.9411 ns. The bound is the specification's 200 core cycles (188 ns) for
every block with the elastic buffer at its nominal fill. The workload run
measures every block with tx_clk 200 ppm above rx_clk and the reset values of
``eb_low`` and ``eb_high``, so once forwarding has settled the lowest fill sits
at its floor of 8 and the mean fill is the nominal 16. Its window opens at the
first insertion, and the RX line starts 145 ns late, which puts the parity gaps
of the written and read streams in the phase with the largest swing. It prints
the mean as ``FIGURE latency_cycles`` and the longest block as ``FIGURE
latency_max_cycles``. The worst phase moves whenever a pipeline on either side
of the elastic buffer changes length, so the RX start must then be swept over a
codeword again.

The table gives each stage at P = 6 as planned and as built, with the source
of the as-built figure.

.. list-table::
   :header-rows: 1
   :widths: 30 7 9 54

   * - Stage
     - Plan
     - As built
     - Source
   * - RX capture, FIFO write, pointer synchronizer, read, occupancy
     - 9
     - 8
     - Planned. Capture and macro write take one rx_clk cycle each (2.4),
       the write pointer's launch register and two-flop synchronizer about 3,
       the macro read 1, since the gearbox's bit ring takes the macro output
       directly, and about one word waits (1.2).
   * - Gearbox
     - 2
     - 2
     - Planned. A word register, then the symbol select by the bit offset.
   * - Decoder delay D
     - 140
     - 140
     - Measured by the decoder bench at every P. It is made up of the whole
       codeword at the line rate (100), the syndromes (2), the solver (32),
       the Chien search and Forney with the buffer's registers (5) and the
       correction (1).
   * - RX transcoder and fill-word unit
     - 5
     - 9
     - Counted from the RTL. The first pair of 66b blocks comes 6 cycles
       after the beat that starts their 257b block (5 at P = 8), and the
       fill-word unit's two registers and the macro write add 3.
   * - Elastic buffer at the nominal fill of 16 blocks
     - 22
     - 23
     - Planned for the 16 blocks at 0.8 blocks a cycle (20). The read data
       comes 3 cycles after the request, as the fill-word bench checks.
   * - TX path, from a block leaving the elastic buffer to its first bit on
       ``tx_data``
     - 13
     - 17.3
     - Measured by the TX path bench at the line rate as the mean over every
       257b block (19.7 at P = 8, 21.6 at P = 10). It holds the TX
       transcoder's 4 cycles and about 5 words in the TX FIFO.
   * - Sum of the stages
     - 191
     - 199
     -
   * - Measured end to end
     -
     - 194, longest 204
     - Measured by the top-level workload run at P = 6. The mean is 193.1
       over 25,192 blocks, each between 182.6 and 203.7.

The mean meets the bound with 6.9 cycles to spare, but the longest block
misses it by 3.7 cycles, and 204 stands as a miss in ``signoff/pending``. At P
= 10 the figures are 196.9 and 208.0. The longest blocks are written at the
top of the fill swing, 16 to 19 blocks, and wait about 30 cycles in the
elastic buffer. The swing comes from the parity gaps of the two streams and
from the regrouping of blocks into 257b blocks on the TX side, and the floor
under it is set by the verdict (see `Verdict timing`_). A cut ahead of the
elastic buffer in the RX transcoder, the fill-word unit or the codeword
buffer's delay moves a codeword's first block ahead of its verdict, and the
remaining cuts after it either lowered the verdict margin at P = 10 to one
cycle (the TX FIFO's output register) or would put about 17 gate levels in
one cycle (a register after the marking). Meeting 200 for every block would
need the verdict and the corrected beats earlier together, for example a
solver that runs more than one iteration a cycle.

If you change a unit, no stage may grow unless another shrinks. The elastic
buffer cannot be made deeper by fill, and the root count runs beside the delay
line and adds nothing. Each block of mean fill costs 1.25 cycles. In the worst
phase with the lowest fill at ``eb_high`` + 1 = 12, the mean fill would be
about 20.4 blocks, which is 5.5 cycles above the nominal case. In the worst
phase at the floor, the mean fill at write is 15.5 blocks.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 22 36 20

   * - Item
     - Size
     - Need
     - Margin
   * - Codeword buffer depth
     - 256 rows
     - 131 rows between the write and the read, one row a cycle at every P
       and rate
     - 125 rows
   * - Codeword buffer row
     - 64 bits a macro
     - ceil(P/2) symbols and 8 bits of flags and tag in the low macro (38 bits
       at P = 6, 58 at P = 10), the other symbols in the high one
     - 26 bits at P = 6, 6 at P = 10
   * - Elastic buffer depth
     - 64 blocks
     - about 29 blocks with the reset values
     - 35 blocks
   * - Elastic buffer entry
     - 92 bits (two 46-bit macros)
     - 71 bits: the 66-bit block, a received-codeword bit, the 3-bit sequence
       number and a head bit for the first four blocks
     - 21 bits
   * - Elastic swing
     - about 8.4 blocks either way in the worst phase
     - a lowest fill of at least 8 blocks
     - none, which sets the nominal fill at 16
   * - RX FIFO
     - 64 words
     - about 4 words (the core reads up to one word a cycle against 0.85)
     - 60 words
   * - TX FIFO
     - 64 words
     - up to 7 words
     - 57 words
   * - Solver
     - 32 cycles
     - 30 iterations with the load and the result register, 32 cycles as
       built
     - none
   * - Verdict
     - t0 + 155
     - before the first block is marked, t0 + 159.6 at a fill of 8
     - 4.6 cycles at a fill of 8
   * - Latency
     - 200 cycles for every block
     - 194 cycles mean and 204 for the longest block, measured
     - 6 cycles on the mean, 4 cycles short for the longest block

The codeword buffer has two banks of two macros, and successive rows go to
alternate banks. The low macro of a bank holds ceil(P/2) symbols with the
valid, first and last flags and the tag, and the high macro holds the rest.
The elastic buffer has two banks of two macros, and a block takes one bank row
across both macros, so two blocks are written and two are read in each cycle.
The FIFOs use few of their 64 words, and 64x64 is the smallest 64-bit-wide
macro in the kit.

Memories
--------

=================  ======================  =====  ===========  ==========  ============
Group              Macro                   Count  Write clock  Read clock  Size (um)
=================  ======================  =====  ===========  ==========  ============
RX FIFO            ``fakeregfile_64x64``   1      rx_clk       core_clk    8.36 x 28.0
codeword buffer    ``fakeregfile_128x64``  4      core_clk     core_clk    8.36 x 33.6
elastic buffer     ``fakeregfile_32x46``   4      core_clk     core_clk    6.08 x 16.8
TX FIFO            ``fakeregfile_64x64``   1      core_clk     tx_clk      8.36 x 28.0
=================  ======================  =====  ===========  ==========  ============

The macros take 2,000 um2 in all. The kit ships these macros with a behavioural
model whose ports differ from the LEF, so the project keeps its own model of
each, with a read latency of one cycle, and every cycle count in this document
assumes that latency. The Liberty views are typical only, so the macros are
timed with a 10% derate and every timing figure that rests on them is an
estimate. The typical clock-to-output is 218 ps (240 ps derated) and the setup
is 50 ps (55 ps derated). Each macro clock pin loads its tree with 25 fF.

Timing plan
-----------

The period is 941 ps at SS, 0.63 V and 100 C. Less 28 ps of uncertainty, about
95 ps of scan flop clock-to-output, 36 ps of setup and 15 ps of clock OCV on
the unshared tree, and divided by 1.05 for the derate on the logic itself,
about 730 ps are left for logic. That is 12 to 15 levels of 2-input gates,
with an XOR2 at 35 to 45 ps.

These loops must close in one cycle and are written as shallow XOR networks
from the start.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Loop
     - Plan
   * - Encoder parity feedback
     - look-ahead form, with the feedback symbols taken from the top P parity
       symbols and the inputs, then one constant-multiplier layer, about nine
       XOR levels in all, placed as one compact region
   * - Solver iteration
     - one GF multiply and one XOR a cell, with the discrepancy and its
       control broadcast through a planned buffer tree
   * - Syndrome accumulators
     - the input term is computed a cycle ahead, so the loop holds one
       constant multiplier
   * - Fill decision to the elastic write enable
     - the decision is registered a cycle ahead from the fill count

Every SRAM output is registered before logic. The RX FIFO's output is
registered by the gearbox's bit ring itself, so only the ring's load enable
lies between the macro and the flop. The codeword buffer's read into
the corrector and the elastic buffer's read into the TX transcoder start from
macro clock pins and are the first candidates for scheduled skew.

Each crossing path gets a maximum delay of one core_clk period (0.9411 ns)
with its clock latency ignored, and its hold check is removed, in both modes.
The reset ports are bounded to their first synchronizer flop at 1.0 ns. The port
budgets, drivers and loads are in *Oshogbo-RTM integration notes*, section
Port budgets.

Flops are LVT and clock buffers SLVT, which the insertion bound needs. Logic is RVT
and LVT, and SLVT goes only to critical paths, at most 25% of cells.

Floorplan
---------

Synthesis maps every flop to a scan flop, so the standard-cell area after
synthesis already holds the scan flops. The outline is fixed from the scan
netlist of the frozen RTL (see RTL freeze below) at P = 6: 79,736 cells and
11,538.3 um2 of standard cells after the scan swap, and 2,000.3 um2 of
macros. At the specification's 48% starting utilization the cells and macros
need 13,538.6 / 0.48 = 28,205 um2 of core outside the keep-out. The core is
2:1 and grows in steps of four rows (1.08 um); 0.54 um is added above and
below and 1.08 um at each side for the outer rails, so the die is 2:1 as
well. The keep-out for the chip's process and voltage monitor is a square a
quarter of the die's height on a side in the south-west corner of the die,
and it is a hard placement and routing blockage on every layer that the block
uses.

The smallest core that covers the need is 241.92 x 120.96 um (112 rows). Its
area is 29,262.6 um2; the keep-out's side is 122.04 / 4 = 30.51 um, and its
part inside the core is (30.51 - 1.08) x (30.51 - 0.54) = 882.0 um2, which
leaves 28,380.6 um2. The next smaller core, 239.76 x 119.88 um, leaves
27,874 um2, less than the need. The die is therefore 244.08 x 122.04 um, or
29,787.5 um2. The flow's outline hook still derives the outline from the
netlist at every run and warns if the derived core differs from the frozen
one.

=================================  ======================
Figure at P = 6                    Frozen outline
=================================  ======================
Cells after synthesis              79,736
Standard cells, scan swapped       11,538.3 um2
Macros                             2,000.3 um2
Core                               241.92 x 120.96 um
Die                                244.08 x 122.04 um (29,787.5 um2)
Keep-out side                      30.51 um
Utilization outside the keep-out   47.7%
=================================  ======================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region, west to east
     - Contents
   * - West edge, north of the keep-out
     - RX capture, RX FIFO with its pins facing east, gearbox and lock
   * - West third
     - syndromes
   * - Centre, north half
     - key-equation solver
   * - Centre, south edge
     - codeword buffer as two columns of two, pins facing the corrector
   * - Centre-east
     - Chien search, Forney, corrector, RX transcoder
   * - East third, south edge
     - fill-word unit and elastic buffer, pins facing the TX transcoder
   * - East third
     - TX transcoder and encoder
   * - East edge
     - TX gearbox, TX FIFO with its pins facing west, TX output
   * - North, near the centre
     - ring node, beside the ring pins

RX pins are on the west edge north of the keep-out, TX pins on the east edge,
the ring pins on the north edge near the centre, and ``core_clk``,
``core_rst_n`` and the scan pins on the south edge with ``core_clk`` at its
centre. At P = 6 the west edge leaves about 91 um north of the keep-out for 66
RX pins. Macros keep R0 or MY
so that their M4 pins stay on track, and each has a halo for hold buffers at
its pins. The floorplan script finds the units by query and places them with
soft guides where the placer must be led.

Signals route on M1 to M7. The block's grid uses M1 and M2 rails, M5 and M6
straps, and M7 straps that are the block's supply pins. M8 and M9 belong to
the chip. Each net has an M5 strap every 5.4 um, an M6 strap every 5.4 um and
an M7 strap every 10.8 um. The register files' supply pins are M4 bars that
run east to west, which the core's M5 pitch crosses only once or twice for
each net, so each register file gets its own M5 straps of 0.216 um every
1.08 um. Over a register file M6 is the only horizontal layer that a clock
net can take, so the M6 straps are not doubled there or elsewhere. The third
pass had them every 2.7 um and dropped 1.08%; the third release-candidate
run (commit 95c4406), at 5.4 um, drops 1.61% on VSS and 1.48% on VDD, and
release 1.2's release run (commit a263882) and release 1.4's
release-candidate and release runs 1.62% and 1.48% (estimates on the typical-only
register file views).

RTL freeze
----------

The RTL is frozen at six symbols a cycle from the commit that fixes the
outline. The figures above come from the floorplan stage of the first full
layout pass on that RTL (``flow/orfs.sh floorplan``). After freeze, every RTL
change needs a reason from a report, a review or a failing test, written in
its commit message, and a change that moves the derived outline leaves the
frozen outline in place until the specification changes it.

Clock trees and scan
--------------------

Each clock has its own tree. Insertion delay must be at most 350 ps on
core_clk, rx_clk and tx_clk at SS, and skew among unscheduled flops at most 80
ps. An RVT tree with ICGx1 gates across a 200 um die comes to about 370 ps at
SS, and the die at P = 6 is about 244 um wide, so the core_clk tree uses SLVT
buffers (an LVT tree read 375 ps at global route), clock wires estimated on M5 and routed on M4 and above, a buffer at
the ``core_clk`` pin at the centre of the south edge, and clock gates high in
the tree. Clock nets may take M4 because over and between the register file
columns M6 was the only horizontal layer left to them, and they ran round the
columns' ends (run record Clock tree detours at the register file columns). Scheduled offsets, at the SRAM
clock pins and loop registers, stay within plus or minus 150 ps, and each group
lands within 40 ps of its plan. A late offset must still keep its sinks under
350 ps. The skew schedule lists each group with its planned offset, its reason
and its routed offset. Hold buffers stay under 8% of standard-cell area.

Each clock gate is an ICGx1 behind ``rtm_clock_gate``, with its test enable
tied to ``scan_en``. There are thirteen, seven in the locator units, three in
the syndromes and three in the encoder.

==============================  =====  =============================================
Unit                            Gates  Registers gated
==============================  =====  =============================================
``rtm_key_equation``            5      the 46 cells in four groups of up to twelve,
                                       and the result registers
``rtm_root_count``              1      the locator terms
``rtm_chien_forney``            1      the polynomial registers
``rtm_syndromes``               3      the input stage, the accumulators and the
                                       outputs
``rtm_rs_encoder``              3      the message tail, the parity and the outputs
==============================  =====  =============================================

The solver's and the root count's gates are open only while a locator is
computed or counted, about 32 and 18 cycles of every 100 at the line rate. The
gates of the Chien search, the syndromes and the encoder follow their beats,
which at P = 6 fill 91 of every 100 cycles, so they save less than at higher P.

There are ``SCAN_CHAINS`` = 16 chains. Chains 0 to 12 are on core_clk, 13 on
rx_clk, 14 on tx_clk and 15 on ring_clk, so no chain crosses a clock domain and
no lockup latch is needed. Each chain has at most 1,000 flops. The ``shift``
mode holds ``scan_en`` at 1 and runs every clock at 200 MHz, and ``func`` holds
it at 0. Synthesis maps every flop to a scan flop, the chains are stitched
after global placement, and the RTL holds ``scan_out`` low.

ECO readiness
-------------

The block is placed eight times on the chip, so a late change after its base
layers are frozen must be possible in metal alone. Two things make the base
ready for it: spare cells spread over the standard-cell area, and a
``revision`` register whose bits a metal change can flip.

Each of the 16 bits of ``revision`` (*Oshogbo-RTM interface*, section
Registers) comes from its own tie cell, instantiated in ``rtm_ring_node`` so
that synthesis cannot fold the constant into the read multiplexer. The flow
marks each cell and its net dont_touch before the floorplan's tie repair,
and after global placement it fixes a tie cell of the other polarity beside
each one (``spare_revision_N``), unconnected. A metal change that steps the
metal revision moves a bit's net from its tie cell to the partner beside it.
The floorplan and scan check traces each bit's net from its tie cell through
the read multiplexer to the D pin of ``ring_out_data[N]``.

Spare cells
~~~~~~~~~~~

The spare cells stand in clusters on a grid of 12 columns by 6 rows, about
20 um apart, so every point of the core lies within 14.4 um of a grid point.
A grid point on a register file moves to the nearest free place within
16 um, and the point inside the keep-out is dropped, which leaves 71
clusters. Each cluster fills two rows, 5.0 um long or 7.7 um with extra
flops, and is placed and fixed before global placement, so that placement
works round it. Every standard cell then lies within 14.7 um of a
cluster's centre.

The mix follows the changes that this block is likely to need. Late fixes in
a Reed-Solomon datapath are most often a wrong tap in a syndrome, encoder or
scrambler XOR tree, a missing qualifier on an enable, a sticky status bit or
a changed decode.

=======================  =========  ================================================
Cell                     A cluster  Use
=======================  =========  ================================================
``XOR2x1``               2          a tap in the syndrome, encoder or scrambler trees
``XNOR2x1``              2          the same, and equality compares
``AO21x1``, ``AO22x1``   1 each     set-or-hold terms, and a two-input multiplexer
                                    (an AO22 with an inverter, since the kit has no
                                    multiplexer cell)
``OA21x2``, ``OA22x2``   1 each     enable and reset qualifiers
``NAND2x1``              2          decodes
``NOR2x1``               1          a synchronous reset term
``INVx2``                2          polarity, a multiplexer select, a flop's QN
``BUFx2``                1          a repeater on a long change
``SDFHx1``               2          new state on core_clk
``SDFHx1``, extra        2          on rx_clk, tx_clk or ring_clk (see below)
``TIELOx1``              2          one for each row, tying every input
=======================  =========  ================================================

Every cluster holds two core_clk flops. The two clusters nearest each FIFO
hold two flops of its clock as well, and the 18 clusters in the north half
from the ring pins' third eastward hold two ring_clk flops for the ring
node, the snapshot and the configuration registers. That gives 142 flops on
core_clk, 4 on rx_clk, 4 on tx_clk and 36 on ring_clk. A spare flop's CLK
is on its clock's port net before the tree is built, so the tree takes it
as a sink and a metal change never has to reach a clock net. Its D, SE and
SI are tied, its QN is open, and it is on no scan chain. The spare flops
count in the insertion and skew figures.

Spare gates and their tie cells and nets are dont_touch from the start. The
spare flops stay free until the tree is built, because the tree builder
stops on a dont_touch clock net, and are held by name from the end of the
tree stage. The swap scripts also skip every ``spare_*`` cell by name. The
71 clusters hold 1,322 cells and 188.9 um2, 1.62% of the 11,626.7 um2 of
logic cells at global placement, against the 1.5% planned. The frozen
outline is kept, and the logic's own utilization is 47.7% of it at global
placement, 48.3% with the spares, which the floorplan and scan check
reports apart.

The sign-off command needed no ``[[allow]]`` entry for the spares. Its
structure, equiv, rtl and crossings checks passed on a globally routed block
with spare clusters, the unread spare flops included (run record Spare cells
and revision register).

Metal-only ECO stage
~~~~~~~~~~~~~~~~~~~~

A metal-only change is written as a Tcl file of ``rtm_eco_create_net``,
``rtm_eco_move``, ``rtm_eco_connect`` and ``rtm_eco_disconnect`` calls on
the spare cells and tie cells that the base holds, and ``flow/orfs.sh
metal_eco`` (``RTM_METAL_ECO_EDITS`` names the file,
``RTM_METAL_ECO_VARIANT`` the flow variant) applies it to the final block.
The stage keeps every cell, every place and the fill. It stops if the change
adds or removes a cell, moves no connection, or leaves a changed net without
one driver and a load. It destroys the wires of the nets whose pins changed
and of no other net and updates their global route.

The routing runs in OpenROAD sessions of their own on the written block.
The first finds access points for every pin, because a spare cell's output
is open in the base and the block's route stored none for it. The router is
then given the changed nets alone. Every other net is held as fixed special
wiring: it gets a special wire with every segment, patch and via of its own
wire, which is detached from it, and its guides are set aside, and
afterwards it gets its own wire and guides back, unchanged to the flag. A
rule check in a window of 2 um around each routed net then runs on the
written block with every net a signal net again, and fails on any marker
that names a routed net. The router does not keep all its spacing rules
against held wiring, so where such markers remain, the next round gives the
router the routed nets and the untouched nets that the markers name, with
every other net held, up to four rounds. A marker that names untouched nets
alone was in the base already, because none of their shapes moved. The
block then goes to the final report and the GDS merge.

On release 1.2's block, with one revision bit moved to its partner, the
stage's first form of one routing session took 730 s and the block's DEF
differed from the released one in that net alone (run record Metal-only ECO
with held nets). The form before it, which let the router read every net,
took 69 minutes at 29.7 GB and dropped the clock nets' ``TAPER`` flags (run
record Metal-only ECO trial). The lock_lost change below took two rounds.

Release 1.3: lock_lost
~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is the first metal-only change. It adds status bit 4
(``lock_lost``, *Oshogbo-RTM interface*, section Lock lost) on release
1.2's base layers and steps the metal revision to 1, so ``revision`` reads
0x00000101. In the RTL the lock unit compares ``locked`` with its next value
and sets ``lock_lost`` on a loss, only a core reset clears it, and the
snapshot carries it as status bit 4 to the ring side, which reads it at
address 0x04. The frozen sources of release 1.2 stay as they are. The RTL,
bench and reference model change is the patch ``eco/lock_lost.patch``, which
``make eco-sources`` at commit 91decb2 applied to a copy in
``build/eco/lock_lost``, and the gate-level change is
``eco/lock_lost.tcl``, which ``flow/orfs.sh metal_eco`` applies to release
1.2's final block in flow variant ``lock_lost``.

Release 1.4 is laid out anew from the patched RTL, with
``eco/repairs.patch`` applied after ``eco/lock_lost.patch``, so its
``lock_lost`` logic is synthesized with the rest and every spare cell is
unused again. The gates below belong to release 1.3's metal-only change,
whose make targets run at commit 91decb2.

The gates are spare cells of three clusters beside the places that the
function needs. Each flop keeps the true value, because SDFHx1 has only a
QN output, and an inverter of QN gives the value to the logic that reads it.
The change makes 17 new nets and moves 53 pins. No cell is added, removed,
resized or moved.

.. list-table::
   :header-rows: 1
   :widths: 18 14 24 44

   * - Place
     - Cluster
     - Flop
     - Gates
   * - lock unit
     - ``spare_32``
     - ``lock_lost`` on core_clk
     - NOR2 of the ``locked`` flop's QN and D pins (a loss), OA21 that sets
       or holds and clears on the core reset's low-active tree, inverter of
       QN
   * - snapshot, core side
     - ``spare_45``
     - held bit 164 on core_clk
     - NAND2 of QN and the complement of the snapshot's idle term (the
       hold term), OA22 as the capture multiplexer, inverter of QN
   * - snapshot, ring side
     - ``spare_45``
     - ``ring_status`` bit 4 on ring_clk
     - XOR2 and XNOR2 of the request and acknowledge flops' QN pins (load
       and its complement), AO22 as the load multiplexer, OA21 with its A2
       tied low as an AND with the ring reset's low-active net, inverter of
       QN
   * - read multiplexer
     - ``spare_68``
     - none
     - NAND2 of the answer term and the decode of addresses 0x04 and 0x0c,
       NAND2 of the complement of address bit 3 and the ring-side bit, OA21
       that clears the complement of ``ring_out_data[4]``'s next value on a
       status read of a set bit
   * - revision
     - ``spare_revision_0``
     - none
     - TIEHI for bit 0, in place of its TIELO

The plan of release 1.2 listed an inverter of the next lock state, an AO21
as set-or-hold and a NOR2 with the reset for the lock unit. That gives the
complement of the next state, so the lock unit uses a NOR2 and an OA21
instead. The plan's AO22 with an inverter for each snapshot side needs two
AO22 cells, which ``spare_45`` does not hold, so the core side uses its
OA22 and a NAND2 and the ring side its AO22.

The three flops are functional flops off the chains, with SE tied low and
SI tied, so scan does not reach them (*Oshogbo-RTM integration notes*,
section Scan). The ring-side flop gets the 941.1 ps bound and the hold
exception of status bits 0 to 3 by name in ``constraints/lock_lost``, and
the sign-off configuration ``signoff/oshogbo_rtm_lock_lost.toml`` gives it
the qualified crossing of the held snapshot.

``scripts/check_floorplan --edits eco/lock_lost.tcl --base BASE.odb`` checks
the changed block. It reads the edits file, takes every cell that the edits
connect as used, checks every other spare cell as unused and traces the
moved revision bit from its partner. It then compares the net of each of
the block's 677,898 cell pins with the base's, and fails on a pin that
changed net where the edits do not name it, so a load that a change adds to
an existing net outside its edits is found as well.

Power
-----

For IR analysis each 128x64 macro is taken at 2.0 mW, each 64x64 at 1.2 mW and
each 32x46 at 0.8 mW, 13.6 mW in all. These are the specification's figures
and not the Liberty's. The cells' power comes from the workload run's activity
on the final netlist. The final block of release 1.4's release-candidate
run drew 107.6 mW at the typical corner (release 1.2: 107.4 mW), 71.5 mW of
it in the register files, an estimate because the register files' typical-only Liberty gives
most of it. The static drop must stay within 2% on each rail, counted from
the block's M7 pins, which is 14 mV at the typical corner's 0.7 V. The
chip's own drop down to those pins comes on top and is the chip's to budget.

Verification plan
-----------------

A Python reference model (``rtm_model``) gives the expected output of the
line format, the decoder, lock and the fill-word decisions, and has its own
tests. You test a unit alone with ``tb/unit/run.sh NAME P``, and every unit
bench must pass at every P from 6 to 10. These unit bench figures bear on the
budgets in this document.

======================  =====================================================
Bench                   Figures at P = 6
======================  =====================================================
``rtm_decoder``         ``FIGURE decoder_codeword_cycles 91`` with a beat every
                        cycle, D = 140 and the latest verdict at t0 + 155,
                        both at every P
``rtm_tx_path``         mean 17.3 core cycles from a block leaving the elastic
                        buffer to its first bit on ``tx_data`` at the line
                        rate (19.7 at P = 8), no underrun
``rtm_fill_word``       fill floor of ``eb_low`` - 1 with tx_clk 200 ppm fast,
                        fill held at 2,000 ppm either way, every marked block
                        checked, gaps on a codeword's first blocks corrected,
                        no block held after the write stream stops, and the
                        fill at 14 or more when RX blocks are first admitted
                        after a restart
``rtm_rs_encoder``      91 cycles a codeword at full rate
``rtm_gearbox_lock``    one codeword every 91 cycles at full rate
======================  =====================================================

The top-level testbench is written from this document and the interface,
independently of the RTL. It checks ``tx_data`` and the ring against its own
reference, block by block, and expects every block of an uncorrectable
codeword, and the first four blocks of the codeword after it, to arrive as
error blocks. Its runs are these.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it does
   * - ``test=workload``
     - traffic at the line rate with tx_clk 200 ppm fast and the RX line
       started 145 ns late, 70% of the frames at the 2,148-byte maximum and
       every gap at three idle blocks (six fill words), with the reset values
       of ``eb_low`` and ``eb_high``. From the first insertion on it measures
       every block for 30 us, prints ``FIGURE latency_cycles`` and ``FIGURE
       latency_max_cycles``, checks the counters and gives the activity for
       power.
   * - ``test=capacity``
     - core_clk at 85/91 of the SerDes rate, every frame at the maximum. It
       prints ``FIGURE codeword_cycles``, which must be at most 91.
   * - ``test=errors``
     - codewords with 0 to 20 random symbol errors, with tx_clk 200 ppm fast
       so that the fill sits at its floor. The mean latency must stay within
       200 cycles and at least one idle block must be inserted.
   * - ``test=lock``
     - lock from 1, 2 and 3 bits before the true offset with ``lock_good`` of
       2, 3 and 6 and ``lock_bad`` from 1 to 5, loss of lock after
       ``lock_bad`` uncorrectable codewords, and no loss after one fewer.
   * - ``test=config``
     - ring reads and writes, and a ring reset alone and a core reset alone
       after an even and an odd number of writes, checking the thresholds that
       lock and the fill-word unit obey against the values read back.
   * - ``test=resets``
     - each reset alone in mid-traffic (RX at words 8 to 83 of a codeword, with
       the blocks before it checked in order and the forwarding restart
       predicted, core, TX long and
       at 50 ns, ring with an access in its first cycle), a ring reset and a
       core reset at each ring cycle of a configuration transfer, and all four
       together at 50 ns from a random point.
   * - ``test=review``
     - a lost EOF followed by a long idle stretch, once with the fill below
       ``eb_low`` (an insertion must follow) and once above ``eb_high`` (a
       deletion must follow), then gaps of two idle blocks on blocks 0 and 1
       of every codeword with every fourth codeword uncorrectable, where at
       least five insertions and then five deletions must follow, then an
       all-zero line, which must never lock.
   * - ``test=rx_sweep``
     - an RX reset, a core reset and all four resets at 50 ns, each in core
       cycles 0 to 6 after an rx_clk edge, which covers the crossing of the
       word that the edge writes. Each step starts at a random point in the
       traffic, after three codewords with random errors. The stream must come
       back with no good block from a codeword that the reset cut or flushed.
       An RX reset must keep the counters, apart from one more uncorrectable
       codeword for the cut one, and a core reset must clear them. The status
       and, after a ring reset, the configuration must read back.
   * - ``test=tx_sweep``
     - a TX reset, a core reset and all four resets at 50 ns, each in tx_clk
       cycles 0 to 6 after a tx_clk edge, which covers the words in flight
       from the core's write to ``tx_data``. ``tx_data`` must be zero from the
       fourth tx_clk edge of a TX reset, or the tenth of a core reset, until
       the release. The first codeword after the reset must be valid, and
       forwarding after a TX reset must resume at a gap. Counters and status
       are checked as in ``test=rx_sweep``.
   * - ``test=snapshot_sweep``
     - a ring reset in ring cycles 0 to 2 after a ring_clk edge, and a core
       reset and all four resets 0 to 3 core cycles into each of those ring
       cycles. A snapshot crosses every three ring cycles, so this meets every
       cycle of its handshake. The counters are read in turn for 1 us after
       the release. Each read must give the value from before the reset or the
       value due after it (the core's counts after a ring reset, zero after a
       core reset), and from 1 us on only the value due. After a ring reset or
       a core reset alone, the old value must not come back once the new one
       has been read.

Every run reads ``revision`` after the power-up reset and after every ring
reset that it applies, the sweep steps included, and expects the value given
in *Oshogbo-RTM interface*, section Registers. The run fails if a ring reset
ends while the read after the one before it is still missing, or if the read
after the last one is missing when the run ends. ``test=lock`` and
``test=config`` also write ``revision`` with 0xffffffff and then 0x00000a35.
Each answer must carry the register's value, and ``revision``, the four
configuration registers and the status must read back unchanged.

The ``rtm_ring_node`` unit bench reads ``revision`` after power-up and after
ring resets, and writes it with four values that would move every
configuration field. After each write ``config_values`` must hold its value
and ``config_written`` must stay low, and the registers must read back
unchanged.

The benches of releases 1.3 and 1.4 are in the patched copy
(``eco/lock_lost.patch``, then ``eco/repairs.patch``). They expect
``revision`` to read 0x00000200 (0x00000101 in release 1.3), read it also after core, RX and
TX resets alone, and in the first ring cycle after an RX or TX reset alone.
The top bench keeps its own record of ``lock_lost``: a loss of lock through
the hysteresis or an RX reset while locked sets it, and a core reset clears
it. Every status read is checked against that record, with either value
allowed for 1 us after an event, since a snapshot can be that old, and
exact reads after the first lock, after losses and relocks, after TX, ring,
RX and core resets and at the end of every run. ``test=lock`` also reads
bit 4 during a TX reset and for 1 us after a ring reset, in which it must
not drop back to 0 once it has read 1. The ``rtm_gearbox_lock`` unit bench
compares ``lock_lost`` with its model in every cycle, including a core reset
that starts at the edge where ``lock_bad`` uncorrectable codewords drop lock
and one that starts with an RX reset. The ``rtm_ring_node`` unit bench reads
bit 4 through ring and core resets, reads status in the first ring cycle
after a core reset, and fails on any unknown bit of ``ring_out_valid`` or
``ring_out_data``. On the patched copy the bench passed 16 of 16 items,
coverage was 99.5% of lines and 99.2% of branches, and mutants were caught
30 of 30 and 20 of 20 (run records Release 1.3 candidate and Release run
of release 1.3).

No top-level run has back-to-back maximum frames with rx_clk 200 ppm fast for
longer than a few microseconds. The config and review runs show deletions, but
such traffic would need about 280 us to fill the buffer without them. The fill-word bench covers the long case at the unit level. It runs
265- to 269-block frames and three-block gaps with the RX side 2,000 ppm fast
for 200 codewords, as much drift as about 190 us at 200 ppm, and requires
deletions and a fill held at 32 or less.

Every top-level run passed in the sign-off bench check at P = 6, on release
1.4's sources at commit 9a6ce71.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Run
     - Result
     - Figures
   * - ``test=workload``
     - pass
     - ``FIGURE latency_cycles 194`` and ``FIGURE latency_max_cycles 204``
       over 25,192 blocks (182.6 to 203.7), 8 idle blocks inserted and 1
       deleted, 27,767 blocks matched
   * - ``test=capacity``
     - pass
     - ``FIGURE codeword_cycles 91``, 288 codewords received
   * - ``test=errors``
     - pass
     - mean latency 190.0, 109 uncorrectable and 321 corrected codewords, 7
       idle blocks inserted
   * - ``test=lock``
     - pass
     - 19,089 blocks matched
   * - ``test=config``
     - pass
     - 38,812 blocks matched
   * - ``test=resets``
     - pass
     - 40,268 blocks matched across the resets
   * - ``test=review``
     - pass
     - 13 idle blocks inserted and 12 deleted at gaps on blocks 0 and 1, no
       lock on the all-zero line
   * - ``test=rx_sweep``
     - pass
     - 21 steps, 31,465 blocks matched
   * - ``test=tx_sweep``
     - pass
     - 21 steps, 32,014 blocks matched
   * - ``test=snapshot_sweep``
     - pass
     - 27 steps, 61,843 blocks matched

The admission check after a TX restart, the zero output during a reset and
the ring checks in the first cycles after a reset were each seen to fail once
with the bench option ``+fault=NAME`` (``admission``, ``tx_zero``,
``ring_first`` and ``ring_reset``), which changes what the check sees. No run
in the bench sets it.

The ``revision`` checks were each seen to fail once on a copy of the RTL or
of the bench with one change. rtl/ was not changed.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Copy and run
     - Failure line
   * - metal revision 1, ``test=workload``
     - revision reads 00000101, expected 00000100
   * - write to ``revision`` stored in ``lock_good``, ``test=lock`` and
       ``test=config``
     - address 00 reads 5, expected 1
   * - write to ``revision`` answered with its data, ``test=lock``
     - write of ffffffff to revision answered ffffffff, expected 00000100
   * - read left out of the sweep step, ``test=rx_sweep``
     - ring reset 2 ended with no revision read since
   * - read left out of the ring reset pulse, ``test=resets``
     - ring reset 2 ended with no revision read since
   * - bench's first status read flipped in bit 0, ``test=lock``
     - status reads 00000003 after writes to revision, 00000002 before

In the ``rtm_ring_node`` unit bench the same three RTL copies failed, and so
did a copy that starts a configuration transfer on a write to ``revision``
("revision write 0: write to 05 starts a configuration transfer").

The benches have known gaps, which you should keep in mind when you read a
pass:

* The top-level bench infers the elastic fill from the counters and the
  latency and never observes it directly.
* The inserted and deleted block counters get lower bounds only, and no run
  saturates a counter.
* The sweeps step each reset by whole cycles, always a third of a period after
  the edge, so the phase between the asynchronous clocks inside a cycle is not
  swept. A FIFO moves a word every cycle, so a FIFO step is counted from an
  edge that writes a word rather than from a chosen word.
* The configuration transfer is swept with a ring reset and with a core reset,
  each alone, but not with all four resets together.
* After a ring reset the snapshot sweep reads the counters only once the
  first-cycle access has been answered, a few ring cycles after the release.
  A snapshot has landed by then, so no read sees the ring side's reset value.
* After an RX reset the bench names the cut codeword from the fourth word
  after the reset is asserted. A codeword that ends within those words may be
  cut as well, and its blocks are compared leniently.
* Every bench run starts from the bench's own initial values. Starts from
  random and all-ones values were run in RTL only by hand, and the gate-level
  check repeats them on the netlists.
* The bench assumes that framing starts at bit 0 of a word after an RX or core
  reset, and its lock-time check allows one codeword more than the rule.
* Idle blocks inside an uncorrectable codeword cannot be told apart from
  insertions at the ports.
* The first 257b block after a start or a TX or core restart is not compared
  while the receiver's descrambler settles.
* The bench sends only valid block types, so the TX transcoder's handling of
  an unknown type is tested only in its unit bench.
* RTL simulation cannot show a FIFO flush whose two synchronizers resolve a
  cycle apart.
* In release 1.2's benches ``revision`` is read a few ring cycles after a
  ring reset ends, never in its first cycle, and is not read after a core,
  RX or TX reset alone. Both benches hold the expected value as a constant
  of their own, so a metal-only change that steps the metal revision must
  step it there too, as release 1.3's patch does.
* At the top level a snapshot lands before the first read after a ring
  reset, so the cleared ring-side copy of ``lock_lost`` is seen only in the
  ring node's unit bench, and a core reset that starts in the cycle of a
  loss only in the lock unit's. Verilator is two-state, so a defined value
  in the first ring cycle after a reset is checked as an exact value, and
  a missing reset there shows only in the gate-level check's random start.
* A mutant draw with another seed than the sign-off command's (``--seed
  2``) left one survivor that predates release 1.3: ``beat_valid``'s reset
  value in ``rtm_codeword_buffer`` inverted. It sends one beat without a
  first flag out of the decoder in the first cycle after a core reset, and
  the RX transcoder ignores every beat before the first codeword start after
  reset, so no output of the block changes and the top bench cannot catch
  it; the command's proof did not decide it within its time. The decoder's
  unit bench, which ``make test`` runs, fails on it: with the mutant applied
  by hand to a copy of the RTL, its first output beat came 4 cycles after
  the first input beat, where the bench expects 140, and it printed 7,425
  errors and ``UNIT FAIL``; unchanged, it passes. The
  sign-off command's draw does not run the unit benches, so the survivor
  stays listed.

The installed ``signoff`` command judges the block with the configuration for
``oshogbo_rtm``. The project's own scripts cover the scan shift through every
chain, a four-state reset simulation in Icarus, utilization, keep-out, pin
sides, macro orientation and routing layers, insertion delay and skew, the skew
schedule, the SLVT share and the hold-buffer share.

The block has been laid out to GDS in three passes, four
release-candidate runs and a release run. Release 1.1's release run is the
third release candidate, one ``make signoff`` from a clean clone at commit
95c4406 with an empty build folder (run record Third release-candidate
run), and its sign-off run gives ``SIGNOFF PASS``. Release 1.2, with the
revision register and the spare cells, was first built by the fourth
release candidate at commit f5b8175 (run record Fourth release-candidate
run), which delivered its views. Its release run is one ``make signoff``
from a clean clone at commit a263882, with an empty build folder and the
locked files beside it (run record Release run of release 1.2). Its
sign-off run gives ``SIGNOFF PASS`` with the lock check passing, the
delivered views rebuilt equal and the record check passing. Its final
block meets setup at SS (+17.9 ps in func) and hold at FF (+8.5 ps) in both
modes, has no pin over the 0.32 ns slew limit (worst 0.2736 ns at SS),
routes with no violation, passes DRC and LVS and drops at most 1.62% on a
rail. Its core_clk tree reads 291.6 ps of insertion at SS with 58.0 ps of
skew among unscheduled flops, spare flops included, and every schedule
group lands within 20.2 ps of its plan (release 1.1: 313.7 ps, 59.3 ps and
25.0 ps). Release 1.3's release run is one ``make signoff`` from a clean
clone at commit 94e7615, which built release 1.2's block again with a final
DEF byte-equal to release 1.2's and then the lock_lost change on it (run
record Release run of release 1.3). The change's sign-off gives ``SIGNOFF
OPEN`` with equiv alone open, as a ``tool:`` row. The base's failed its
rebuilt check on the order of six derate lines in the SDC views, which
``scripts/handoff`` now writes in a fixed order, and its sign-off run on the
same block with the fixed views gives ``SIGNOFF PASS``. Every figure above
holds on the changed block. Release 1.4's release-candidate run (run
record Release 1.4 candidate) gives ``SIGNOFF OPEN`` with only the latency
goal open, after a route repair stage mended one corner spacing marker that
its first sign-off found: setup +7.3 ps at SS in func, hold +7.0 ps at FF,
worst slew 0.2726 ns, core_clk insertion 299.2 ps with 76.9 ps of skew, and
at the register file pins setup +82.9 ps at SS and hold +9.5 ps at FF
against their derated 55 ps. Its release run, one ``make signoff`` on a
clean clone at commit 94ac55f with no step by hand (run record Release run
of release 1.4), gives the same verdict and the same figures. Slack through
the register files, their power and the IR drop rest on the typical-only
register file views and are estimates.

The first release candidate (commit 2c40278) failed its sign-off run on two
clock-domain crossings of merged Gray pointer bits, now listed, and on eight
pins over the slew limit, the far loads of long routed nets. The ECO now
splits the loads of every net whose extracted slew is over 85% of the limit,
and the swap stage swaps the cells of paths within 5 ps of failing setup to
SLVT on the routed block, which won back the 40 ps that the split buffers
cost the root count on the second release candidate (run record Second
release-candidate run).
