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

The pins of release 1.4's block (``scripts/integration_data`` on the final
block of its release-candidate run, run record Release 1.4 candidate). West and east
pins are given by their y, north and south pins by their x, from the die's
south-west corner:

=======================  =====  ==============  ====================
Ports                    Layer  Edge            Place (um)
=======================  =====  ==============  ====================
``rx_clk``               M4     west            y 86.124
``rx_rst_n``             M4     west            y 89.292
``rx_data[63:0]``        M4     west            y 86.220 to 92.364
``tx_clk``               M4     east            y 86.124
``tx_rst_n``             M4     east            y 86.220
``tx_data[63:0]``        M4     east            y 86.316 to 92.364
``ring_clk``             M5     north           x 152.940
``ring_rst_n``           M5     north           x 161.676
``ring_in_valid``        M5     north           x 157.740
``ring_in_data[43:0]``   M5     north           x 153.036 to 161.484
``ring_out_valid``       M5     north           x 157.452
``ring_out_data[43:0]``  M5     north           x 153.132 to 161.580
``core_clk``             M5     south           x 122.076
``core_rst_n``           M5     south           x 123.036
``scan_en``              M5     south           x 31.884
``scan_in[15:0]``        M5     south           x 31.692 to 228.972
``scan_out[15:0]``       M5     south           x 31.596 to 236.748
VDD, 23 straps           M7     north to south  x 4.868 to 242.468
VSS, 23 straps           M7     north to south  x 3.780 to 241.380
=======================  =====  ==============  ====================

The die is 244.08 by 122.04 um. The LEF abstract gives each pin's shape.
Signals use M1 to M7, so nothing of the block lies on M8 or M9.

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
most 350 ps of insertion delay at SS. The routed figures of release 1.4's
block, from the clock port with the constraints' BUFx4 driver to each sink
(register clock pins and both clock pins of each register file), latest
arrival, no OCV derate (``scripts/integration_data`` on the final block of
its release-candidate run). The sinks include the spare flops, which hang on
their clock's tree:

==========  =====  ====================  ====================
Clock       Sinks  SS, min to max        FF, min to max
==========  =====  ====================  ====================
core_clk    7,731  210.7 to 299.2 ps     139.8 to 220.4 ps
rx_clk        105  66.8 to 84.9 ps       44.2 to 60.6 ps
tx_clk        175  69.7 to 86.1 ps       45.7 to 59.4 ps
ring_clk      298  105.1 to 124.2 ps     70.1 to 89.3 ps
==========  =====  ====================  ====================

The Liberty abstract carries the insertion as each clock port's
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. It is written
without a port driver, so its arcs are shorter than the figures above by the
BUFx4's delay and the slew it gives; add your own clock driver when you time
the chip's side of each port:

==========  ====================  ====================
Clock       func SS (and shift)   func FF
==========  ====================  ====================
core_clk    199.0 to 291.4 ps     133.3 to 216.5 ps
rx_clk      50.6 to 65.2 ps       36.4 to 48.3 ps
tx_clk      51.6 to 72.4 ps       37.0 to 53.4 ps
ring_clk    83.1 to 107.2 ps      59.2 to 81.9 ps
==========  ====================  ====================

The two tables differ by 8 to 22 ps at SS. The first includes the BUFx4
driver and is taken over every sink by the project's clock report; the arcs
are the timing model's own, without a driver. The difference was not traced
further, sink by sink.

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
resets as the core sees them (bits 2 and 3), and bit 1 shows that a
whole configuration transfer has arrived since the last ring or core reset.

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
first synchronizer flop at 1.0 ns.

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
treats every M7 pin shape as fed. Fed that way, release 1.4's block, with M6
straps every 5.4 um, drops 1.62% on VSS and 1.48% on VDD (run record
Release 1.4 candidate). The figure rests on the typical-only register
file views and is an estimate.

The static drop inside the block is held to 2% of the supply (14 mV at 0.7 V)
from the M7 pins down. Your grid's drop down to those pins comes on top of it,
so budget it in the chip. For the macros, use 2.0 mW for each of the four
128x64, 1.2 mW for each of the two 64x64 and 0.8 mW for each of the four
32x46, 13.6 mW in all. With the workload run's activity on its final netlist,
release 1.4's block draws 107.6 mW at the typical corner, 71.5 mW of it in
the register files, an estimate that rests on the typical-only register file
views (run record Release 1.4 candidate).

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
clock domain. Each chain has at most 1,000 flops. In ``shift``, hold
``scan_en`` at 1 and run every clock at 200 MHz. The test enables of the
block's clock gates follow ``scan_en``. ``scan_in[N]`` feeds chain N and
``scan_out[N]`` ends it. ASAP7's scan flop has only an inverted output, so a
chain of an odd length gives out the inverse of what was shifted in. The
polarity below is the one that ``scripts/scan_shift`` saw when it shifted a
pattern through every chain of the final netlist (all 16 pass). In RTL simulation ``scan_out`` is held low.

