First global route
==================

This run took the six-symbol clock tree database through global routing with
signals on M2 to M7 and the clock nets on M5 to M7. The capacity set aside
was 50% on M2, 40% on M3, 30% on M4 and 25% on M5 to M7, more at the bottom
because M2 and M3 carry the pin access of the dense XOR networks. The router
finished without overflow::

   [INFO GRT-0019] Found 499 clock nets.
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              457268        227914           49.84%             0 /  0 /  0
   M3              708573        332656           46.95%             0 /  0 /  0
   M4              638005        170984           26.80%             0 /  0 /  0
   M5              705067        128619           18.24%             0 /  0 /  0
   M6              467324         59655           12.77%             0 /  0 /  0
   M7              472239         20068            4.25%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 685793 um

With global-route parasitics, setup at SS read 58 ps worse than on the
clock tree database, almost all of it on the root count's result flags
(``u_decoder.u_root_count.root_flags``). Repair at global route closed it,
mostly by Vt swaps::

   0* |   0 |   0 |   0 |   0 |   0 |    +0.0% |  -58.427 |    -1810.7 |     -976.1 |     70 | u_decoder.u_root_count.root_flags\[14\]$_DFF_P_/D
   [INFO RSZ-0051] Resized 238 instances: 4 up, 0 up match, 0 down, 234 VT
   [INFO RSZ-0032] Inserted 167 hold buffers.
   [INFO ANT-0002] Found 0 net violations.

Every layer stayed under half its capacity and M5 to M7 kept most of theirs,
so the adjustments were left as they are and detailed routing was started on
this database.

=====================================  ==============  ==============
Figure                                 Clock tree      Global route
=====================================  ==============  ==============
Setup WNS at SS before repair          -84.7 ps        -58.4 ps
Setup WNS after repair                 +2.3 ps         +0.1 ps
Hold WNS after repair (margin 10 ps)   +7.8 ps         +10.0 ps
Overflow                               not routed      0
Standard cells                         82,118          82,290
Standard cell area                     11,906 um2      11,919 um2
Hold buffer share of cell area         1.5%            1.6%
SLVT share of cells                    0.1%            0.4%
Run time at four threads               735 s           1,835 s
=====================================  ==============  ==============

Pin access took 1,081 s of the global route stage. The slack figures are the
repair's own, which take the worse of the two corners. Insertion delay and
skew were not measured on global-route parasitics, and the routed offsets of
the skew schedule wait for detailed routing.
