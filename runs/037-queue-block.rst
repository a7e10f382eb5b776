037 The label queue as a block: the frozen RTL placed and routed
================================================================

Run 035 left the frozen RTL (3fb3511) at -2.134 ns after global route,
because its placer spread the label unit's result queue along the north edge
while the union-find engine sat by the parent table. Run 037 first read why,
then tried five placements from run 035's stamped floorplan to the tree, each
in a scratch work folder on four threads, and built the base again with the
one kept (58c0da6).

The path
--------

Timed after run 035's tree with the fitted wire RC, the worst path starts at
a copy register of the accumulator (``u_accum.cl_rd_extents``, by its east
memories at x 2,261 um, y 605 um), runs through the engine's parity check
and decision, which read the queue's head, to the queue's pop and the
clock-gate enable of a queue entry at (1,367, 1,452) um. Its cells zig-zag
between x 1,700 and 2,300 um in the south, climb to the queue's head logic
at y 1,650 um, and come back to y 1,228 um, where a ``nor4_2`` drives 500 um
of wire to the gate unbuffered (1.243 ns, 1.496 ns of slew). On top of the
wire, the gate's clock pin is 1.07 ns earlier than the 224 registers of its
entry (the subtree it drives), and the launching register's clock came
0.67 ns after the registers' mean: the gate's clock pin saw the edge 1.95 ns
before the launching register did.

Outside themselves the queue's registers are fed mostly by the neighbour
search (210 source registers at a mean y of 1,337 um), the accumulator (128,
598 um) and the label unit (137, 1,105 um), and feed mostly the engine (332
registers, 985 um) and the neighbour search (112, 1,459 um), yet they sat at
a mean y of 1,570 um: the die had
room there, and the placer's timing view could not see the gates' early
clock, since it times with ideal clocks (the enable path read -0.54 ns at
placement with the gates set early by hand, -0.32 ns without).

Trials
------

All from run 035's floorplan, each through placement and the tree's repair
(``cts_post.tcl``); figures are the tree stage's repair, start and end, at
the fitted RC:

=======================================  ===========  ========================
Placement                                after tree   after repair
=======================================  ===========  ========================
run 035 as built                         -4.592 ns    -1.190 ns, 48 endpoints
run 035, rebuffer chains removed after   -4.592 ns    -1.141 ns (removed:
repair and repair run again                           -1.500 ns; 36 rebuffer
                                                      cells came back)
clock gates early in the placer's view   -3.585 ns    -0.782 ns, 20 endpoints
the same, timing-driven net weight up    -4.885 ns    -1.167 ns, 92 endpoints
to 4 (default 1.9)
queue registers as a block               -3.339 ns    -0.207 ns, 1 endpoint
block and gates early (kept)             -1.871 ns    -0.011 ns, 1 endpoint
                                                      (an ingest register)
=======================================  ===========  ========================

The early view sets each gate's clock pin early in the global placer's
session by 0.45 + 0.12 log2(sinks / 8) ns: a least-squares fit to the 105
gates of run 035's tree gave 0.46 + 0.116 log2(sinks / 8) ns, within 0.22 ns
of every gate (``flow/scripts/gating_view.tcl``). The block sets the queue's
807 registers and clock gates, one bit of the four entries side by side, in
rows at half density in 1,180 to 1,820 by 1,120 to 1,280 um, 258 um north of
the parent table, before the first global placement, and releases them after
global placement (``flow/scripts/queue_block.tcl``). With both, the queue
sits at a mean of (1,494, 1,198) um and the engine at (1,617, 993) um; the
tracker's assign unit moved from (1,547, 1,131) to (1,217, 786) um to make
room.

During global placement the timing-driven step reported a worst slack of
-9 ns in every trial. Stopped at an overflow of 0.76, that was a neighbour
bank's forward path through cells not yet sized (after placement it reads
-2.04 ns); it sets the scale of the placer's net weights, so raising their
ceiling pulled the wrong nets (the fourth trial).

Build
-----

The base was built again from synthesis with the kept placement (the flow
settings changed), on four threads to global route:

