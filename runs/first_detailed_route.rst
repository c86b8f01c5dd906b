First detailed route
====================

Detailed routing of the global route database (``first_global_route.rst``)
was started at four threads, after pin access and track assignment. The
router's first pass reported::

   Completing 10% with 0 violations.
   Completing 30% with 2632 violations.
   Completing 60% with 5241 violations.
   Completing 70% with 5241 violations.
       elapsed time = 00:30:47, memory = 21098.28 (MB).

The run was still in its first pass, 31 minutes in and at 21 GB, when the
session ended, and it was stopped there. The violation count in a first pass
says little, since the later passes repair them, so this run neither shows
that the design routes nor that it does not. No routed database, GDS,
extraction or sign-off run came from it.

=====================================  ====================
Figure                                 Detailed route
=====================================  ====================
Stage reached                          first pass, 70%
Violations at that point               5,241
Memory                                 21 GB
Run time before it was stopped         31 minutes
=====================================  ====================

The next run starts from the current RTL (the gearbox and FIFO changes came
after this database was synthesized), at eight threads, and should be judged
after its first two passes.
