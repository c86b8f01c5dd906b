Oshogbo-RTM interface
=====================

Oshogbo-RTM receives a 64GFC lane from the host-side SerDes as RS(544,514)
codewords, corrects them, rate-matches the 66b block stream to the line-side
clock and sends it to the line-side SerDes as new codewords. This page gives
everything that can be seen at the ports and registers, so that you can
verify the block from it.

Ports
-----

====================  =====  =========  ============  =============================================
Port                  Width  Direction  Clock         Function
====================  =====  =========  ============  =============================================
``core_clk``          1      in                       Core clock, 1.0625 GHz
``core_rst_n``        1      in         (async)       Core reset, active low
``rx_clk``            1      in                       Host-side SerDes recovered clock, 903.125 MHz
``rx_rst_n``          1      in         (async)       RX reset, active low
``rx_data``           64     in         ``rx_clk``    Received line bits, ``rx_data[0]`` first
``tx_clk``            1      in                       Line-side transmit clock, 903.125 MHz
``tx_rst_n``          1      in         (async)       TX reset, active low
``tx_data``           64     out        ``tx_clk``    Transmitted line bits, ``tx_data[0]`` first
``ring_clk``          1      in                       Register ring clock, 100 MHz
``ring_rst_n``        1      in         (async)       Ring reset, active low
``ring_in_valid``     1      in         ``ring_clk``  Ring word present on ``ring_in_data``
``ring_in_data``      44     in         ``ring_clk``  Ring word from the previous node
``ring_out_valid``    1      out        ``ring_clk``  Ring word present on ``ring_out_data``
``ring_out_data``     44     out        ``ring_clk``  Ring word to the next node
``scan_en``           1      in                       Scan shift enable, 0 in functional mode
``scan_in``           16     in         per chain     Scan chain inputs
``scan_out``          16     out        per chain     Scan chain outputs
====================  =====  =========  ============  =============================================

Scan chains 0 to 12 are clocked by ``core_clk``, chain 13 by ``rx_clk``,
chain 14 by ``tx_clk`` and chain 15 by ``ring_clk``. In RTL simulation the
scan outputs are held low and ``scan_en`` and ``scan_in`` are not read.

Line format
-----------

Bits on ``rx_data`` and ``tx_data`` are in line order, with bit 0 of each
word first. The line carries RS(544,514) codewords back to back. A codeword
is 544 symbols of 10 bits, which is exactly 85 words, and on ``tx_data``
every codeword starts at bit 0 of a word. On ``rx_data`` a codeword can start
at any bit.

Symbols are consecutive groups of 10 bits, and the first bit of a symbol is
its bit 0. The first symbol of a codeword is the coefficient of x^543 and the
last is the coefficient of x^0.

The code is over GF(2^10) with the primitive polynomial x^10 + x^3 + 1, and
alpha is the root x. The generator polynomial is
g(x) = (x - alpha^0)(x - alpha^1) ... (x - alpha^29). Codewords are
systematic, so the first 514 symbols are the message and the last 30 are the
remainder of message(x) times x^30 divided by g(x).

The 514 message symbols are 5,140 bits, which hold twenty 257b blocks in
line order.

257b blocks
~~~~~~~~~~~

A 257b block carries four 66b blocks. Its bit 0 is the header and is sent
unscrambled. Bits 1 to 256 are scrambled.

Before scrambling:

* When all four 66b blocks are data blocks, bit 0 is 1 and bits 1 to 256 are
  the four 64-bit payloads in order.
* Otherwise bit 0 is 0. Bits 1 to 4 are one flag for each 66b block in
  order, 1 for a data block and 0 for a control block. Bits 5 to 256 are the
  four payloads in order, except that the block type byte of the first
  control block is shortened to its lower four bits (payload bits 3 to 0),
  which are sent first. Its bits 7 to 4 are dropped.

The payload of a 66b block is its bits 2 to 65, so payload bit 0 is block
bit 2. On receive, bits 7 to 4 of the shortened block type are restored by
the table of block types below, since each type has a different lower
nibble. A nibble that matches no type gives an error block (see below). A block
with bit 0 at 0 and all four flags at 1 names no control block and gives four
error blocks.