==================  ==========================================================
Stage               Result
==================  ==========================================================
synthesis           2 min 32 s; 76,112 logic cells, as run 035
floorplan           as run 035 (the fixed outline)
placement           7 min 58 s (global placement 6 min 8 s)
clock tree          4 min 38 s; default rules on 283 nets; mean register
                    arrival 3.231 ns at the slow corner; repair from -1.871
                    to -0.011 ns (1 endpoint), the same as the trial to the
                    picosecond
global route        18 min; no overflow, 9,997 mm of wire; repair from
                    -1.792 to -0.732 ns on 20 endpoints (TNS at the
                    endpoints -5.1 ns), 225 hold buffers; 34 minutes from
                    the start of synthesis
==================  ==========================================================

The misses at global route, timed again on a fresh global route of the same
database with the fitted RC (a probe, so its guides differ: -0.990 ns, 197
endpoints), are of two kinds: the accumulator's copy register
``cl_rd_sums[52]`` through the engine into its item registers, table
write registers and the queue's gates (up to -0.990 ns; the engine's
registers spread towards the block's east corner, and two drivers on
long wires, 1.53 and 1.17 ns), and the ingest unit's query-only flags from
its bank register (up to -0.726 ns; -1.78 ns at placement in run 035 too).

Router
------

The router (twelve threads, pin access first) went from 71,129 violations
after its first pass to 36,021, 33,623, 4,411, 1,681, 885, 532, 403, 286,
133, 39, 38, 38, then 3 for three passes, and 0 after pass 17: 4,670 s (1 h
18 min) for the whole call, against 1 h 58 min on ten threads for run 033.
Its database before the antenna diodes (``5_2_route_drt.odb``) was written
at 1 h 18 min into the stage. The antenna check then found 222 nets (243
pins) over the ratio, and the loop's first round put in 352 diodes and
routed again: 13,970 violations after its first pass, 37 after its twelfth,
then one short between a signal net and a VDD strap on Metal4 and Metal2 at
(1,896, 1,357) um, 10 um west of the east column, held from its
twenty-second pass to its thirtieth, and 0 after the thirty-first, about 1 h
43 min for the round. The check then found 13 nets (16 pins) still over the
ratio; the second round put in 22 diodes (1 net left), the third 1 diode,
and the check then found none. The antenna loop took 7,381 s (2 h 3 min)
and the route stage 12,071 s (3 h 21 min) on twelve threads.

Timing with sign-off's parasitics
---------------------------------

``signoff run --only parasitics -D final=5_2_route_drt`` on the router's
checkpoint, then ``eco/report.tcl`` in each mode at the slow and fast
corners::

    func setup, slow corner: WNS -0.499 ns, TNS -4.200 ns, 21 endpoints missed
      u_accum -> u_label        3 endpoints, worst -0.499 ns
      u_neighbor -> u_tracker  15 endpoints, worst -0.425 ns
      u_neighbor -> u_neighbor  1 endpoints, worst -0.260 ns
      u_ingest -> u_ingest      2 endpoints, worst -0.167 ns
    func hold, slow corner:  WNS -0.100 ns, 1 endpoint (u_tracker -> u_tracker)
    func setup, fast corner: WNS 2.645 ns
    func hold, fast corner:  WNS -0.149 ns, TNS -1.567 ns, 39 endpoints missed
      u_tracker -> u_tracker   33 endpoints, worst -0.149 ns
      u_accum -> u_accum        5 endpoints, worst -0.042 ns
      u_neighbor -> u_neighbor  1 endpoints, worst -0.003 ns
    shift setup: WNS 15.023 ns slow, 16.352 ns fast
    shift hold: the same misses as func

OpenSTA's checks on the same parasitics (both corners loaded) count 21 pins
over the slew limit (worst 2.884 ns against 2.507 ns, a neighbour-unit net
with four antenna diodes on it; SRAM inputs up to 0.108 ns over 0.595 ns)
and 34 over capacitance (worst 380 fF against 300 fF).

=========================  ==================  ===================
                           run 033 (first      run 037 (frozen
                           freeze)             RTL, queue block)
