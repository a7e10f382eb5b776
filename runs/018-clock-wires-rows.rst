018 Long clock wires buffered, rows 2.5 um from macros
=======================================================

The flow at the head of main after run 017 was started: run 017's changes,
and in addition rows cut 2.5 um above and below each macro (the NW.b1 of run
013) and clock wires over 300 um buffered after the tree (run 013's clock
slew of 440 ps at the typical corner). It took run 016's synthesized netlist
from the floorplan to global route, on four threads beside run 017's
detailed route, so its placement is not the one eight threads would give.

Placed timing at 8.68 ns comes within 8 ps of the best so far (run 011,
-0.548 ns), again on the label unit's table-enable path::

    Timing: 3_place.odb at clk 8.680 ns, slow corner, WNS -0.556 ns, TNS -1.52 ns
    Timing: u_label -> u_label                            3 endpoints, worst -0.556 ns
    Timing: u_regs -> u_neighbor                          2 endpoints, worst -0.141 ns
    Timing: u_neighbor -> u_ingest                        5 endpoints, worst -0.140 ns
    Timing: u_accum -> u_label                            1 endpoints, worst -0.056 ns

After the tree, 84 buffers went on 59 clock wires over 300 um. The SRAM
groups came 0.418 to 0.526 ns ahead on average, and the register port's tap
moved the mux input from 6.293 to 2.806 ns (0.057 ns from the wanted 2.749
ns), removing 29 delay buffers. Repair met setup (+0.001 ns) and hold
(+0.050 ns), the latter with 1,503 buffers against run 017's 680: the
buffered leaves arrive later, and the project's clock report (slow corner,
placement estimates) shows the cost:

==================================  ===============  ===============
After the tree, slow corner         Run 017          Run 018
==================================  ===============  ===============
clk register arrival, mean          3.028 ns         3.331 ns
clk register arrival, 99%           3.258 ns         4.148 ns
spread                              0.928 ns         1.236 ns
SRAMs ahead of the mean             0.395-0.585 ns   0.353-0.546 ns
hold buffers                        680              1,503
==================================  ===============  ===============

The 300 um bound is thus dearer than it needs to be; buffers at the far
sink groups rather than along the wire, or a longer bound, are the next
step, judged against the clock slew at the typical corner, which the flow
does not time. Global route converged with no overflow after 10 extra
passes; its repair met setup to -0.004 ns on one endpoint and hold at +0.050
ns, and the antenna repair cleared 619 violations. Detailed routing was not
started.