The chains of release 1.4's block, traced in its database
(``scripts/integration_data``, release-candidate run of release 1.4):

=====  ==========  =====  ===============  ================  =============
Chain  Clock       Flops  Scan input       Scan output       Polarity
=====  ==========  =====  ===============  ================  =============
0      core_clk    582    ``scan_in[0]``   ``scan_out[0]``   not inverting
1      core_clk    582    ``scan_in[1]``   ``scan_out[1]``   not inverting
2      core_clk    583    ``scan_in[2]``   ``scan_out[2]``   inverting
3      core_clk    582    ``scan_in[3]``   ``scan_out[3]``   not inverting
4      core_clk    582    ``scan_in[4]``   ``scan_out[4]``   not inverting
5      core_clk    583    ``scan_in[5]``   ``scan_out[5]``   inverting
6      core_clk    582    ``scan_in[6]``   ``scan_out[6]``   not inverting
7      core_clk    583    ``scan_in[7]``   ``scan_out[7]``   inverting
8      core_clk    582    ``scan_in[8]``   ``scan_out[8]``   not inverting
9      core_clk    582    ``scan_in[9]``   ``scan_out[9]``   not inverting
10     core_clk    583    ``scan_in[10]``  ``scan_out[10]``  inverting
11     core_clk    582    ``scan_in[11]``  ``scan_out[11]``  not inverting
12     core_clk    583    ``scan_in[12]``  ``scan_out[12]``  inverting
13     rx_clk      100    ``scan_in[13]``  ``scan_out[13]``  not inverting
14     tx_clk      170    ``scan_in[14]``  ``scan_out[14]``  not inverting
15     ring_clk    262    ``scan_in[15]``  ``scan_out[15]``  not inverting
=====  ==========  =====  ===============  ================  =============

All 8,103 flops are chained; the 186 spare flops are on no chain. The shift budgets of ``scan_in`` and
``scan_out`` are in the port budgets above.

Release 1.4 synthesizes ``lock_lost`` with the rest of the RTL, so its flops
are scan flops on these chains and every spare flop is unused.

Hand-off views
--------------

``make handoff`` builds the hand-off views from the final block into
``build/handoff``. The LEF, Liberty and SDC files are also delivered in
``views/``, where ``scripts/deliver_views`` copies them after a
release-candidate run. ``make signoff`` builds the views again before its
sign-off run, which checks that they equal the delivered files, since the
sign-off configuration lists them under ``[[rebuilt]]``. The delivered
views are release 1.4's and come from its release-candidate run (run record
Release 1.4 candidate). Release 1.4's release run (commit 94ac55f, run
record Release run of release 1.4) built the same block and views again:
the same netlist, GDS without its dates and SPEF without its ``*DATE`` line,
and delivered views equal, so every figure of release 1.4's block in these
notes holds for it. Release 1.3's views in ``views/lock_lost`` come from
its candidate run, and its release run (commit 94e7615) built them again,
equal. Each delivered file begins with a comment that names
``scripts/handoff`` as its generator and holds no date, host or path.
``scripts/handoff`` writes the register file derates of the SDC files in the
order in which the libraries are read, because ``write_sdc`` lists them in
hash order, so two builds of the same block give the same bytes
(*Oshogbo-RTM design review*, F8).

The GDS, netlist and SPEF are built, not committed. ``scripts/handoff``
prints the SHA-256 of each and writes it to ``build/handoff/sha256.txt``, so
you can check the files that you receive against the release. Note that the
SPEF carries the time at which it was written, so its checksum changes with
every build. The file therefore also gives each SPEF's checksum without its
``*DATE`` line, which repeats.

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
       clock appears as its clock-tree arcs. VDD and VSS are ``pg_pin``
       groups (primary power and ground) with a ``voltage_map`` at the kit's
       nominal voltage of the corner, 0.63 V at SS and 0.77 V at FF, and
       every signal pin, bus members included, names them as its
       ``related_power_pin`` and ``related_ground_pin``.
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

Spare cells and revision
------------------------

