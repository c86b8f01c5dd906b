Clock attempt 3: buffers along the long clock legs
==================================================

Attempts 1 and 2 left two long legs on the latest path: the clock-gate
tree's level-1 net (140 um of spread) and the gate's own level-1 net (120
um). This attempt adds ``-distance_between_buffers 60`` to attempt 2's
tree-builder arguments, so that the builder places a buffer at least every
60 um along its branches. Everything else is attempt 2, from the same
placement, in a work folder of its own at eight threads (tree stage 1,870 s),
read at global route the same way.

==========================  ==============  ==============
Item at global route        Attempt 2       Attempt 3
==========================  ==============  ==============
core_clk insertion          326.8 ps        341.3 ps
Unscheduled skew            58.1 ps         80.2 ps
codeword_buffer (-50)       -32.4 ps        -23.2 ps
elastic_buffer (-50)        -45.0 ps        -49.5 ps
fifo_core_side (0)          +27.3 ps        +18.2 ps
Hold buffers                1.02%           1.05%
Wire                        704,539 um      707,391 um
==========================  ==============  ==============

The latest sink moved to ``u_decoder.u_key_equation.evaluator_held[98]``
and the skew rose to 80.2 ps, over the limit. The added buffers lengthened
more branches than they shortened, so the change is not kept. The flow on
main builds attempt 2's tree.
