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

Timing at 120 MHz
-----------------

The 120 MHz revision may touch at most 5% of the base's standard-cell
instances, so run 018's database after the global-route repair was timed in
``func`` at 8.333 ns before the base was taken further. The report used
global-route parasitics at the slow corner, with propagated clocks and the
same 3% setup uncertainty and 5% derates (``timing_report.tcl`` with
global-route parasitics, ``CLK_PERIOD_NS=8.333``)::

    Timing: 5_1_grt.odb at clk 8.333 ns, slow corner, WNS -0.722 ns, TNS -55.63 ns
    Timing: u_accum -> u_accum                           59 endpoints, worst -0.722 ns
    Timing: u_ingest -> u_accum                          10 endpoints, worst -0.560 ns
    Timing: u_label -> u_accum                            8 endpoints, worst -0.475 ns
    Timing: u_ingest -> u_ingest                          6 endpoints, worst -0.459 ns
    Timing: u_label -> u_label                           15 endpoints, worst -0.436 ns
    Timing: u_neighbor -> u_tracker                       1 endpoints, worst -0.424 ns
    Timing: u_tracker -> u_tracker                       28 endpoints, worst -0.416 ns
    Timing: u_accum -> u_label                           59 endpoints, worst -0.387 ns
    Timing: u_neighbor -> u_neighbor                     20 endpoints, worst -0.327 ns
    Timing: u_neighbor -> u_label                        41 endpoints, worst -0.326 ns
    Timing: u_ingest -> u_neighbor                       35 endpoints, worst -0.319 ns
    Timing: u_regs -> u_accum                            10 endpoints, worst -0.318 ns
    Timing: u_regs -> u_neighbor                         24 endpoints, worst -0.293 ns
    Timing: u_regs -> u_ingest                            4 endpoints, worst -0.290 ns
    Timing: u_neighbor -> u_regs                          2 endpoints, worst -0.126 ns
    Timing: u_regs -> u_tracker                           2 endpoints, worst -0.049 ns

That is 324 failing endpoints in 16 unit pairs. The worst are the
accumulator reciprocal's remainder stages (``u_accum.u_reciprocal.remainder``,
-0.72 to -0.42 ns), then the accumulator's sums, the ingest unit's
query-only flags, and the parent table's enable and address (-0.44 and -0.38
ns). The label unit's table-enable path and the tracker divider, which led
the placed reports of runs 011, 017 and 018, are no longer the worst after
the repair at global route. Every failing path is a logic path of a few
tenths of a nanosecond, none is a wire across the die, and no group
dominates.

The database has 109,139 standard-cell instances (16 SRAMs aside): 55,745
logic gates, 11,488 flip-flops, 8,775 inverters, 13,111 tie cells, 3,114
clock buffers (the SRAM branch and the register-port tap included), 206
clock loads, 121 delay buffers of the tree, 15,816 other buffers (2,092 of
them for hold) and 763 antenna diodes. There are no fill cells at
this stage. 5% of it is 5,457 instances, about 17 for each failing
endpoint, which sizing and buffering can plausibly close without an RTL
change. The RTL therefore stays frozen at 630f4a7, and the base is taken on
from this database with no extra setup margin at its repair: the margin
would be spent on the base's own cells, and the measurement shows the ECO
budget is enough for the 0.35 ns that the period loses.
