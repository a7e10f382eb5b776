029 The base closure's first round, routed in a session of its own
====================================================================

Run 028 added the base closure: ECO rounds on the routed base at 8.68 ns
(``eco/``). Its first round repaired to setup +0.001 ns and hold +0.142 /
+0.051 ns by its own estimate, and then had to route the 1,411 nets it had
touched. That reroute was stopped by the end of the session after seven
router passes (431 markers, about ten minutes a pass on eight threads), and a
trial of the same round on the router's checkpoint had kept 13 markers from
its 35th pass to its 60th. The detailed router has no resume, so a round
that is stopped in its route starts again from its edits. This run makes
the route a stage of its own that can be restarted and bounded, adds the
clock-slew fix to the round, and routes round 1 again.

What changed
------------

``eco/close_round.tcl`` now ends the edit session after the incremental
global route and writes ``round_N.grt.odb`` (with the edited nets' guides)
and the round's SDC. ``eco/route_round.tcl`` reads that database in a second
session, on twelve threads (the session runs alone):

- ``detailed_route`` for 12 passes (``ECO_ROUTE_END_ITERATION``), with a
  marker report after every pass, so that the tail can be located while the
  router runs; then ``round_N.route.odb``;
- one leg (``ECO_ROUTE_LEGS``): the nets named by the remaining markers lose
  their wires, get new global routes and are routed again for 8 passes
  (``ECO_LEG_END_ITERATION``). In run 028's trial the router's later passes
  only searched again inside the guides it had;
- the antenna loop (8 passes a call), fill, ``global_connect``, the round's
  database and ``round_N.route.txt`` with the markers and antenna nets left.

``eco/eco.mk`` runs the two sessions as two targets (``round_N.grt.done``,
``round_N.done``), so that a changed or stopped route session starts again
from the saved database. A round whose router leaves markers still gets its
figures and its row in the log, but is not done, and make stops there. The
marker reader (``eco/markers.tcl``) stops on a missing report or on a line
it does not understand; ``make check-markers-fault`` (in ``make test``) sees
it refuse both (``tests/cases/markers_bad``).

Round 1 first splits the clock leaf net at ``u_tracker.u_filter.front_gate[43]``
(159.9 ps at the typical corner in run 028, limit 150 ps). Its buf_16 at
(2007, 250) um drives six sinks to the south (y 110 to 180 um), a balancing
load beside it, and one leaf buffer 210 um to the north, across the track
memories. A buf_16 placed beside the driver now takes the northern sink. On
run 025's routed database with the other nets' extracted parasitics, the
clock pins left on the driver's net went from 0.137 to 0.244 ns of slew at
the slow corner to 0.087 to 0.147 ns (edited nets estimated).

The round log gains the hold slack at the typical corner in both modes
(``round_N.typ.done``: ``eco/report.tcl`` in a session with only the
typical corner, from sign-off's typical parasitics). Round 0 (run 025's
routed base) gives -0.064 ns in both modes, as sign-off did in run 028.

The first reroute's markers
---------------------------

The first attempt of this run, before the route was capped, wrote a marker
report after each pass. After pass 1 (3,802 markers) they lay across the
core between x 700 and 1,900 um and y 400 and 1,300 um, with no single hot
spot: Metal2 shorts 1,147 and spacing 598, Metal3 shorts 589, Metal4 shorts
532, Metal5 shorts 484, and 202 Metal1 spacing markers between clock nets
with non-default rules and the Metal1 rails (cleared by pass 3). 707
markers named a supply net, mostly Metal4 shorts with the via stacks of the
Metal1 to TopMetal1 connection. Of the second attempt's 630 markers after
pass 3, 137 lay in one 100 um square at the west edge of the accumulator's
sums memory (x 1,900 to 2,000 um, y 800 to 900 um), 67 of them Metal4
shorts, 64 with a supply net.

SRAM clock advance: two trials, not taken
-----------------------------------------

Nine SRAMs are clocked less than 0.4 ns ahead of the mean register arrival
on the routed base (0.260 to 0.394 ns, run 028), against 0.4 to 0.6 ns. Two
scripted edits were timed on run 025's routed database, with the moved
clock nets estimated and the rest extracted, and neither was taken into a
round:

- each late SRAM's leaf buffer fed from its own tap of the ungated tree,
  chosen as the tree step chooses (one ps of arrival against 2 um of
  distance): the taps that give the wanted arrival lay 364 to 1,168 um from
  the leaves, the estimates gave 0.407 to 0.685 ns of advance, and setup fell
  from -3.264 to -3.509 ns;
- each group buffer of four SRAMs moved by its group's mean error, as the
  tree step does: taps 647 to 776 um away, advances 0.324 to 0.650 ns by
  estimate (the track memories' group keeps a spread of 0.31 ns within it),
  setup -3.433 ns.

The early taps of the tree lie far from the SRAM columns, and a clock wire
of that length would be routed round the columns as the branch nets are.
The advance is set at the tree from placement estimates
(``flow/scripts/cts_post.tcl``: target 0.5 ns, branch estimated at 0.35 ns);
routed, the advance averaged 0.387 ns against the 0.5 ns aimed at (run 028). The fix
belongs in the tree step of the next base rebuild, not in the closure; the
row stays pending.

Round 1's route
---------------

The edit session (``make eco ECO_REVISION=base``, eight threads) took about
ten minutes and repeated run 028's figures with the clock split added: setup
+0.001 ns, hold +0.142 ns (slow) and +0.051 ns (fast) by its own estimate;
373 cells added, 222 resized, 1,413 nets to route (1,040 wires removed).

The route session's first call, on twelve threads, ran 3 hours 35 minutes.
``-droute_end_iter 12`` gives thirteen passes (0 to 12):

=====  ========  ==========
Pass   Markers   Time (min)
=====  ========  ==========
0      27,471    8.9
1      3,908     6.2
2      3,256     4.6
3      630       8.2
4      495       3.9
5      460       8.0
6      393       11.1
7      387       11.6
8      364       13.1
9      360       35.1
10     325       38.4
11     245       29.6
12     183       36.0
=====  ========  ==========

On twelve threads the first passes ran about a third faster than on eight
(pass 0: 8.9 against 12.5 minutes); from pass 6 on, one or two threads were
busy. The 183 markers left name 63 nets (two of them the supplies); 107 are
Metal4 shorts. They lie at three corners where north-south traffic along a
macro's inner edge meets a channel mouth: 62 at the north-west corner of the
accumulator's sums memory (x 1,900 to 2,000 um, y 800 to 900 um, the mouth
of the east column's middle channel), 42 at the west column's inner edge
between grid banks 2 and 1 (x 700 to 800 um, y 1,000 to 1,100 um) and 25 at
the parent table's north-west corner (x 1,200 to 1,300 um, y 900 to
1,000 um), which held up run 025's router too. Of the 61 signal nets, 51
are outputs of buffers that repairs inserted (14 of them this round's), nine
come from synthesis and one is a clock net of the register tree; they run
long along the macros' edges (``net46594``, for one, spans 750 um
north-south beside the east column).

The leg then removed the wires of the 61 signal nets, gave them new global
routes and routed them again. Its nine passes left 3,997, 622, 541, 470,
462, 451, 444, 426 and 420 markers, on 84 nets, more than the 183 on 63
nets it started from; where they lie was not read. The antenna loop and
fill were still running at this record, and the round has no database of
its own yet. The leg is a hypothesis that this run does not support: the next
attempt should give the router's first call the passes instead.

Round 1 after its router's first call, timed
--------------------------------------------

``round_1.route.odb`` (the first call's database, 183 markers left, no fill)
was extracted by ``signoff run signoff/pianette.toml --only parasitics``
(3 of 3 items, 565 s) and timed by ``eco/report.tcl`` in both modes, slow
and fast corners in one session and the typical corner in one of its own
(scratch folder ``build/r029_probe``; not a round's figures, since the round
has not ended):

=======================  ==========================  ==========================
Figure                   Round 0 (run 025 base)      Round 1, first call
=======================  ==========================  ==========================
func setup, slow         -3.264 ns, 1,237 ends       -4.349 ns, 1,576 ends
func TNS, slow           -963.6 ns                   -1,454.4 ns
hold slow / typ / fast   -0.142 / -0.064 / -0.095    +0.131 / +0.097 / +0.033
shift hold slow / fast   -0.142 / -0.095             +0.131 / +0.033
=======================  ==========================  ==========================

Hold is mended at every corner in both modes. Setup is worse than before the
round: the register unit's configuration registers to the accumulator
(109 endpoints, worst -4.349 ns), the tracker (70, -4.306 ns) and the
neighbour unit (671, -4.082 ns) lead. The worst path shows why:

.. code-block:: text

   u_regs.inject_flip_second/Q ... _170793_/Y (inv_2)     7.564
   place42661/X (buf_4)   0.372 pF  slew 0.534   +0.643   8.207
   fanout52667/X (buf_1)  0.869 pF  slew 5.336   +3.352  11.559
   channel_buffer_508/X (buf_4)     slew 0.349   +3.658  15.216
   ... u_accum.u_extents.u_macro/A_DIN[38]               16.131  slack -4.349

``fanout52667`` is a buf_1 that this round's electrical repair inserted to
split a fanout. Its net has six pins over 503 x 1,032 um (x 1,407 to
1,909 um, y 233 to 1,265 um) and was routed 3,897 um long, 2.5 times its
pin box's half perimeter of 1,535 um; the repair had judged it by a
Steiner-tree estimate, which the pin box bounds from below but not from
above, with the platform's per-micron values. Where the wire runs was not
traced. The feeding net (``place42661``, two pins
541 um apart) was routed 1,673 um. The round's repairs trusted estimates for
exactly the nets that routing stretches most, so the setup repair's
+0.001 ns became -4.349 ns.

The round's 373 new nets (those in this database and not in round 0's)
were measured on this database against their pin boxes: 136,703 um of
half perimeter in sum, 298,218 um routed (2.18 times). Of the 192 with a
half perimeter of 200 um or more, the routed length is 1.90 times it at the
median, 3.46 times at the 90th percentile and 7.92 times at most, and 126
run more than 300 um beyond it. A Steiner tree of a net with more than two
pins is longer than its half perimeter, so these ratios overstate the
estimate's error somewhat; the estimated lengths themselves were not read
(the attempt to read the timer's wire capacitance per net did not run).

What this shows for the next round: the nets a round edits are the long
ones, and on this floorplan they are routed about twice their span, so the
round must judge them with that stretch and must not put weak buffers on
them. Two ways were tried on round 0's database, edits only:

- estimates from incremental global routes (``est::set_parasitics_src
  global_routing`` after ``global_route -start_incremental``), which see
  the macros as the router does: ``insert_buffer`` stopped with signal 8
  in the detailed placer's legality check under that source, and with the
  clock split done first, ``repair_design`` stopped at its first net with
  RSZ-0074 ("found route to 1 pins, expected 2" on ``_044141_``), as on run
  013's database. Not usable on a routed database with this tool;
- the platform's signal wire resistance and capacitance per micron scaled
  by 1.9, the median stretch above, for the nets the round edits (the
  others keep their extracted parasitics), round 1's script otherwise
  unchanged: the electrical repair inserted 515 buffers (168 on the
  platform's values), the setup repair 346 more and resized 672 cells, the
  hold repair 24; by its own estimate setup ends at -1.764 ns (TNS
  -100.9 ns) and hold at +0.095 / +0.051 ns. It was not routed, so whether
  the scaled estimate meets the routed result is not known; it is the
  candidate for round 1's next attempt, which also has to decide whether
  the leg stays (below) and how the setup repair's last misses are met.