The scrambler is x^58 + x^39 + 1, self-synchronous, and runs over bits 1 to
256 of each 257b block as one continuous stream:
``s[i] = d[i] ^ s[i-39] ^ s[i-58]``. The receiver descrambles with
``d[i] = s[i] ^ s[i-39] ^ s[i-58]``, so it is correct 58 bits after it
starts.

66b blocks
~~~~~~~~~~

The rate-matching and error marking work on descrambled 66b blocks. In this
design a block is a 66-bit vector whose bits 1 to 0 are the sync header.

========================  ==============  ===============================
Sync bits [1:0]           Block           Meaning
========================  ==============  ===============================
``2'b10``                 data block      frame contents
``2'b01``                 control block   type in payload bits 7 to 0
``2'b00``, ``2'b11``      invalid         marks an uncorrectable codeword
========================  ==============  ===============================

Control block types:

=================================  ==========================================================
Block type                         Meaning
=================================  ==========================================================
``8'h1e``                          eight 7-bit control codes in payload bits 63 to 8
``8'h78``                          start of frame (SOF)
``8'h87``, ``8'h99``, ``8'haa``,   end of frame (EOF) with 0 to 7 data bytes
``8'hb4``, ``8'hcc``, ``8'hd2``,
``8'he1``, ``8'hff``
``8'h4b``                          ordered set, for example a primitive signal such as R_RDY
``8'h2d``, ``8'h33``, ``8'h55``,   other ordered set and start types
``8'h66``
=================================  ==========================================================

A partner must send no other control type, and the type that a block of
another type leaves with is free.

An idle block is a control block of type ``8'h1e`` whose eight control codes
are all the idle code ``7'h00``. It carries two fill words. An error block
is a control block of type ``8'h1e`` whose eight codes are all the error code
``7'h1e``. No other block is a fill word.

Decoding and error marking
--------------------------

Up to 15 symbol errors in a codeword are corrected. A codeword is
uncorrectable when its error locator has a degree above 15, when the locator
has fewer roots among the 544 positions than its degree, or when 15 or fewer
of its received symbols are nonzero. The last rule keeps an all-zero line,
which a partner held in TX reset sends, from being taken as valid traffic.

Every 66b block of an uncorrectable codeword leaves the elastic buffer with the
sync header ``2'b11``. The descrambler runs across codeword boundaries, so
errors in the last 58 message bits of a codeword also reach the first 257b
block of the next. The first four 66b blocks of a codeword therefore leave with
``2'b11`` too when the codeword before it was uncorrectable. The TX transcoder
replaces each block with an invalid sync header by an error block, so on
``tx_data`` every block of an uncorrectable codeword arrives as an error block.
An idle block that the fill-word unit inserts among them is not a block of the
codeword and leaves as an idle block.

Lock
----

The lock unit frames codewords at a bit offset. It starts in hunt. After an
RX reset the framing starts at bit 0 of the first word accepted. After a core
reset, words on ``rx_data`` are dropped until the RX side sees the core's
release, two to three rx_clk cycles after the core leaves reset, and the
framing starts at bit 0 of the first word written after that. When both
resets end together, the later of the two decides. A codeword framed after
the latest slip and the latest RX reset counts. In hunt, a counting
uncorrectable codeword slips the framing by one bit, applied at the next
codeword boundary, and a counting correctable codeword adds one to the good
count. After ``lock_good`` consecutive counting correctable codewords the
unit is locked. A locked unit returns to hunt after ``lock_bad`` consecutive
uncorrectable codewords. Verdicts of codewords framed before the latest slip
or RX reset are ignored, however close together slips and resets come, so
each offset costs two codewords. A verdict that arrives in
the cycle of a codeword boundary acts at that boundary.

While the unit is not locked, the fill-word unit writes idle blocks, so that
``tx_data`` always carries valid codewords. Only blocks of codewords framed
while locked are forwarded. A codeword counts as framed while locked when
the unit is locked as the codeword's framing starts. A core reset or an RX
reset sends the lock unit to hunt.

Fill words and the elastic buffer
---------------------------------

The fill-word unit tracks frames. A SOF block starts a frame. An EOF block
or an idle block ends it. Between frames (in a gap), the first idle block is
always kept and later idle blocks may be deleted, so at least one idle block
(two fill words) stays between an EOF and the next SOF. An idle block may be
inserted only right after an idle block in a gap. Nothing else is deleted or
inserted. In the gap where forwarding begins, the first idle block is the
first one received after the EOF, whether or not it was admitted, so a later
admitted idle block may be deleted.

