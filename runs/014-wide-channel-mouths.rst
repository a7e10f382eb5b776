014 Channel mouths of 680 um
============================

Run 013's netlist (RTL 630f4a7, synthesis of run 011) was placed again with
the channel keep-outs cut back to the outer 105 um of each channel, so that
the placer could use almost all of the free area. It ran beside run 013 on
seven threads, from the floorplan to global route.

The corridor emptied further. In 50 um bins of the placed database, 30 stood
above 70% (110 in run 013, 443 in run 012), and the placer's target density
stayed at 0.55 instead of being raised to 0.59. Placed timing was worse,
because the logic that reads the banks spread along the channels::

    Timing: 3_place.odb at clk 8.680 ns, slow corner, WNS -1.058 ns, TNS -138.05 ns
    Timing: u_regs -> u_neighbor                         68 endpoints, worst -1.058 ns
    Timing: u_accum -> u_label                          178 endpoints, worst -0.938 ns

After the tree, repair left one setup miss of -0.069 ns (a clock gate enable in
the label queue) and met hold with 944 buffers.

Global route did not converge. The overflow lay on the vertical layers over
both macro columns, where the nets between neighbouring channels cross a
macro pair, and it rose again late in the extra passes:

==================  ==========================  ==========
Overflow after      Run 013 (500 um mouths)     Run 014
==================  ==========================  ==========
5 extra passes      1,255                       3,514
10                  63                          832
15                  8                           814
20                  1                           693
25                  none (converged at 22)      2,778
==================  ==========================  ==========

Run 012 (300 um mouths) converged after 12 extra passes.

The run was stopped at the 25th extra pass. Of the two widths tried beside
each other, only the 500 um mouth of run 013 routes globally with these layer
shares.
