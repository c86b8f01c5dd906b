ECO route patches
=================

The ECO block of the second pass broke routing rules that its router had
not reported, and that the flow's own route of the same block met::

   fail rules/Min_Area/M2: 22091 in .../routing/violations.txt
   fail rule/V1.M2.EN.2: 24372 of 'enclosure of V1 by M2 on one side : 5nm'
   fail gds/wires: 8 wires, vias or pins of the database are missing from the GDS

The router ended with ``Number of violations = 0``, so the wires were broken
after routing. The ECO stage extracted the repaired block before writing it,
and ``extract_parasitics`` rewrites every routed wire in the database and
drops the router's patches. On the second pass's routed block the wire
encoding of the signal nets fell from 3,808,564 entries to 686,669 in one
extraction, and the merge of the ECO GDS joined eight M2 paths
(``Joining path ... because of short-edged begin or end segments``).

Fix
---

The stage now reads the parasitics that the routed block's final report
extracted, instead of extracting the routed database, and writes the
repaired block before it extracts it for its own report. The same stage,
run again on the second pass's block with this fix (its repair and route are
repeatable at eight threads, and gave the same slack)::

   eco: after slow setup WNS -14.4 ps TNS -45.1 ps, hold WNS 28.3 ps TNS 0.0 ps
   FAIL  routing      6 of 7 items passed, 723 s
           fail pending/*: nothing fails under the pending row oshogbo_rtm:routing:*: remove the row
   FAIL  drc          3 of 4 items passed, 1155 s
           fail pending/*: nothing fails under the pending row oshogbo_rtm:drc:*: remove the row
   FAIL  lvs          7 of 8 items passed, 158 s
           fail pending/gds/wires: nothing fails under the pending row oshogbo_rtm:lvs:gds/wires: remove the row

==================================  =============  =============
Figure (ECO block, second pass)     Before fix     After fix
==================================  =============  =============
Router violations                   0              0
Routing rule breaks (sign-off)      31,282         0
DRC markers judged                  25,702         0
Database wires missing from GDS     8              0
==================================  =============  =============

Slack
-----

Repair left the root-count paths 14.4 ps short with most of their cells
still RVT. The stage now swaps the logic cells of every path within 10 ps of
failing to SLVT, up to eight rounds, before hold repair. On the second
pass's routed block, read with its final report's parasitics and no other
repair, the swap alone went from -41.7 ps to +0.3 ps::

   eco: SLVT round 1, 258 cells swapped, setup WNS -18.9 ps
   eco: SLVT round 2, 60 cells swapped, setup WNS -3.1 ps
   eco: SLVT round 3, 10 cells swapped, setup WNS 0.3 ps
   eco: SLVT round 4, 0 cells swapped, setup WNS 0.3 ps

That trial used the earlier bound of 0 ps. The repair after the tree and at
global route now also aims 40 ps above zero, since the second pass lost 42
ps between global and detailed route on the same endpoints. The drc run
above covers 65 of the die's 325 windows, as every run does.
