Symbols per cycle from the first synthesis
==========================================

The plan sets ``SYMBOLS_PER_CYCLE`` from the cell count of the first
synthesis, within 6 to 10, to come nearest 50,000 instances. The syndromes,
the Chien search and the encoder scale with it, and the solver and the root
count do not.

The first synthesis of the whole RTL (the flow's synthesis at the slow
corner, LVT first, SLVT kept out, flops mapped to SDFHx1) ran at eight
symbols a cycle while the syndromes, the codeword buffer and the encoder
were still being completed, and gave 92,210 cells. Once every unit had
landed, the same flow gave these counts::

   P = 8:  86674 1.45E+04 cells
   P = 6:  79817 1.34E+04 cells

=====================================  ==============  ==============
Figure                                 P = 8           P = 6
=====================================  ==============  ==============
Cells after synthesis                  86,674          79,817
Sequential cells, macros included      8,643           8,195
Standard-cell and macro area           14,457 um2      13,427 um2
Decoder cycles a codeword              68              91
Capacity (bench_codeword_cycles)       85              91
=====================================  ==============  ==============

Six symbols a cycle come nearest the planned size, so the package sets 6 and
the capacity goal of 91 cycles a codeword binds. The design stays about 60%
over the planned 50,000 cells because the solver (about 21,000 cells), the
root count (about 13,700) and the Chien search (about 10,700 at P = 6) are
each at or above the plan's estimates and do not shrink with P. Nothing was
padded or cut, and the planned size is corrected to about 80,000 cells,
which the locked ceiling of 100,000 allows.
