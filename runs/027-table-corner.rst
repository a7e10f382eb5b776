027 The router's tail beside the parent table
=============================================

Run 025's router spends its late passes in one place. The reports of its
first attempt after passes 5, 10, 15 and 20 (``5_route_drc.rpt-5`` and so
on, written by the router every five passes) put most of the remaining
violations in a window of 200 x 170 um north-west of the parent table (x
1060 to 1260 um, y 940 to 1110 um), mostly Metal2 shorts and spacing:

=====  ==========  =============  =====
Pass   Violations  In the window  Share
=====  ==========  =============  =====
5      2,399       1,376          57%
10     412         319            77%
15     41          22             54%
20     23          21             91%
=====  ==========  =============  =====

This run looks for the cause and judges three fixes at global route, and
the one that passed there at the router's first passes. It also records run
025's router, run again from the start of this session (run 025 repeated).
Every trial starts from run 025's databases in a folder of its own, on
scratch copies of the hooks; nothing here is in the flow. The trials'
changes are in ``027-table-trials.patch``, and the guide counts below come
from ``027-guide-demand.py`` on each run's ``route.guide``.

Cause
-----

The cells and pins in the window are as many as east of the table, where
the router finishes early (run 025 record). The wires are not. A count of
the global router's guides per 7.2 um cell (``route.guide`` of run 025,
each guide box counted on every cell it covers) makes the window the
densest place on the die on every layer from Metal2 to Metal5:

===========  ======  =================  ================
Layer        Window  East of the table  Whole die, p50
===========  ======  =================  ================
Metal2       16.8    15.1               10
Metal3       20.1    17.9               12
Metal4       15.4    12.2               5
Metal5       14.4    10.1               4
===========  ======  =================  ================

The five 50 um windows with the most guides on the die all lie between x
1108 and 1260 um and y 957 and 1108 um. Of the 1,240 nets whose guides
cross the inner part of the window, 411 span more than 300 um: it is
through traffic. The floorplan explains it. The two middle channels open
into the corridor at y 869.5 to 1062.1 um (west) and 884.2 to 1105.7 um
(east), and the straight path between them runs across the middle of the
corridor, where the parent table stands (y 750.8 to 942.2 um). The table
reaches 73 um into that band, so the channels' west-east wires and the
corridor's north-south wires both turn round its north-west corner.

Trials at global route
----------------------

All three start from run 025's tree (``4_cts.odb``). Run 025's own global
route needed 14 extra iterations to clear overflow.

A. Metal4 and Metal5 held back by 0.15 everywhere (run 025: none), which
   would leave room for the vias that the router needs in the window:
   global route did not clear the overflow in 30 extra iterations, took
   the non-default rule off a clock net (GRT-0273) and began a second
   round; stopped after 48. Rejected.

B. Metal3 to Metal5 held back by 0.30 in the window only
   (``set_global_routing_region_adjustment``): the same, 29 extra
   iterations, a clock net's rule taken off, a second round; stopped.
   Rejected. A trial of the last session with larger shares over a
   similar region (Metal2 0.75, Metal3 0.45, Metal4 0.35) had also passed
   25 extra iterations when the session ended.

   Both confirm that the demand in the window is real: the global router
   cannot move it elsewhere at a reasonable cost.