The base carries spare cells for a metal-only change, in 71 clusters on a
grid of about 20 um (*Oshogbo-RTM design specification*, section ECO
readiness). Every spare cell is named ``spare_*``, fixed in place, and has
its inputs tied low through the cluster's own ``TIELOx1`` cells. The spare
flops are ``SDFHx1`` cells on the clock tree that their name gives
(``spare_NN_b_flop_CLOCK_N``), with D, SE and SI tied and QN open, and they
are on no scan chain. A change that uses a spare cell connects it in metal
and leaves the base layers as they are.

The ``revision`` register (ring address 0x05) reads 0x00000200 in release
1.4 (0x00000100 in release 1.2). Each bit comes from its own tie cell,
``u_ring_node.g_revision[N].g_high.u_tie`` or ``.g_low.u_tie``, with an
unconnected tie cell of the other polarity, ``spare_revision_N``, fixed
beside it. To step the metal revision, move the bit's net from its tie cell
to the partner. In release 1.4 every spare cell is unused. Release 1.3, a
metal-only change on release 1.2's base, moved bit 0 to ``spare_revision_0``
and read 0x00000101. It used 17 spare cells of clusters 32, 45 and 68 for
``lock_lost`` (*Oshogbo-RTM design specification*, section Release 1.3:
lock_lost), and ``scripts/check_floorplan --edits eco/lock_lost.tcl``
checked every other spare cell as unused. Given the base's database with
``--base``, it also compares every pin of the changed block with the base
and fails on a pin that changed net where the edits do not name it.

The table gives each cluster's centre from the die's south-west corner, as
``scripts/spare_table`` prints it from the placed block. The placement of
the spares does not change after global placement.

