024 Room for the router: shared ties and a cap at the channel mouths
=====================================================================

Run 021's detailed router spent most of its four hours on violations in
squares that the global-route repair had filled to 80 to 92%, the fullest at
the corridor mouth of the west column's middle channel and opposite it in the
east. Global placement leaves those squares at 55 to 75%, and the cells added
after it (tie cells, the tree, hold and repair buffers) bring them up. This
run tries the two changes that record proposed for the placement: sharing tie
cells, and capping the placement density at the two middle channel mouths.
Both are judged against run 018, which has the same netlist and floorplan, at
placement, after the tree and at global route. Detailed routing was not
started.

Each trial ran in its own ORFS work folder from run 018's floorplan
(``2_floorplan.odb``) and its placement of the pins (``3_2_place_iop.odb``),
with copies of the hooks passed as make variables in place of the committed
ones. The committed scripts were not changed. Both trials ran side by side
on two threads each, while run 018 ran on four, so the tree and the repair
are not exactly the ones four threads would give.

Shared tie cells
----------------

Floorplanning puts one tie cell on every constant pin (10,941 high and 2,174
low), mostly on the ``RESET_B`` pins of flip-flops without a reset. After
global placement, the trial's hook groups the ties of one kind that lie in
the same 40 um square and drive standard cells only, and lets the first of
each group drive up to eight pins (the kit's fanout limit for a tie). The
other ties of the group and their nets are deleted, and the kept tie is moved
to the middle of its loads for the detailed placer to legalize. The 3,151
ties of SRAM pins are left alone, because ``ties.tcl`` puts each in front of
its own pin::

    Ties: 8048 of 9960 tie cells with standard-cell loads merged into neighbours (at most 8 pins, 40.0 um squares)

That removes 8,048 cells and 58,400 um2, 3.8% of the placed cell area. The
record of run 021 expected about 11,000, because it counted every tie as a
flip-flop's. The hook runs after global placement and only edits the
database, so trial A applied it to run 018's ``3_3_place_gp.odb`` directly
(``read_db``, the hook, ``write_db``) and ran the flow from the resizer on.
Its global placement is therefore exactly run 018's.

Density cap at the middle channel mouths
----------------------------------------

Before global placement, a second hook puts a partial placement blockage
(``dbBlockage`` with a maximum density of 70%) over the open 500 um mouth of
the channel nearest the parent table in each column, and 100 um of the
corridor in front of it. These are the two channels where run 021's router
ended. The global placer fills 30% of the sites under a partial blockage with
fixed dummies, and ``ties.tcl`` removes the blockages again after global
placement, so the detailed placer and the later stages see none::

    Mouth cap: west channel 292.16 869.53 892.16 1062.05 um at 70%
    Mouth cap: east channel 1804.96 884.23 2404.96 1105.73 um at 70%
    [INFO GPL-0009] Dummy instances:                 40702
    [INFO GPL-0017] Fixed instances area:       1976808.758 um^2
    [INFO GPL-0023] Placement target density:       0.6100

The dummies count as fixed area, so the placer raised its starting target
density from 0.59 (run 018) to 0.61 everywhere. Trial B carries the cap and
the shared ties, so the cap alone was not measured. Its global placement took
a different course from run 018's in the routability stage, which ended at a
target density of 0.68 with 5.8% of cell inflation, where run 018 ended at
0.74 with 18.9%::

    Run 018   [INFO GPL-0057] Target density at minimum routing congestion: 0.7414
              [INFO GPL-1012] Total routability artificial inflation: 286946.54 (+18.93%)
    Trial B   [INFO GPL-0057] Target density at minimum routing congestion: 0.6842
              [INFO GPL-1012] Total routability artificial inflation: 88573.65 (+5.84%)

As a result the whole corridor came out more even (no square above 66% after
placement, against 79% in run 018), not only the capped mouths. How much of
that comes from the cap and how much from the placer's different path was not
separated.

Results
-------

Densities are of cells over the area that macros and hard blockages leave
free, per 100 um square (the project's density map). A mouth figure is the
fullest of the six squares at y = 900 to 1000 um that run from x = 300 to 900
um in the west and from x = 1800 to 2400 um in the east, which take in the
capped areas and their surroundings.

=======================================  ==============  ==============  ==============
Measure                                  Run 018         Trial A (ties)  Trial B (both)
=======================================  ==============  ==============  ==============
Global placement                         own, 4 threads  run 018's       own, 2 threads
Tie cells                                13,111          5,063           5,075
Standard cells after placement           102,036         93,988          93,788
Cell area after placement (um2)          1,526,926       1,468,517       1,463,921
Placed WNS at 8.68 ns                    -0.556 ns       -0.617 ns       -0.250 ns
Placed TNS                               -1.52 ns        -1.98 ns        -2.05 ns
Fullest square after placement           79%             76%             66%
West mouth after placement               79%             76%             53%
East mouth after placement               72%             70%             50%
Setup, hold after the tree               +0.001, +0.050  +0.008, +0.050  -0.062, +0.050
Hold buffers after the tree              1,503           1,187           1,084
Standard cells after the tree            107,579         99,189          98,949
Squares at 80% or more after the tree    37              13              4
Fullest square after the tree            92%             89%             86%
West mouth after the tree                88%             85%             57%
East mouth after the tree                80%             80%             55%
Pin access CPU time                      1:06:40         0:57:51         0:57:21
Extra passes to no overflow              10              11              13
Overflow after 5 extra passes            682             658             915
Metal2, Metal3 usage                     51.79, 54.81%   51.94, 55.01%   51.51, 54.31%
Metal4, Metal5 usage                     26.45, 23.12%   26.41, 22.96%   26.31, 22.38%
Global-route wirelength (um)             10,244,340      10,254,679      10,155,009
Setup after the global-route repair      -0.004 ns       -0.116 ns       -0.002 ns
Hold after the global-route repair       +0.050 ns       +0.042 ns       +0.008 ns
Antenna violations at global route       619             648             697
Standard cells after global route        109,139         100,496         not written
Squares at 80% or more, global route     40              16              not written
Fullest square after global route        92%             89%             not written
West mouth after global route            90%             86%             not written
East mouth after global route            83%             81%             not written
=======================================  ==============  ==============  ==============

Trial B was stopped in the antenna repair at the end of the global-route
stage, so its ``5_1_grt.odb`` was not written and its figures after global
route stop at the repair's timing and the antenna count. Both trials met hold
after the global-route repair, but short of the 0.05 ns margin (trial A with
3 buffers, trial B with 5, where run 018 added 90).

Placed timing at 8.68 ns (``timing_report.tcl``, func, slow corner) is on the
label unit's table-enable path in run 018 and trial A, which share the global
placement, so the 61 ps between them come from the resizer and the detailed
placer. Trial B's worst path moved to the accumulator::

    Trial A   Timing: 3_place.odb at clk 8.680 ns, slow corner, WNS -0.617 ns, TNS -1.98 ns
              Timing: u_label -> u_label                            5 endpoints, worst -0.617 ns
    Trial B   Timing: 3_place.odb at clk 8.680 ns, slow corner, WNS -0.250 ns, TNS -2.05 ns
              Timing: u_accum -> u_accum                           10 endpoints, worst -0.250 ns
              Timing: u_label -> u_label                            2 endpoints, worst -0.192 ns

Global route ends with no overflow in all three, and the layer usage moves
by less than a percent. Shared ties leave the wiring as it was (their nets
add 10 mm, 0.1%). In every run the overflow that the global router has to
work off lies mostly over the track memories at the east edge (x = 2200 to
2700 um, y = 300 to 400 um), not at the mouths. Trial B needed three more
extra passes than run 018 and had a third more overflow after five, although
its wire is 0.9% shorter. Its placer inflated cells less in the routability
stage, and its last overflow sat north of the parent table (x = 1200 to 1300 um, y = 900 to 1000 um)::

    Trial B   [INFO GRT-0101] Running extra iterations to remove overflow.
              [INFO GRT-0102] Start extra iteration 13/30
              [INFO GRT-0096] Final congestion report:
              Metal2          419645        216179           51.51%             0 /  0 /  0
              Metal3          906151        492122           54.31%             0 /  0 /  0
              Metal4          794118        208944           26.31%             0 /  0 /  0
              Metal5          937602        209842           22.38%             0 /  0 /  0
              Total          3057516       1127087           36.86%             0 /  0 /  0

The 8,048 cells fewer cut the router's pin-access step by 13% of CPU time in
both trials (the same step in run 018 ran on four threads, so only the CPU
times compare). Before its repair, trial B's global route timed at -1.630 ns
against run 018's -1.428 ns, and the repair brought it to -0.002 ns on one
endpoint::

    final |       5 |     238 |       82 |      0 |    72 |    +0.1% |   -0.002 |      -92.1 |       -0.0 |      1 | u_regs.done_held$_DFF_PN0_/D

Shared ties take 2 to 4 points off the fullest squares and leave the wiring
and the timing as they were (the 0.06 ns at placement and the 0.11 ns after
the global-route repair are on paths that ties do not touch, and come from
the resizer and the detailed placer). After global route, 16 squares are at
80% or more against run 018's 40. The cap does what run 021 asked for at the
mouths, which stay near 55% after the tree where run 018's reached 88% and
80%, and it cost no setup. It also changed the course of the global placer,
which left a more even corridor but more work for the global router.

Both changes go into the next full run as ``024-room-for-the-router.patch``
(not applied): the cap in a new ``mouth_density.tcl`` on
``PRE_GLOBAL_PLACE_TCL``, and the cap's removal and the tie sharing in
``ties.tcl``. Whether they shorten the detailed router, which is what they are
for, is only known once it has run on them. Its first pass (76,895
violations and 27 minutes on twelve threads in run 021) is the figure to
compare.

What was not run
----------------

Detailed routing was not started, so the router's time and violations on
these placements are not known. The cap was not tried without shared ties,
and the share of trial B's gains that comes from the placer's different
course (and from two threads instead of four) was not separated. In trial A
the tie sharing was applied to run 018's database outside the flow, and only
trial B ran it as a flow hook. The 3,151 ties of SRAM pins were not shared.
Timing at 8.333 ns, the clock report at the typical corner, the floorplan
check, the scan flush and the static drop were not run on either trial, and
neither trial went to sign-off.