C. The parent table moved south, from the middle of the corridor (origin
   y 751.05 um) into the band where both columns have macros back to back
   (west 629.9 to 869.5 um, east 644.6 to 884.2 um): origin (1230.16,
   660.95) um, top edge 852.35 um, its centre 90 um south of the core's
   middle and x unchanged. The mouth caps stay on the same two channels
   (the trial's copy picks them by the core's middle, not the table's).
   From the floorplan on, three threads to global route.

   Global route cleared overflow after 17 extra iterations; wire length
   10.29 m against 10.11 m (+1.8%). The guide counts in the window fell
   on every layer (Metal2 13.8, Metal3 17.9, Metal4 12.5, Metal5 9.5), the
   busiest 50 um window on the die fell from 3,275 guides to 3,139, and
   none of the fifteen busiest lies beside the table any more: they are
   spread over the channel mouths of both columns.

   Timing is the cost. Placed (``timing_report.tcl`` on ``3_place.odb``,
   slow corner, placement estimates) it has WNS -0.518 ns (TNS -5.32 ns)
   at 8.68 ns, worst from grid bank 8's request stage to the ingest unit's
   query flags (``u_ingest.query_only_pending``), over the
   placement bar of -0.43 ns that run 025 met at -0.250 ns. The repair
   after global route ended at -0.625 ns on
   139 endpoints (TNS -95.3 ns), worst at the label queue's clock-gate
   enable (``u_label.u_queue.g_entry[3].u_gate.u_cell/GATE``), where run
   025 ended at -0.043 ns on one endpoint. The label unit's logic sits
   west of the middle and talks to the table; moving the table 90 um
   south lengthened those paths.

Trial C at the router
---------------------

Trial C's global route went to the router on eight threads, beside the
later passes of run 025's repeated route (below), so its times are longer
than the machine alone would give:

=====  ================  ==============  ================  ==============
Pass   Trial C           Trial C time    Run 025           Run 025 time
=====  ================  ==============  ================  ==============
0      81,722            41.6 min        75,214            23.7 min
1      43,157            36.4 min        41,187            19.9 min
2      41,565            35.0 min        38,267            20.5 min
3      9,110             32.5 min        7,674             24.7 min
4      3,671             17.7 min        3,222             14.4 min
5      1,890             9.7 min         2,399             12.4 min
=====  ================  ==============  ================  ==============

The first passes leave 5 to 19% more violations than run 025's, but pass
5 leaves fewer (1,890 against 2,399), in less time, and the window no
longer holds them. The router's report after pass 5, counted in the same
way as run 025's:

==============================  ===========  =========
After pass 5                    Trial C      Run 025
==============================  ===========  =========
violations                      1,890        2,399
in the window                   93           1,376
busiest 200 um square           235          560
==============================  ===========  =========

Trial C's violations are spread over the channel mouths of both columns
(x 800 to 1000 um, y 400 to 600 um, 235; x 1600 to 1800 um, y 800 to
1000 um, 203) instead of crowding one corner, which is what lets the
router's later passes run on many workers at once. The later passes, read
from the trial's router log (it stopped with the session during pass 13):

=====  ================  ==============  ================  ==============
Pass   Trial C           Trial C time    Run 025           Run 025 time
=====  ================  ==============  ================  ==============
6      997               12.2 min        1,651             10.5 min
7      715               5.7 min         1,162             7.0 min
8      574               16.5 min        897               16.3 min
9      466               19.0 min        723               23.3 min
10     293               21.2 min        412               27.5 min
11     233               26.1 min        204               25.3 min
12     162               24.0 min        169               19.4 min
=====  ================  ==============  ================  ==============

From pass 11 on the trial keeps as many violations as run 025 and its
passes take as long (20 to 26 minutes each on two to three busy workers),
so spreading the corner's demand did not shorten the tail: the late
passes are held up wherever the last few hundred violations sit, at the
corner or at the channel mouths. Thirteen passes took 4 hours 58 minutes
against run 025's 4 hours 5 minutes, most of the difference in the first
four passes, which ran beside other work.

Run 025's router, repeated
--------------------------

Run 025's router died with the last session. Its route stage was run again
from the stamped global route (``make base-route``, twelve threads), at the
start of this session, with global-route trials on four threads beside its
first passes and trial C on eight beside its later ones. It gave the same
counts pass for pass as the first attempt, as a run at a pinned thread
count should. Pin access took under ten minutes; the passes took:

=====  ==========  ========  =====  ==========  ========
Pass   Violations  Time      Pass   Violations  Time
=====  ==========  ========  =====  ==========  ========
0      75,214      23.7 min  8      897         16.3 min
1      41,187      19.9 min  9      723         23.3 min
2      38,267      20.5 min  10     412         27.5 min
3      7,674       24.7 min  11     204         25.3 min
4      3,222       14.4 min  12     169         19.4 min
5      2,399       12.4 min  13     106         27.5 min
6      1,651       10.5 min  14     100         44.1 min
7      1,162       7.0 min   15     41          5.6 min
=====  ==========  ========  =====  ==========  ========

Sixteen passes took 5 hours 22 minutes, about half an hour less than the
first attempt on a shared machine. The first four passes use the twelve
threads (about ten threads' worth of CPU time); from pass 8 on a pass uses
two to three, because a few workers in the window take most of its time.
More threads cannot shorten that tail, so the rebuild time is set by the
window.

Conclusion
----------

The router's tail comes from through traffic at the parent table's
north-west corner, where the table stands in the straight path between the
two middle channels. Holding back capacity there or on the upper layers
(trials A and B) makes the global router fail to converge, because the
demand cannot go elsewhere. Moving the table into the band between the
channels (trial C) spreads the demand as intended: after the router's
fifth pass the window holds 93 violations instead of 1,376, and no 200 um
square of the die holds more than 235. It costs 0.58 ns of setup at global route
in the label unit, which the ECO budget of the 120 MHz revision would have
to carry, and its router's late passes (11 and 12) leave as many
violations as run 025's and take as long, so it does not shorten the
rebuild and is not taken into the flow.

With these trials, three different attempts at the rebuild time have
missed it (the Metal2 share of run 015, the mouth caps and shared ties of
runs 024 and 025, the capacity shares of trials A and B), and a fourth (the
table move of trial C) gave the same tail after twelve passes, so the target stays
pending with its best figure: 65 minutes to global route and 5 hours 22 minutes of routing
to 41 violations (run 025). Run 025 stays the base, and its route
continues.