.. list-table::
   :header-rows: 1
   :widths: 16 26 12 46

   * - Cluster
     - Centre (um)
     - Cells
     - Flops
   * - ``spare_01``
     - 33.1, 10.5
     - 18
     - 2 on core_clk
   * - ``spare_02``
     - 51.5, 10.5
     - 18
     - 2 on core_clk
   * - ``spare_03``
     - 71.6, 10.5
     - 18
     - 2 on core_clk
   * - ``spare_04``
     - 91.8, 10.5
     - 18
     - 2 on core_clk
   * - ``spare_05``
     - 115.7, 10.5
     - 18
     - 2 on core_clk
   * - ``spare_06``
     - 128.4, 10.5
     - 18
     - 2 on core_clk
   * - ``spare_07``
     - 152.3, 10.5
     - 18
     - 2 on core_clk
   * - ``spare_08``
     - 172.4, 10.5
     - 18
     - 2 on core_clk
   * - ``spare_09``
     - 192.6, 10.5
     - 18
     - 2 on core_clk
   * - ``spare_10``
     - 213.2, 10.5
     - 18
     - 2 on core_clk
   * - ``spare_11``
     - 232.9, 10.5
     - 18
     - 2 on core_clk
   * - ``spare_12``
     - 11.2, 31.1
     - 18
     - 2 on core_clk
   * - ``spare_13``
     - 31.3, 31.1
     - 18
     - 2 on core_clk
   * - ``spare_14``
     - 51.5, 30.5
     - 18
     - 2 on core_clk
   * - ``spare_15``
     - 71.6, 30.8
     - 18
     - 2 on core_clk
   * - ``spare_16``
     - 91.8, 30.8
     - 18
     - 2 on core_clk
   * - ``spare_17``
     - 115.7, 30.8
     - 18
     - 2 on core_clk
   * - ``spare_18``
     - 128.4, 30.8
     - 18
     - 2 on core_clk
   * - ``spare_19``
     - 152.3, 30.8
     - 18
     - 2 on core_clk
   * - ``spare_20``
     - 172.4, 30.8
     - 18
     - 2 on core_clk
   * - ``spare_21``
     - 192.6, 30.8
     - 18
     - 2 on core_clk
   * - ``spare_22``
     - 213.2, 30.8
     - 18
     - 2 on core_clk
   * - ``spare_23``
     - 232.9, 30.8
     - 18
     - 2 on core_clk
   * - ``spare_24``
     - 11.2, 51.0
     - 18
     - 2 on core_clk
   * - ``spare_25``
     - 31.3, 51.0
     - 18
     - 2 on core_clk
   * - ``spare_26``
     - 53.6, 51.0
     - 18
     - 2 on core_clk
   * - ``spare_27``
     - 71.6, 51.0
     - 18
     - 2 on core_clk
   * - ``spare_28``
     - 91.8, 51.0
     - 18
     - 2 on core_clk
   * - ``spare_29``
     - 115.7, 51.0
     - 18
     - 2 on core_clk
   * - ``spare_30``
     - 128.4, 51.0
     - 18
     - 2 on core_clk
   * - ``spare_31``
     - 152.3, 51.0
     - 18
     - 2 on core_clk
   * - ``spare_32``
     - 172.4, 51.0
     - 18
     - 2 on core_clk
   * - ``spare_33``
     - 194.0, 51.0
     - 18
     - 2 on core_clk
   * - ``spare_34``
     - 212.7, 51.0
     - 18
     - 2 on core_clk
   * - ``spare_35``
     - 232.9, 51.0
     - 18
     - 2 on core_clk
   * - ``spare_36``
     - 11.2, 71.0
     - 18
     - 2 on core_clk
   * - ``spare_37``
     - 31.3, 71.0
     - 18
     - 2 on core_clk
   * - ``spare_38``
     - 53.6, 71.0
     - 18
     - 2 on core_clk
   * - ``spare_39``
     - 71.6, 71.0
     - 18
     - 2 on core_clk
   * - ``spare_40``
     - 91.8, 71.0
     - 20
     - 2 on core_clk, 2 on ring_clk
   * - ``spare_41``
     - 112.0, 71.0
     - 20
     - 2 on core_clk, 2 on ring_clk
   * - ``spare_42``
     - 132.1, 71.0
     - 20
     - 2 on core_clk, 2 on ring_clk
   * - ``spare_43``
     - 152.3, 68.8
     - 20
     - 2 on core_clk, 2 on ring_clk
   * - ``spare_44``
     - 171.9, 71.0
     - 20
     - 2 on core_clk, 2 on ring_clk
   * - ``spare_45``
     - 192.6, 71.0
     - 20
     - 2 on core_clk, 2 on ring_clk
   * - ``spare_46``
     - 212.7, 71.0
     - 18
     - 2 on core_clk
   * - ``spare_47``
     - 232.9, 71.0
     - 18
     - 2 on core_clk
   * - ``spare_48``
     - 11.2, 91.3
     - 20
     - 2 on core_clk, 2 on rx_clk
   * - ``spare_49``
     - 31.3, 91.3
     - 18
     - 2 on core_clk
   * - ``spare_50``
     - 51.5, 92.6
     - 18
     - 2 on core_clk
   * - ``spare_51``
     - 71.6, 91.3
     - 18
     - 2 on core_clk
   * - ``spare_52``
     - 91.8, 91.3
     - 20
     - 2 on core_clk, 2 on ring_clk
   * - ``spare_53``
     - 112.0, 91.3
     - 20
     - 2 on core_clk, 2 on ring_clk
   * - ``spare_54``
     - 132.1, 91.3
     - 20
     - 2 on core_clk, 2 on ring_clk
   * - ``spare_55``
     - 152.3, 92.6
     - 20
     - 2 on core_clk, 2 on ring_clk
   * - ``spare_56``
     - 171.9, 91.3
     - 20
     - 2 on core_clk, 2 on ring_clk
   * - ``spare_57``
     - 192.6, 91.3
     - 20
     - 2 on core_clk, 2 on ring_clk
   * - ``spare_58``
     - 212.7, 91.3
     - 18
     - 2 on core_clk
   * - ``spare_59``
     - 232.9, 91.3
     - 20
     - 2 on core_clk, 2 on tx_clk
   * - ``spare_60``
     - 14.5, 111.5
     - 20
     - 2 on core_clk, 2 on rx_clk
   * - ``spare_61``
     - 31.3, 111.5
     - 18
     - 2 on core_clk
   * - ``spare_62``
     - 51.5, 111.5
     - 18
     - 2 on core_clk
   * - ``spare_63``
     - 71.6, 111.5
     - 18
     - 2 on core_clk
   * - ``spare_64``
     - 91.8, 111.5
     - 20
     - 2 on core_clk, 2 on ring_clk
   * - ``spare_65``
     - 114.3, 111.5
     - 20
     - 2 on core_clk, 2 on ring_clk
   * - ``spare_66``
     - 131.4, 111.5
     - 20
     - 2 on core_clk, 2 on ring_clk
   * - ``spare_67``
     - 152.3, 111.5
     - 20
     - 2 on core_clk, 2 on ring_clk
   * - ``spare_68``
     - 172.4, 111.5
     - 20
     - 2 on core_clk, 2 on ring_clk
   * - ``spare_69``
     - 192.6, 111.5
     - 20
     - 2 on core_clk, 2 on ring_clk
   * - ``spare_70``
     - 212.7, 111.5
     - 18
     - 2 on core_clk
   * - ``spare_71``
     - 229.6, 111.5
     - 20
     - 2 on core_clk, 2 on tx_clk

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
