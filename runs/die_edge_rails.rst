Supply rails at the die edge and the keep-out edge
==================================================

The first outline put the core on the die edge, with the keep-out measured
from the core corner. The supply check at the end of the power grid stage
failed::

   [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (32.7000 um, 0.0010 um) for VSS
   [WARNING PSM-0038] Unconnected shape on net VSS at (17.820um, -0.009um) - (51.840um, 0.009um), layer: M1.
   [WARNING PSM-0038] Unconnected shape on net VSS at (0.000um, 17.811um) - (0.108um, 17.829um), layer: M1.
   [ERROR PSM-0069] Check connectivity failed on VSS.

The VSS rail on the south row boundary lies half outside the die, so pdngen
removed every via stack that would have joined it to the M5 straps, and the
rail floated with the tap and end cells on it. A second fault was seen in
the same report. The row just above the keep-out starts at the west edge, so
its lower rail straddles the keep-out edge by 9 nm, which puts supply metal
inside the keep-out.

The die now adds two rows above and below the core and four site rows at
each side, which keeps both die and core at 2:1. The keep-out is a square of
a quarter of the die height at the die corner, and the floorplan hook cuts
the first row above it back to its east edge as well.

=====================================  ===================  ===================
Figure                                 Before               After
=====================================  ===================  ===================
Core (development netlist)             142.56 x 71.28 um    142.56 x 71.28 um
Die                                    142.56 x 71.28 um    144.72 x 72.36 um
Keep-out side                          17.82 um             18.09 um
VDD and VSS grid check                 VSS failed           both connected
=====================================  ===================  ===================

The floorplan after the fix is in ``die_edge_rails.png``: the register
files stand white, the keep-out is hatched in the south-west corner, and the
M5 to M7 straps run across. The grid was checked for connectivity only. Static drop and the V6 cut
spacing on the M6 to M7 vias were not run.
