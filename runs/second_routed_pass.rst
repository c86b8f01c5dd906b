Second routed pass and the routed ECO
=====================================

The second pass ran again from the clock tree stage with the fixes of the
first (``first_routed_pass.rst``): tap nets named apart from their buffers,
leaf clusters of 16 sinks within 30 um. Its routed block was saved as a copy
and judged by the whole sign-off run (``-D results=build/pass2``) while the
routed ECO stage (``flow/orfs.sh eco``) repaired it. The picture
(``second_routed_pass.png``) shows the final block after the ECO.

Stages
------

==============  ========  ==============================================
Stage           Time      Result
==============  ========  ==============================================
Clock trees     538 s     setup -38.0 to +1.7 ps, hold -58.4 to +9.4 ps,
                          2,421 hold buffers
Global route    730 s     overflow 0
Detailed route  2,665 s   0 violations (the stage shared the machine
                          with a first ECO try for part of its run)
Finish and GDS  423 s     flow report setup WNS -41.7 ps
==============  ========  ==============================================

Sign-off run on the routed block
--------------------------------

Every layout and deck check passed (placement, macros, grid, routing,
antenna, drc with 0 markers, lvs, corners, parasitics, clocks), and so did
gatesim on the final netlist from three random starts and all ones, equiv,
structure and, once the crossings were listed, crossings. The tool's lines
for what did not::

   fail setup/func/SS: -0.041741 ns (at least 0), u_decoder.u_root_count.term[1][64]$_DFF_P_/QN
     to u_decoder.u_root_count.root_flags[28]$_DFF_P_/D; 25 of 16913 endpoints miss, by 0.5148 ns in all
   fail hold/func/FF: -0.000818 ns (at least 0), scan_in[14] to u_tx_output.tx_data[4]$_SDFF_PP0_/SI
   fail slew/func/SS: 9 pins over; worst _107943_/A 0.3356 ns (at most 0.32)
   fail drop/VSS: 4.2571 % (at most 2), 29.8 mV at u_elastic_buffer.g_bank[1].u_high.u_macro (181.51, 8.352)
   fail registers: 3283 of 7855 registers' next states differ from the RTL
   note: 442 registers of the RTL have no partner: u_decoder.u_chien_forney.norm_keep[4], ...
   note: 355 registers of the final netlist have no partner: _149134_, _149135_, ...

======================================  ======================
Figure (sign-off, second pass, no ECO)  Value
======================================  ======================
Setup slack, func, SS                   -41.7 ps (25 endpoints)
Hold slack, FF                          -0.8 ps (1 endpoint)
core_clk latency, SS                    274 ps
Clock skew                              59.8 ps
Power (typical, workload)               105.2 mW, 71.5 mW of it in
                                        the register files (estimate)
Static IR drop                          4.26% (VSS), 4.14% (VDD)
======================================  ======================

The project's clock report on this block (before the ECO) passed every
item: core_clk insertion 313.0 ps, rx_clk 96.7 ps, tx_clk 99.1 ps, skew among
unscheduled flops 60.2, 13.6, 13.4 and 7.1 ps, schedule groups at -42.3,
-88.4 and -38.9 ps against plans of -50, -50 and 0 ps, hold buffers 1.73% of
cell area and SLVT 0.21% of cells.

Diagnosis
---------

* IR drop. Only the register files drop beyond 2%: the worst standard cell
  is at 7.5 mV (1.07%). The register files' typical Liberty gives them
  71.5 mW of the block's 105 mW, and each reaches the grid only where the
  M5 straps cross its M4 supply pins. Denser straps over the macros change
  the grid and so the floorplan; that is the next pass's work, and the miss
  stands in the pending list.
* RTL match. Synthesis leaves 355 registers without their RTL names, so the
  next-state proof of everything that reads them is incomplete. Outputs,
  clocks and resets are proved, and the final netlist is proved equal to the
  synthesized one. Keeping the names needs a synthesis change and a whole
  new pass.

The routed ECO
--------------

The ECO stage reads the routed block, extracts it, repairs slew (10%
margin), setup and hold (10 ps margin) on the extracted parasitics, places
the new and resized cells with every other cell locked, and routes again.
Routing only the changed nets failed twice: the router first found 379 nets
whose old wires no longer met their pins and then crashed (signal 11), and
with the changed pins also counted it reported over a million violations
30% into its first pass and was stopped. The stage now updates the guides of
the changed nets and routes every signal net again on its guides::

   eco: before slow setup WNS -41.7 ps TNS -514.8 ps, hold WNS 8.0 ps TNS 0.0 ps
   eco: before fast setup WNS 351.0 ps TNS 0.0 ps, hold WNS -0.2 ps TNS -0.2 ps
   eco: 340 cells new or resized
   eco: 731 nets changed
   eco: 82558 nets to route again on their guides
   [INFO RSZ-0034] Found 15 slew violations.
   [INFO RSZ-0038] Inserted 10 buffers in 15 nets.
   [INFO RSZ-0094] Found 25 endpoints with setup violations.
   [INFO RSZ-0051] Resized 104 instances: 6 up, 0 up match, 0 down, 98 VT
   [INFO RSZ-0032] Inserted 231 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   eco: after slow setup WNS -14.4 ps TNS -45.1 ps, hold WNS 28.3 ps TNS 0.0 ps
   eco: after fast setup WNS 386.2 ps TNS 0.0 ps, hold WNS 5.6 ps TNS 0.0 ps

==================================  =============  =============
Figure (the stage's own timer)      Before ECO     After ECO
==================================  =============  =============
Setup WNS, SS                       -41.7 ps       -14.4 ps
Setup TNS, SS                       -514.8 ps      -45.1 ps
Hold WNS, FF                        -0.2 ps        +5.6 ps
Router violations                   0              0
Wire length                         -              563,946 um
==================================  =============  =============

The stage took 3,081 s at eight threads, 37 minutes of it in the full
detailed route (peak 30.5 GB). Repair ran out of moves on two drivers
(RSZ-0075).

Sign-off run on the ECO block
-----------------------------

The whole run with ``--record`` (``runs/signoff.csv``) passed bench,
coverage, mutants, gatesim, equiv, structure, crossings, placement, macros,
grid, parasitics, electrical, corners, clocks, power, constrained, sdc and
exceptions. Its failures::

   fail setup/func/SS: -0.014427 ns (at least 0), u_decoder.u_root_count.term[0][65]$_DFF_P_/QN
     to u_decoder.u_root_count.root_flags[14]$_DFF_P_/D; 9 of 16913 endpoints miss, by 0.04506 ns in all
   fail rules/Min_Area/M2: 22091 in .../routing/violations.txt
   fail rules/Corner_Spacing/M3: 4959 in .../routing/violations.txt
   fail rule/V1.M2.EN.2: 24372 of 'enclosure of V1 by M2 on one side : 5nm'
   fail gds/wires: 8 wires, vias or pins of the database are missing from the GDS

The flow's own route of the same block had none of these rule breaks. The
ECO stage's ``detailed_route`` call leaves out the arguments that the flow's
route stage passes (the via-in-pin layers among them); that is the first
thing to mend, and the ECO must then be run again. The project's scripts on
the ECO block all passed: core_clk insertion 313.5 ps, rx_clk 94.9 ps,
tx_clk 98.6 ps, skew 62.4, 13.2, 13.0 and 6.7 ps, schedule groups at -41.9,
-87.8 and -38.8 ps, hold buffers 1.87% of cell area, SLVT 0.33% of cells,
scan shift through all 16 chains, and no unknown control output after reset.
