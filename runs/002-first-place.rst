002 First placement of the whole RTL
====================================

The whole RTL was synthesized and placed for the first time, with the file
list of every module under rtl/ (design.json then named only the top). The
floorplan scripts took the netlist unchanged::

    Outline: logic cells 74921, cell area 1130738 um2, macro area 1371865 um2
    Outline: core 2674.08 x 1674.54 um, 4477854 um2, utilization 0.559
    Macros: west column, 7 macros, channels of 191.28 um
    Macros: east column, 8 macros, channels of 220.54 um
    Scan: 11075 flip-flops in 6 chains, 75 behind the test clock mux, 2 lockup latches

Synthesis left 81,857 buffers beside the 74,921 logic cells, which the
floorplan removed. The logic is 2.3 times the planned 33,000 cells, so the
corridor came out 1,105 um wide. Placement took 32 minutes and passed the
floorplan check.

Placed timing in func mode at the slow corner is far from the 5% bound, and
the violations come from the RTL, not from the placement::

    Timing: u_tracker -> u_neighbor   1104 endpoints, worst -7.125 ns
    Timing: u_accum -> u_regs            5 endpoints, worst -6.820 ns
    Timing: u_accum -> u_accum         171 endpoints, worst -6.720 ns
    Timing: u_accum -> u_label         204 endpoints, worst -5.932 ns
    Timing: u_tracker -> u_tracker     127 endpoints, worst -2.542 ns

The worst path starts at u_tracker.u_assign.pending[63], ripples through
about 30 alternating a21oi and o21ai stages (a priority search over the 64
pending bits) and then through the pair-cost arithmetic into the grid bank
write data, 15.2 ns in all. The accumulator paths start at the
cl_rd_sums capture register and run through the parity check and the error
injection into the write data of the extents memory, the parent table and
u_regs. Both need pipeline stages in the RTL.

Reading the constraints outside the flow showed that case analysis on
test_mode does not steer the test clock mux in the timer: the 75 front-end
flip-flops saw both clocks. The deselected mux input is now disabled by mode
in the constraints, which the next run picks up.

==========================  ================  ================
Figure                      8.68 ns           8.333 ns
==========================  ================  ================
WNS, slow corner            -7.125 ns         -7.461 ns
TNS, slow corner            -7,538.5 ns       -8,164.2 ns
==========================  ================  ================