=========================  ==================  ===================
global route, by estimate  -0.352 ns, 14 ep.   -0.732 ns, 20 ep.
routed, sign-off's RC      -0.351 ns, 8 ep.    -0.499 ns, 21 ep.
hold, fast corner          -0.016 ns, 4 ep.    -0.149 ns, 39 ep.
slew / capacitance pins    19 / 31             21 / 34
router to no violation     1 h 58 min (10      1 h 18 min (12
                           threads)            threads)
=========================  ==================  ===================

The setup misses are few and spread over four unit pairs, the work of the
base closure's ECO rounds; the hold misses at the fast corner sit between
tracker registers. The base closure's first round was written for run 025's
database (it splits one clock leaf net of that tree by name) and has to be
written again for this one.

Sign-off on the router's database
---------------------------------

``signoff run --only`` every check that needs no GDS, on the router's
database before the antenna diodes (``-D final=5_2_route_drt``, three
threads)::

    PASS  placement, size, structure, crossings, grid, parasitics, corners,
          routing, macros, power, constrained, exceptions, sdc, ir
    FAIL  clocks       13 of 14 items passed: every clock item passes
                       (clock-pin slew 82.9 ps at the typical corner; port
                       skew 0.190 ns against 0.5 ns), and the pending row
                       pianette:clocks has nothing left under it
    open  slack        setup -0.499 ns slow (21 of 24,469 endpoints);
                       hold -0.100 ns slow, -0.127 ns typical (7), -0.149 ns
                       fast (39), both modes
    open  electrical   slew 21 / 1 / 1 pins, capacitance 34 / 7 / 1 pins at
                       the slow, typical and fast corners

The pending row for the clocks is removed. Equivalence, the RTL check and
the gate-level bench ran on the globally routed netlist (``-D
final=5_1_grt``): 6 of 6, 7 of 7 (364 of 39,524 compare points on random
simulation, not a proof) and 24 of 24.

The project's clock report (``scripts/clock_report.tcl``, slow corner, on
the same parasitics) gives a register insertion delay of 3.032 to 3.815 ns
(mean 3.393 ns, spread 0.783 ns) and the SRAMs 0.064 to 0.418 ns ahead of
the mean (mean 0.311 ns), 11 of 16 below the 0.4 ns that the clock plan
asks; the tree's step had set them 0.403 to 0.493 ns ahead by placement
estimates, so the routed branch wires cost up to 0.43 ns of advance. The
clock paths show why: the group buffer ``sram_clock_buffer_3`` (buf_8)
drives 0.495 pF to the leaf buffers of its four macros, and the leaf of the
accumulator's sums memory switches 0.537 ns after it against 0.222 ns for
the leaf of grid bank 7 in the same group; the branch runs round the macros'
column, which blocks the vertical layers, while the estimate at the tree had
the group within 0.014 ns. The same loss shows in hold: the five worst
hold misses at the fast corner are data inputs of track memories 1 and 2,
which are clocked 0.127 ns ahead of the registers instead of about 0.45 ns.

The fill stage took 6 min (397,354 fillers) and the GDS 17 s on eight
threads: 4 h 19 min from the start of synthesis (01:01) to the GDS (05:21),
with 6 and 12 minutes between stages. Not run at this record: DRC, LVS, the
antenna check on the GDS and the rest of the full sign-off (started at the
landing), the views and the base closure.

Full sign-off run on the final database (started at the landing)
------------------------------------------------------------------

``signoff run signoff/pianette.toml`` on ``6_final`` (eight threads); at the
landing, 25 minutes in, these had ended::

    PASS  lock, design, bench, size, structure, antenna, crossings, coverage,
          placement, equiv, grid, parasitics, corners, constrained, clocks
          (13 of 13), exceptions, sdc, macros, gatesim (24 of 24), power,
          mutants, routing, ir, rtl (364 of 39,524 compare points on random
          simulation), lvs (the kit's SRAMs as black boxes)
    OPEN  slack        setup -0.469 ns slow on 24 of 24,469 endpoints (TNS
                       -4.668 ns); hold -0.102 ns slow (1), -0.128 ns typical
                       (7), and at the fast corner
    OPEN  electrical   28 slew and 38 capacitance pins at the slow corner,
                       2 slew pins at typical

DRC and the remaining checks were still running; their verdict is not
known here.
