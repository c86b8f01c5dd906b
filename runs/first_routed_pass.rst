First routed pass
=================

The first pass on the frozen RTL ran every stage from synthesis to GDS at
eight threads (``flow/orfs.sh synth floorplan global_place place cts grt
route finish``), and the whole sign-off run judged its final database, saved
as a copy (``signoff run signoff/oshogbo_rtm.toml -D results=build/pass1``).
The picture (``first_routed_pass.png``) shows the routed block: register
files in brown, the keep-out hatched, and the M7 straps and M7 signal wires
in green, most of them over the key-equation solver north of the centre.

Stages
------

==============  ========  ==============================================
Stage           Time      Result
==============  ========  ==============================================
Synthesis       354 s     79,736 cells, 13,427 um2 with the macros
Floorplan       125 s     frozen outline, derived outline equal to it
Global place    601 s     timing-driven worst slack +42.9 ps at the last
                          placer pass
Resize, legal   214 s     design area 13,663 um2, 47% utilization
Clock trees     577 s     setup -57.1 to +0.3 ps, hold -65.9 to +9.4 ps,
                          2,109 hold buffers
Global route    604 s     overflow 0 (M2 49.9%, M3 47.1%), setup +0.3 ps,
                          hold +9.9 ps, 296 more hold buffers
Detailed route  2,075 s   0 violations after the last pass, 558,643 um of
                          wire, peak 28.3 GB
Finish and GDS  295 s     flow report setup WNS -37.5 ps, hold -1.6 ps
==============  ========  ==============================================

The flow's final report reads one SPEF for both corners, which the sign-off
run does not; sign-off's hold at FF was +0.25 ps on the same database.

Sign-off run
------------

The whole run took about 15 minutes on seven cores. Lock, design, bench,
coverage, size, sdc, constrained and exceptions passed, and so did
placement, macros, grid, routing, antenna, drc (0 markers), lvs, corners and
clocks, whose rows in the pending list then failed as stale. The tool's
own lines for the rest::

   error run: yosys exited with 1: .../final.v:311642: ERROR: Cannot add cell
     `\skew_codeword_buffer_tap_3_0' because a signal with the same name was already created
   fail SS: 10 of 82416 loaded nets have no or partial parasitics (unrouted or open?):
     skew_fifo_core_side_tap_4_0, skew_fifo_core_side_tap_4_1, skew_elastic_buffer_tap_5_3, ...
   fail slew/func/SS: 8 pins over; worst _107943_/A 0.3307 ns (at most 0.32)
   fail setup/func/SS: -0.03752 ns (at least 0), u_decoder.u_root_count.term[0][65]$_DFF_P_/QN
     to u_decoder.u_root_count.root_flags[28]$_DFF_P_/D; 23 of 16913 endpoints miss, by 0.4146 ns in all

=====================================  =====================
Figure (sign-off, pass 1)              Value
=====================================  =====================
Setup slack, func, SS                  -37.5 ps (23 endpoints)
Setup slack, shift, SS                 +447.4 ps
Hold slack, worst corner (FF)          +0.25 ps
core_clk latency, SS                   280 ps
Clock skew                             57 ps
Clock slew                             43 ps
DRC markers                            0
Router violations                      0
=====================================  =====================

Diagnosis and fixes
-------------------

* Name clash. The skew schedule gave each tap buffer and its output net the
  same name, which Verilog does not allow: the final netlist could not be
  read, so equiv, rtl, structure, crossings, gatesim on the final netlist,
  power and ir could not run, and SPEF lost the ten tap nets. The nets now
  end in ``_net``. The project's scan shift and reset simulations failed on
  the same line.
* Setup. The worst path launches from a gated branch of the tree (clock at
  297 ps) and is captured on the ungated tree (247 ps), and one of its nets
  drives 22 pins over a wire of 88 ps and 270 ps of slew. The routed ECO
  stage (``flow/eco.tcl``) repairs it on extracted parasitics.
* Slew. Eight pins had 331 ps against Liberty's 320 ps. The ECO stage now
  runs ``repair_design`` with a 10% margin before timing repair.
* Leaf clusters. At the clock tree stage with clock wires estimated on M5,
  leaf stages took 37 to 83 ps and core_clk arrivals spread from 288 to
  353 ps. An experiment with clusters of 16 sinks within 30 um (against 24
  within 40 um) gave 280 to 330 ps and 300 more hold buffers, so the clock
  script now uses it. Adding ``-balance_levels`` changed nothing.
* The floorplan check failed on the routed database, since odb's Tcl
  interface has no list of wire shapes; it now walks wire paths, and
  ``tests/cases/keepout_wire_fault.tcl`` shows it failing on a wire drawn
  into the keep-out.
* The clock report crashed (segmentation fault) in its extraction session
  on this database; it is run again on the next pass's database.

A first try of the ECO stage on this database, started while the next
pass routed, was stopped by the kernel for lack of memory (two detailed
routers at once need more than the machine's 47 GB). It had repaired 307
cells before its router started.

The next pass runs again from the clock tree stage with these fixes, then
the ECO stage.
