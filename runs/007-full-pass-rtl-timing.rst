007 Full pass on the RTL timing fixes
=====================================

The whole flow was run from synthesis in build/flow on the commit "RTL
timing: registered grid ports, injection pulses and parent-table writes",
with the flow of run 006, and stopped during global routing because global
route did not converge.

Synthesis and floorplan
-----------------------

Synthesis took 3 minutes and the floorplan under a minute::

    Outline: logic cells 74608, cell area 1133501 um2, macro area 1371865 um2
    Outline: core 2675.52 x 1674.54 um, 4480265 um2, utilization 0.559
    Outline: smallest column heights west 1449.4, east 1292.4 um
    Macros: west column, 7 macros, channels of 191.28 um
    Macros: east column, 8 macros, channels of 220.54 um

pdngen built the grid with no channel, with 30 VDD and 31 VSS straps on
Metal5 outside the SRAMs, and check_power_grid found both nets in one piece.

Placement
---------

Placement took 16 minutes. The 11,396 scan flip-flops went into six chains
of 1,899 or 1,900, with 75 behind the test clock mux and two lockup latches.
The detection pins went to the detection list's channel and the object and
safety pins to the two track-memory channels. Placed timing in func mode at
the slow corner::

    Timing: 3_place.odb at clk 8.680 ns, slow corner, WNS -0.546 ns, TNS -7.29 ns
    Timing: u_frame -> u_regs                             2 endpoints, worst -0.546 ns
    Timing: u_frame -> u_neighbor                        62 endpoints, worst -0.429 ns
    Timing: 3_place.odb at clk 8.333 ns, slow corner, WNS -0.883 ns, TNS -81.49 ns

The placed check passed on 3_3_place_gp.odb in both modes (no check_setup
line, 16 macros, no open supply pin), and so did the floorplan check. The
static drop on the placed database is 0.87% on VDD and 0.62% on VSS at
246 mW, slow corner.

Clock tree
----------

The tree took 6 minutes. It has 3,116 buffers in 107 trees, with leaves of
eight at most, and 125 of them are delay buffers that balance the gated
branches. The SRAM branches::

    Clock: mean register arrival 3.287 ns at the slow corner
    Clock: sram_clock_buffer_0 feeds 4 SRAMs, 0.529 ns ahead on average
    Clock: sram_clock_buffer_1 feeds 4 SRAMs, 0.400 ns ahead on average
    Clock: sram_clock_buffer_2 feeds 4 SRAMs, 0.505 ns ahead on average
    Clock: sram_clock_buffer_3 feeds 4 SRAMs, 0.523 ns ahead on average

Every SRAM is 0.382 to 0.556 ns ahead. Grid banks 1 and 2 are 0.011 and
0.018 ns short of 0.4 ns, since their group's average (0.400 ns) is inside
the 0.05 ns tolerance. After the constraints were read again, timing repair
took setup from -1.017 ns to +0.008 ns (79 resized cells, 47 buffers) and
added 734 hold buffers at a 0.05 ns margin over both corners.

The hold buffers cost setup on one path. Timed in func mode after the tree,
a chain of 30 buffers on u_label.u_union.defer[13] leaves it 0.349 ns short
at the slow corner.

=====================================  ==================  ==================
Figure after the tree (func)           slow corner         fast corner
=====================================  ==================  ==================
setup WNS / TNS                        -0.349 / -0.36 ns   +2.560 / 0 ns
hold WNS                               +0.107 ns           +0.049 ns
clock-pin latency, mean                3.299 ns            1.587 ns
clock-pin latency, 1% to 99%           3.049 to 3.636 ns   1.486 to 1.861 ns
clock-pin latency, largest             3.664 ns            1.884 ns
SRAM advance on the mean               0.393 to 0.568 ns
=====================================  ==================  ==================

Global route
------------

Global route ran with the flow's layer adjustments and its 30 congestion
iterations, and did not converge. After 30 iterations FastRoute dropped the
clock nets' non-default rule and started again, twice::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_3_2_2_clk_regs
    [INFO GRT-0102] Start extra iteration 25/30

The congestion report, written every fifth iteration, held about 20,000
tracks of overflow from the first round to the third (20,402 at iteration
10 and 20,245 at 15 of the second round, 20,359 at iteration 20 of the
third). The run was stopped at iteration 22 of the third round, after two
hours, so no 5_1_grt.odb was written. At iteration 15
of the second round, 15,065 of the 20,245 lie over the macro columns and are
vertical, where global route has no vertical capacity. The west column's
edge in the corridor holds 908, the parent table 861 and the rest of the
corridor and channels 1,650.

The cause is the one found in run 006. The logic of the grid banks sits in
every channel, next to each bank's capture registers, and about 490 nets in
each column join cells in two or more channels of that column. Up to 284 of
them cross one height of the west column and 263 of the east. Over a macro
pair no vertical layer is free, so each such net has to leave one channel by
its mouth and enter the next, and the router keeps many of them on the
straight path across the pair instead.

A trial kept the far half of each channel, away from the corridor and clear
of the pin rows, at 20% placement density during global placement, with the
density at 0.62. The placer honoured the partial blockages, but detailed
placement failed with them in place (DPL-0036 on 568 cells) and passed once
they were dropped after resizing. Two congestion passes then gave 23,172
against 31,391 for the flow as run. The overflow over the macros fell by a
third, but the corridor around the parent table took more, so the trial was
not adopted.

Detailed routing was not started, since global route did not converge.

==========================================  ==================  ==================
Figure                                      Run 003             Run 007
==========================================  ==================  ==================
logic cells                                 74,429              74,608
placed WNS / TNS at 8.68 ns                 -3.453 / -918.1 ns  -0.546 / -7.29 ns
placed WNS / TNS at 8.333 ns                -3.790 / -1,365 ns  -0.883 / -81.49 ns
setup WNS after the tree, func, slow                            -0.349 ns
hold WNS after the tree, slow / fast                            +0.107 / +0.049 ns
static drop VDD / VSS, placed               1.01% / 0.83%       0.87% / 0.62%
global-route overflow, two passes           33,631              31,391
global-route overflow, full iterations                          about 20,000
==========================================  ==================  ==================

Not reached: detailed routing, since global route did not converge. Not
checked: the timing after global route and the ECO period after the tree.
The later RTL commit that gives each grid bank its own copy of the grid
hand-over is not in this run.
