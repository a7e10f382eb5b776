004 Clock tree hooks on the scratch design
==========================================

The clock tree step was tried on the scratch design of run 001, to prove the
hooks before the block needs them. The SRAM clock pins are held back from the
tree builder, the tree is built with clusters of eight, and the SRAMs are hung
on four buffers fed from the ungated tree of clk.

The first trial fed two groups from a gated branch (u_neighbor.gate_clk),
because the tap search took every tree buffer. Taps are now limited to the
ungated clk tree. The second trial met the advance only for some groups,
from 0.20 to 0.53 ns, because the branch delay depends on each group's
wiring. Each group's tap is now moved by its measured error, twice at most::

    Clock: mean register arrival 2.509 ns at the slow corner
    Clock: sram_clock_buffer_0 feeds 4 SRAMs, 0.487 ns ahead on average
    Clock: sram_clock_buffer_1 feeds 4 SRAMs, 0.462 ns ahead on average
    Clock: sram_clock_buffer_2 feeds 4 SRAMs, 0.460 ns ahead on average
    Clock: sram_clock_buffer_3 feeds 4 SRAMs, 0.547 ns ahead on average

Every SRAM now runs 0.448 to 0.561 ns ahead of the mean register arrival.
With the constraints read again after the tree, timing repair started from
-3.242 ns, almost all of it on scan_en into the SCE pins, and ended at
+0.008 ns with 50 resized cells and 50 buffers. Hold repair added 131 buffers
at a margin of 0.05 ns.

=============================  =============  =============
Figure (scratch design)        Placed         After tree
=============================  =============  =============
setup WNS at 8.68 ns           -0.447 ns      +0.008 ns
SRAM advance, slow corner                     0.448 to 0.561 ns
hold buffers                                  131
=============================  =============  =============

Not checked: the tree on the block itself, where the RTL paths of run 003
still dominate the slack.
