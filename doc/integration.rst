Oshogbo-RTM integration notes
=============================

``oshogbo_rtm`` is one direction of one 64GFC retimer lane, delivered as a hard
block with a die of about 244 by 122 um, long east-west. The outline is fixed
when the RTL is frozen, and until then it follows the netlist. The chip places
eight copies. Data enters on the west edge from the host-side SerDes and leaves
on the east edge to the line-side SerDes, the register ring attaches on the
north edge, and the core clock, core reset and scan ports are on the south
edge. The port-level behaviour is in *Oshogbo-RTM interface*, and the reasons
behind the figures here are in *Oshogbo-RTM design specification*.

Pins
----

=====  =========================  ================================================
Edge   Place                      Ports
=====  =========================  ================================================
west   north of the keep-out      ``rx_clk``, ``rx_rst_n``, ``rx_data[63:0]``
east   along the edge             ``tx_clk``, ``tx_rst_n``, ``tx_data[63:0]``
north  near the centre            ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
                                  ``ring_in_data[43:0]``, ``ring_out_valid``,
                                  ``ring_out_data[43:0]``
south  centre                     ``core_clk``, ``core_rst_n``
south  east of the keep-out       ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
=====  =========================  ================================================

Exact pin positions and layers are in the LEF abstract. Signals use M1 to M7,
so nothing of the block lies on M8 or M9.

Clocks
------

All four clocks are asynchronous to one another, and you need not relate their
phases.

==========  ===================================  ==================  ==========  =========
Clock       Source                               ``func``            ``shift``   Pin edge
==========  ===================================  ==================  ==========  =========
core_clk    chip core PLL                        1.0625 GHz          200 MHz     south
rx_clk      host-side SerDes, recovered clock    903.125 MHz         200 MHz     west
tx_clk      line-side transmit PLL, 100 ppm      903.125 MHz         200 MHz     east
ring_clk    chip register ring                   100 MHz             200 MHz     north
==========  ===================================  ==================  ==========  =========

rx_clk and tx_clk are timed at 1.1071 ns, which is 903.125 MHz plus 150 ppm.
The trees of core_clk, rx_clk and tx_clk inside the block are built for at
most 350 ps of insertion delay at SS. The Liberty abstract gives the routed
figures, which you must add when you time the chip's side of each port.

Every clock must run while its reset is low. If the host-side SerDes loses
signal or its recovered clock, assert ``rx_rst_n`` and keep ``rx_clk``
toggling from the SerDes reference for at least the reset's minimum length.
With rx_clk stopped and ``rx_rst_n`` high, the block sees no input but cannot
tell that the link is lost, and the lock state stays as it was.

Resets
------

Each domain has its own active-low reset (``core_rst_n``, ``rx_rst_n``,
``tx_rst_n`` and ``ring_rst_n``), synchronized inside the block. Each reset
must be held low for at least 50 ns with its clock running. You can assert
and release them in any order and in any combination, and a reset of one
domain leaves the others running.

At power-up, hold all four low together for at least 50 ns after every clock
is stable, then release them. After a scan shift, do the same before you use
the block, because shifting overwrites every flop.

A domain runs normally from the third rising edge of its clock at which its
reset is sampled high. Words presented on ``rx_data`` or the ring ports at the
two edges before that are dropped. The status register shows the RX and TX
resets as the core sees them (bits 2 and 3), and bit 1 shows when the
configuration written over the ring is in use.

A ring reset of one node breaks the ring while it lasts, since that node's
``ring_out_valid`` stays low and the words arriving at it are lost. Reset the
ring nodes together, or send no ring traffic while any node is in reset. A
transfer of the configuration to the core completes within 1 us after the ring
or core domain leaves reset, and until then the core runs on the reset values.

Port budgets
------------

The budgets count from the mean arrival of the clock edge at the block's port
registers, not from its clock pin. On your side, add the block's insertion
delay from the Liberty abstract to the clock at the pin. The RX, TX and ring
budgets are the specification's, and the scan budgets are the block's own.

=====================  =======  ==========  ===============  ===============
Ports                  Mode     Clock       Input delay,     Output delay,
                                            min and max      min and max
=====================  =======  ==========  ===============  ===============
``rx_data``            both     rx_clk      60 ps, 388 ps
``tx_data``            both     tx_clk                       0 ps, 388 ps
``ring_in_*``          func     ring_clk    0 ns, 5.0 ns
``ring_out_*``         func     ring_clk                     0 ns, 5.0 ns
``ring_in_*``          shift    ring_clk    0 ns, 2.5 ns
``ring_out_*``         shift    ring_clk                     0 ns, 2.5 ns
``scan_in``            shift    own chain   0 ns, 2.5 ns
``scan_out``           shift    own chain                    0 ns, 2.5 ns
=====================  =======  ==========  ===============  ===============

In ``func``, ``scan_en`` is held at 0, so ``scan_in`` reaches nothing, and
``scan_out`` carries no data and is not timed. ``scan_en`` is a mode pin that
is constant in each mode. It is bounded inside the block like a static input,
so change it only while the clocks are stopped or the resets are asserted.
The four reset ports are asynchronous. Inside the block each is bounded to its
first synchronizer flop at one core_clk period.

