Placement guides made the global placer diverge
===============================================

The first macro placement script also put the RX capture, the TX output and
the ring node into inclusive regions near their pins. Global placement with
timing and routability on then stopped, both at the stock step limit and
with ``MAX_PLACE_STEP_COEF`` at 1.03::

   [WARNING GPL-0323] Divergence detected between consecutive iterations
   Divergence occured in 1 regions.
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and
   increasing relative to minimum,and the HPWL has significantly worsened.

Each region held only about 65 cells, and the placer's density control in
such a small region did not settle. The pins alone already pull these units
to their edges, so the regions were removed and the step limit was set back
to the stock value.

======================================  ==============  ==============
Figure                                  Before          After
======================================  ==============  ==============
Regions                                 3               0
Global placement (development netlist)  GPL-0307        completed
======================================  ==============  ==============

Whether the ring node, the RX capture and the TX output land close enough to
their pins on the full design is still open, and the placement should be
checked again when the units land.
