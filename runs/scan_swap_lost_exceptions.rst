Scan swap dropped the crossing exceptions
=========================================

The first floorplan swapped each DFFHQN flop for its SDFH twin in the
floorplan hook. Because SDFH has two pins more than DFFHQN, odb cannot change
the master in place, so each flop was destroyed and created again under the
same name. The macro placement stage then stopped on the SDC that the
floorplan stage had written::

   [ERROR STA-0560] set_false_path -from missing value.
   Error: 2_1_floorplan.sdc, 549 STA-0560

The constraints had been read before the hook ran. When a flop was destroyed,
OpenSTA removed its pins from every exception, so the exceptions that start
from the reset synchronizers lost their ``-from`` objects and the ones that
end on synchronizer inputs lost part of their ``-to`` lists. The new flops
with the old names were never added back.

The flops are now mapped to ``SDFHx1_ASAP7_75t_L`` in synthesis through a
Yosys techmap (``flow/scan_flops.v`` as ``DFF_MAP_FILE``), with SE and SI tied
low. The floorplan hook only moves SE to ``scan_en`` and parks SI on the
flop's own output, and the scan hook later moves SI onto the chain. No
instance is destroyed after the constraints are read.

==========================================  ===========  =========
Figure                                      Before       After
==========================================  ===========  =========
Floorplan stages completed                  2_1 only     2_1 to 2_4
Scan flops after the floorplan hook         3,067        3,067
Exceptions left without objects             several      0
==========================================  ===========  =========

The run used a development netlist with the ten register files and the real
synchronizer wrappers, written before the units landed. The exceptions were
checked by ``check_setup`` only; sign-off's own reading of them was not run.