Drivers and loads
~~~~~~~~~~~~~~~~~

The block is timed with these drivers and loads at its ports. If your side of
a port is weaker or heavier, the block must be timed again with your figures.

=========================================  ======================  ======
Ports                                      Driver                  Load
=========================================  ======================  ======
every input, the clocks and resets too     ``BUFx4_ASAP7_75t_L``
``tx_data``                                                        4 fF
``ring_out_valid``, ``ring_out_data``                              8 fF
``scan_out``                                                       4 fF
=========================================  ======================  ======

Register ring
-------------

``ring_in_*`` comes from the previous node on the ring and ``ring_out_*`` goes
to the next. A word leaves one ring_clk cycle after it arrives, so each node on
the way adds one cycle, and a request reaches the node whose ``hop`` count it
carries as zero. The node takes one word a cycle and never holds a word back.
The word format, the register map and the order of events are in
*Oshogbo-RTM interface*, section Register ring.

Power
-----

The block's supply pins are its M7 VDD and VSS straps, which run north to
south across the core except over the keep-out. M7 is vertical in ASAP7, so
the chip's M8 straps run east to west across the block. Connect each M8 strap
to every M7 strap of the same net that it crosses. Plan at least one VDD and
one VSS strap of M8 every 10 um over the block's height, so that no point of
an M7 strap lies more than 5 um from a feed, because the block's IR figure
treats every M7 pin shape as fed. Fed that way, the third pass's routed
block dropped 1.08% on VSS and 1.03% on VDD (run record Third routed pass)
with M6 straps every 2.7 um. The flow now places them every 5.4 um, which
the grid trials put at about 1.6%. Both figures rest on the typical-only
register file views and are estimates.

The static drop inside the block is held to 2% of the supply (14 mV at 0.7 V)
from the M7 pins down. Your grid's drop down to those pins comes on top of it,
so budget it in the chip. For the macros, use 2.0 mW for each of the four
128x64, 1.2 mW for each of the two 64x64 and 0.8 mW for each of the four
32x46, 13.6 mW in all. With the workload run's activity on its final netlist,
the third pass's block drew 105.2 mW at the typical corner, an estimate that
rests on the typical-only register file views.

Keep-out
--------

The south-west corner holds a square keep-out about 31 um on a side, a quarter
of the die's height, for the port's process and voltage monitor. The block
places no cell, wire or strap in it on M1 to M7. The monitor, its supply and
its wiring are the chip's, and you may route above M7 over it.

Scan
----

There are 16 chains. Chains 0 to 12 are clocked by core_clk, chain 13 by
rx_clk, chain 14 by tx_clk and chain 15 by ring_clk, and no chain crosses a
clock domain. Each chain has at most 1,000 flops, and the chain lengths are in
the scan-inserted netlist. In ``shift``, hold ``scan_en`` at 1 and run every
clock at 200 MHz. The test enables of the block's clock gates follow
``scan_en``. In RTL simulation ``scan_out`` is held low.

Hand-off views
--------------

The Makefile builds these views from a clean checkout. They are built, not
committed.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - the routed block. The macros appear by name only (see below).
   * - LEF
     - outline, pins, the M7 supply pins, and obstructions on M1 to M7
   * - Liberty
     - a timing abstract of ``func`` at SS and FF and of ``shift`` at SS, each
       written in its own session with one corner loaded and from constraints
       without a port driver. The tool would otherwise count the clock port's
       driving cell, about 25 ps in ASAP7, into every arc, so add your own
       clock driver when you time the chip. The routed insertion delay of each
       clock appears as its clock-tree arcs.
   * - Netlist
     - the scan-inserted Verilog netlist of the final layout
   * - SPEF
     - parasitics extracted from the final layout, from the single RC set of
       ASAP7
   * - SDC
     - the resolved constraints of the ``func`` and ``shift`` modes, one
       file each, which load in a plain STA session. The ``shift`` file holds
       ``scan_en`` at 1 on its flop loads rather than at the port, because
       OpenSTA passes no clock edge through a clock gate whose test enable is
       held at 1.

The skew schedule, with each group's planned offset, reason and routed
offset, is *Oshogbo-RTM skew schedule*.

SRAM models
-----------

The ten macros are ``fakeregfile_128x64``, ``fakeregfile_64x64`` and
``fakeregfile_32x46`` from the ASAP7 platform, and they are stand-ins. Take
these points into account when you use the views.

* The kit has a LEF and a typical-only Liberty view for each, and no layout.
  The GDS holds each macro by name without content, so you must merge real
  macros with the same LEF before DRC and LVS at the chip.
* The block is timed at SS and FF with the typical view and a 10% derate.
  Every slack on a path through a macro, and every figure in the abstract that
  depends on one, is an estimate until real views replace these.
* The behavioural model that the kit ships has other ports than the LEF. The
  block is simulated with its own model of each macro, a two-port memory with
  one cycle of read latency and no reset, and every cycle count in the block
  assumes that latency. The block reads no entry in the cycle in which it is
  written, so it does not depend on a macro's read-during-write behaviour.
* The macro power used for IR analysis is the specification's, not a figure
  from the views.
