031 Round 1 timed as routed, and the detours of the incremental global route
==============================================================================

Run 030 left the base closure's first round without timed figures: its
route session was stopped after the router's pass 10. This run times that
round's edits after the router's first passes with sign-off's parasitics,
finds where the long detours of the edited nets come from, and routes round
1 again with the cause removed.

Round 1 of run 030, timed after the router's first passes
---------------------------------------------------------

A scratch session read run 030's ``round_1.grt.odb`` and ran the router's
passes 0 to 2 on eight threads (``detailed_route -droute_end_iter 2``; 55,437,
10,114 and 8,938 markers, the same counts as run 030's twelve threads), 53
minutes. ``signoff run signoff/pianette.toml --only parasitics`` extracted
that database (228 s) and ``eco/report.tcl`` timed it, slow and fast corners
in one session and typical in one of its own, each mode:

===========================  ==========================  ==================
Figure                       Run 030's own estimate      Routed (passes 0-2)
===========================  ==========================  ==================
func setup, slow             +0.002 ns, TNS 0.0 ns       -1.875 ns, TNS -121.2 ns, 400 endpoints
func hold, slow / typ / fast +0.095 / - / +0.051 ns      -0.009 (1 endpoint) / +0.022 / +0.013 ns
shift hold, slow / typ / fast                            -0.008 (1 endpoint) / +0.022 / +0.013 ns
shift setup, slow                                        +14.631 ns
===========================  ==========================  ==================

Slew and capacitance at the slow corner, counted by OpenSTA's checks on
the same parasitics (a scratch script; on round 0 it gives sign-off's
counts of run 028, 339 and 240 pins): 154 pins over the slew limit (worst
4.74 ns at ``channel_buffer_561/A`` against 2.51 ns) and 68 over
capacitance. The electrical repair halved the misses, but nets routed
along long detours still break the limits.

Against the base before its closure (-3.264 ns, TNS -963.6 ns on 1,237
endpoints) and run 029's round (-4.349 ns on 1,576), the stretched estimate
and the sizing hold much of their gain, but the round is still 1.9 ns short.
The worst path runs from ``u_regs.inject_flip_second`` into track memory 0
(``A_DIN[61]``): a buf_1 of the base's placement repair (``place43347``)
drives 0.475 pF at 2.993 ns of slew (2.167 ns) into a buffer the round
inserted. The hold miss is the detection list's data input ``A_DIN[55]``
from ``u_ingest.dl_rdata[55]`` (-0.009 ns at the slow corner, the same
endpoint in shift), which the round's hold repair had at +0.095 ns or more
by estimate. 8,938 markers remain on this database, so some nets are still
shorted or unfinished; the figures show the trend, not a routed round.

Where the edited nets' length comes from
----------------------------------------

``runs/031-guides.py`` compares, for every net the round left without
wires, the half-perimeter of its pins' box, the length of its global-route
guides (the 7.2 um cells they cover) and its routed length on the database
above. Of 4,470 such nets, 482 are routed more than 300 um beyond their pin
box, and 480 of those were guided so already: their guides are 2.86 times
their pin boxes (median), and the router follows them (routed over guide
0.92, median). The largest: ``net52904`` (pin box 981 um, guides 5,083 um,
routed 4,531 um), ``net39111`` (539, 3,607, 3,593). Over all edited nets
the guides are 1.83 times the pin boxes (1,455,401 against 797,406 um); 549
nets are guided more than 300 um beyond. The router's detours are not the
cause; the incremental global route's are.

``net39111`` shows it: one flip-flop's D pin at (1,000, 800) um, driven
from (997, 1,336) um, a straight run up the corridor, routed by the base's
global route within x 958 to 1,015 um. The round resized its driver, and
the incremental global route guided it west to the die's edge at x 0 and
back.

The incremental global route on a routed database takes the routed wires
as blockages. Its original resources on round 0 (the routed base), against
the base's own unrouted global-route database on the same 7.2 um cells:

=======  ==========  ===========  =====
Layer    Unrouted    Routed base  Share
=======  ==========  ===========  =====
Metal2   782,302     300,966      38%
Metal3   1,028,213   383,767      37%
Metal4   794,118     520,057      65%
Metal5   937,602     686,891      73%
=======  ==========  ===========  =====

``flow/scripts/route_layers.tcl`` then holds back 0.45 of Metal2 and 0.10
of Metal3, shares set for pin access and the router's room on an empty die,
a second time: Metal2 kept 156,025 of 782,302 tracks (20%).
``runs/031-incremental-probe.tcl`` routes two nets of round 0 afresh in an
incremental session (each moved, pins and all, to a new net, as the
round's edits do), once with the flow's shares and once with none:

=============  ===============================  ==========================  ===========================
Net            Pins (um)                        Guides, flow's shares       Guides, no shares
=============  ===============================  ==========================  ===========================
``net39111``   (1,000, 800), (1,000, 1,325)     x 756 to 1,195 um           x 878 to 1,030 um
``_001855_``   five, x 1,227 to 1,336,          x 792 to 1,915,             x 972 to 1,339,
               y 924 to 1,392                   y 698 to 1,397 um           y 922 to 1,397 um
=============  ===============================  ==========================  ===========================

Two other ways to give the incremental route the routed wires' demand were
tried first, on the belief that it counted none (its congestion report
shows zero demand on every layer, since demand counts only the nets it
routes): region adjustments per global-route cell left capacities that
had wrapped round (948 million Metal2 tracks), and obstructions as wide as
the wires' share of each cell (``runs/031-wire-demand.py``) counted the
wires a second time, which guided ``net39111`` to the die's edge even from
round 0. Neither is used.

Round 1 with no shares held back
--------------------------------

``eco/open_round.tcl`` now sets ``set_global_routing_layer_adjustment`` to
0.0 on Metal2 to Metal5 after ``route_layers.tcl``, since the routed wires
already take their tracks, and ``eco/close_round.tcl`` writes the
incremental route's congestion report into the log (``-verbose``). The edit
session repeated run 030's edits exactly (the same figures at every step,
992 cells added, 610 resized, 3,165 nets without wires). The incremental
route rerouted 2,102 nets (the others keep the guides they had) with
Metal2 at 330,505 tracks against 156,025 before; it ended with 747 tracks
of overflow, 1,167,530 um of wire. The guides were only a little shorter:

===========================================  ===========  ================
Edited nets (4,470 with two or more pins)    Run 030      No shares held
===========================================  ===========  ================
guided more than 300 um beyond the pin box   549          517
guide length against pin boxes (797,406 um)  1,455,401    1,394,446
nets of 200 um or more: guide / pin box      1.37         1.33
guided into the four corner squares below    243          245
===========================================  ===========  ================

``net52904`` is still guided 4,644 um for a pin box of 981 um. So the
shares are not the main cause: the routed wires themselves leave the
corridor between the west SRAM column and the parent table full in the
global router's view. A cut across that corridor at y 1,000 um (x 800 to
1,225 um, 885 tracks a layer) meets routed wires on 433 Metal2 and 618
Metal4 tracks of round 0; with the supply via stacks, Metal4 has little
left, and Metal2 is the cells' pin-access layer. The route session of this
variant was stopped while it read its database, since its guides promised
no change from run 030's route.