The decisions use the lowest fill of the elastic buffer seen over the last
whole codeword of the write stream. An idle block is inserted when that fill is
at or below ``eb_low`` and deleted when it is above ``eb_high``. Insertion wins
when both hold. RX blocks arrive in pairs and are read in pairs, so the fill
moves in steps of two. With up to 200 ppm between rx_clk and tx_clk, once the
fill has reached ``eb_low`` it can touch ``eb_low`` - 1 before an insertion
lands, and it goes no lower, except in the codewords after a TX restart, where
it can fall to 4 until insertions bring it back. The legal minimum of
``eb_low`` is therefore 9, so that the fill otherwise stays at 8 or more. In
every case the uncorrectable verdict is known before a codeword's first block
leaves. The elastic buffer holds 64 blocks,
and its nominal fill is 16.

TX path
-------

The TX side reads four 66b blocks from the elastic buffer for each 257b
block, transcodes, scrambles and encodes them, and writes 85 words a
codeword into the TX FIFO. The TX FIFO starts to send once it holds
``TX_FIFO_START`` = 4 words, and the core writes a word only while its own
view of the occupancy is below 7 words. If the FIFO runs empty it sends
zeros and waits for 4 words again. After a TX reset or a core reset, the
first word that ``tx_data`` carries is the first word of a codeword.

Register ring
-------------

A ring word is 44 bits:

=========  =============  ==================================================
Bits       Field          Meaning
=========  =============  ==================================================
43 to 40   ``hop``        nodes still to pass before the target
39 to 38   ``kind``       ``00`` read request, ``01`` write request,
                          ``10`` read response, ``11`` write response
37 to 32   ``address``    register address
31 to 0    ``data``       write data, or read data in a response
=========  =============  ==================================================

A word on ``ring_in_data`` with ``ring_in_valid`` high in ring cycle n
leaves on ``ring_out_data`` in cycle n + 1. A request with a nonzero ``hop``
is passed on with ``hop`` less one. A request with ``hop`` zero is answered
in place: the node sends a response of the matching kind with ``hop`` zero,
the same address, and the register's value after the access in ``data``.
Responses pass unchanged. ``ring_out_valid`` is low in every cycle that
follows a cycle without a valid input, and while the ring domain is in reset.

Registers
~~~~~~~~~

=========  ===========================  ======  =======  ==========================================
Address    Register                     Access  Reset    Function
=========  ===========================  ======  =======  ==========================================
``0x00``   ``lock_good``                RW      3        bits 3:0, a write with bits 3:0 at 0 stores 1
``0x01``   ``lock_bad``                 RW      3        bits 3:0, a write with bits 3:0 at 0 stores 1
``0x02``   ``eb_low``                   RW      9        bits 5:0, a write with bits 5:0 below 9 stores 9
``0x03``   ``eb_high``                  RW      11       bits 5:0, a write with bits 5:0 below 11 stores 11
``0x04``   ``status``                   RO      0        bit 0 locked, bit 1 configuration applied
                                                         (0 from a ring or core reset until the
                                                         first whole transfer after it, and 1
                                                         through later transfers),
                                                         bit 2 RX in reset, bit 3 TX in reset,
                                                         bit 4 lock lost
``0x05``   ``revision``                 RO      0x200    bits 15:8 base-layer revision (2),
                                                         bits 7:0 metal revision (0)
``0x08``   ``corrected_symbols``        RO      0        symbols corrected
``0x09``   ``corrected_codewords``      RO      0        codewords with one or more corrections
``0x0a``   ``uncorrectable_codewords``  RO      0        uncorrectable codewords
``0x0b``   ``inserted_blocks``          RO      0        idle blocks inserted
``0x0c``   ``deleted_blocks``           RO      0        idle blocks deleted
=========  ===========================  ======  =======  ==========================================

