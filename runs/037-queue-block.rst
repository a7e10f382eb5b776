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
                    endpoints -5.1 ns), 225 hold buffers; 38 minutes from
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