A global route with ``-infinite_cap`` (at ``-start_incremental``) guides
``net39111`` straight (x 994 to 1,001 um), but it also guides nets across
the parent table on Metal4, which the macro blocks (``net47099``, pins
above and below the table); with the table obstructed on Metal2 to Metal4
it runs them along the table's edge cells instead, the corners of the
route session's tail. It is not used.

Round 1 kept out of the four corners
------------------------------------

After pass 10 of run 030, 187 of the 814 markers lay in one 20 um square at
the parent table's north-west corner, 90 at its north-east corner, 54 at
the accumulator sums memory's north-west corner and 27 at track memory 0's
(the base route's tail in runs 025 and 027 sat at the first of them). In four
boxes of 30 to 50 um round them, 279 of 440 markers named a net the round had
rerouted (60 nets of the 214 whose guides passed there), and 161 named only
unedited nets that the router had ripped up beside them.
``eco/open_round.tcl`` now creates obstructions on Metal2 to Metal5 over a
50 um square round each of the four corners before
``global_route -start_incremental`` and removes them at once: the round's
guides go round the corners, the wires already there stay, and the
database keeps no obstruction. Only a net with a pin inside a square is
still guided into it.

The edit session repeated the same edits again; the incremental route
rerouted 2,102 nets with 880 tracks of overflow and 1,175,342 um of wire.
Of the edited nets, 218 are still guided into the corner squares (245
without the obstructions): 99 of them keep the guides they had in round 0,
since the incremental route reroutes only the nets whose connections the
round changed (2,102 of them), not those of resized cells whose wires
``eco/close_round.tcl`` removed (2,150 edited nets keep round 0's guides),
and 82 have a pin inside a square. Guides of the nets the round rerouted
kept out of the squares where they could.

The route session (``eco/route_round.tcl``, twelve threads, commit ae10cae)
began its passes at 20:58. Against run 030's route of the same edits:

=====  ===================  ===================
Pass   Run 030              This run
       markers (minutes)    markers (minutes)
=====  ===================  ===================
0      55,437 (17.7)        51,635 (16.7)
1      10,114 (11.9)        9,394 (8.0)
2      8,938 (8.1)          8,134 (6.9)
3      3,318 (23.8)         2,172 (14.5)
4      2,297 (23.8)         1,042 (10.6)
5      1,423 (13.1)         718 (9.3)
6      1,241 (16.0)         666 (11.4)
7      1,109 (15.3)         593 (11.4)
8      1,092 (25.9)         549 (21.9)
=====  ===================  ===================

(Passes 0 to 8 in 111 minutes against 156.) The markers halved from pass 4
on, and the sums memory's and track memory 0's corners, which held 50 and
64 markers after run 030's pass 4, held 26 and none after this run's. The
parent table's north-west corner did not clear: after pass 6, 263 of the
666 markers lay in the 100 um square x 1,200 to 1,300 um, y 900 to 1,000
um, round the table's north-west corner (138 in the 20 um square at x
1,220, y 940 um), 102 of them Metal4 shorts and 71 Metal2 shorts; VSS or
VDD are named in 138 markers of the whole die. Most nets named there are
driven by the base's own cells just west of the table's top corner
(``place43644`` at (1,214, 909) um, ``place43355`` at (1,222, 906) um,
``_171925_`` at (1,210, 932) um), whose nets the round changed; their loads
lie north and east of the table, and a pin inside the square brings the
guide in with it.

A scratch edit session (``build/probe31p``, three threads) tried keeping
the new and resized cells out of the four squares by placement blockages
during legalization (``runs/031-corner-blockages.patch``): the same edits,
132 um more displacement in all, and the edited nets with a pin inside a
square fell only from 82 to 66 (191 nets guided into the squares against
203, counting signal nets only), since most of those pins belong to cells
the round left alone. It is not taken into the flow, so that the next
route session can start from this run's stamped ``round_1.grt.odb``.

Pass 9 took 36.4 minutes to go from 549 to 548 markers, with the same
138 in the 20 um square at the table's north-west corner as after passes 4
to 8. The route session was stopped there (23:34), since it no longer
converged and could not end before the session's close; the round has no
database after detailed routing, and the next route session starts again
from its stamped ``round_1.grt.odb`` (the same passes: the router repeats
its counts at a fixed thread count, as the scratch session above showed).

Why the parent table's corners
------------------------------

The core grid's TopMetal1 straps (4 um wide, VSS and VDD 8 um apart, 60 um
pitch) are joined to every row's Metal1 followpin by a full via stack,
which blocks Metal2 to Metal5 over the strap's width at every row. Their
distance from the macros' vertical edges, on round 0:

=================================  ========  ==============================
Macro edge                         x (um)    Nearest strap outside the edge
=================================  ========  ==============================
parent table, west                 1,230.16  VSS strap 0.48 um away
parent table, east                 1,466.96  VSS strap across the edge
east column (banks 6 to 8,         1,904.96  VDD strap 7.28 um away
accumulator, track memories), west
west column (banks 0 to 5,         792.16    VSS strap 13.52 um away
detection list), east
=================================  ========  ==============================

So no vertical track runs between the parent table's edges and the via
stacks beside them, and every net that turns round one of its top corners
has to cross a stack column on a horizontal layer between the rows' landing
pads; in the 20 um square at the north-west corner the markers are 54
Metal4 shorts, 22 Metal4 spacing and 39 Metal2 shorts of 138. The east
column's corners, 7.28 um from a strap, held the smaller tails (sums memory
and track memory 0; after pass 9, 30 markers within 20 um of its west
edge), and the west column, 13.52 um away, 10 within 20 um of its east
edge, against 264 in the parent table's north-west 100 um square. The
table's place is computed to the middle of the corridor
(``flow/scripts/macros.tcl``); moved about 30 um east or west, both its
edges would stand about 22 um from the nearest straps. That is a change of
the base's floorplan, so it waits for the next base rebuild, where it is to
be judged at global route and the router's first passes, as run 027's
table trials were.

Figures of this run
-------------------

The timed figures above are from a scratch session on run 030's edits after
three router passes, with sign-off's parasitics; the route counts are from
the route session's log and its marker reports. ``make test`` passed on a
clean clone with an empty HOME at 08f1f31 (22.7 minutes).