Unused bits read 0. Other addresses read 0 and ignore writes. A write to a
read-only register is answered with its value and has no other effect.
The counters count codewords framed while locked (see `Lock`_), saturate at
2^32 - 1 and are cleared only by a core reset. The status and counters are snapshots that
the core sends to the ring side continually. A read returns the latest
snapshot that the ring side holds when the read is answered, so a snapshot
that lands in the same ring cycle as a read is seen by the next read. A
snapshot is at most 1 us old while the core is out of reset. While the
core is held in reset no snapshot is sent, and the ring side keeps the last
one until the first snapshot after the release.

The value of ``revision`` is fixed in the layout, so it reads the same before
and after every reset. The metal revision is the field that a metal-only
change steps. The base-layer revision changes only with a new set of base
layers. Release 1.2 reads 0x100. Release 1.3, on the same base layers, reads
0x101 and adds ``lock_lost``. Release 1.4 has new base layers and reads
0x200.

Lock lost
~~~~~~~~~

Bit 4 of ``status`` (``lock_lost``) tells software that the lane has lost
lock at least once since the last core reset. The core sets it in any core
cycle in which ``locked`` is 1 and its next value is 0 while the core is out
of reset. That covers a loss through the ``lock_bad`` hysteresis and an RX
reset that drops lock. The first lock after a reset does not set it, and
neither does relocking. Only a core reset clears it, synchronously, and a
core reset that starts in the cycle of a loss leaves it clear. It reaches
the ring side in the status snapshot like bits 0 to 3. In release 1.2
(revision 0x100) the bit does not exist and reads 0.

A reader on the ring sees the following after each reset ends. The first
ring cycle after any reset answers a read with a defined value.

==============  ===========================================================
Reset           ``lock_lost`` as read on the ring
==============  ===========================================================
``core_rst_n``  the value from before the reset until the first snapshot
                after the core leaves reset, then 0 until the next loss
``ring_rst_n``  0 until the first snapshot after the ring leaves reset,
                then the core's value again, so a set bit reads 1 again
``rx_rst_n``    1 once the next snapshot arrives, if the lane was locked
                when the reset reached the core, otherwise unchanged
``tx_rst_n``    unchanged
==============  ===========================================================


Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

The ring side sends the whole set (``lock_good``, ``lock_bad``, ``eb_low``
and ``eb_high``) to the core after every write to one of them and after
either the ring or the core domain leaves reset. A write during a transfer
takes effect in the ring register at once, and the core gets it from the
next transfer, which starts as soon as the current one ends. The core uses
the reset values until the first whole transfer after either side leaves
reset, so the values in use never depend on how many writes came before. A
transfer completes within 1 us of the write that starts it.

Resets
------

Each domain has its own active-low reset, synchronized in that domain by a
two-flop chain and used as a synchronous reset. Each reset must be held low
for at least 50 ns, which is five ring cycles, so that every partner domain
sees it. A reset of one domain leaves the others running.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect
   * - ``rx_rst_n``
     - Flushes the RX FIFO on both sides, sends the lock unit to hunt and ends
       a codeword in progress as uncorrectable, so all 80 of its blocks leave
       as error blocks. Blocks of whole codewords
       received before the reset leave in order, then the cut codeword's error
       blocks, then idle blocks.
   * - ``core_rst_n``
     - Resets the core, flushes both FIFOs, clears the counters and returns
       the configuration in use to the reset values.
   * - ``tx_rst_n``
     - Flushes the TX FIFO and holds ``tx_data`` at zero. The core holds its
       TX path in restart and discards RX blocks. On release the TX path
       starts a new codeword with idle blocks and admits RX blocks again from
       the first gap between frames after the elastic fill is back at 16.
   * - ``ring_rst_n``
     - Resets the ring registers. The core returns to the reset values until
       the ring side sends the whole set again.

While a domain is in reset its ports accept nothing, ``tx_data`` is all zeros,
and ``ring_out_valid`` and ``ring_out_data`` are all zeros.

Order of events
---------------

==========================================  ===================================================
Events that can meet                        Outcome
==========================================  ===================================================
Ring write and counter snapshot             independent, and the write has no effect on counters
Ring write during a configuration transfer  new value read back at once, sent by the next transfer
Insertion and deletion decision             insertion wins
Slip and verdict at one codeword boundary   the verdict acts at that boundary
RX resets and slips close together          no verdict from before the latest of them counts
Reset of a partner during a transfer        the transfer is repeated after the reset ends
==========================================  ===================================================
