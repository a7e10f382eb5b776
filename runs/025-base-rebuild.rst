025 Base rebuild with room for the router
=========================================

This is the first full run of the sign-off build (``make base-route`` into
``build/base``, stamped by content) since run 018. It takes in the changes
that runs 021, 023 and 024 proposed, all at once, because a run from
synthesis to a routed database costs most of a session:

* the leaf clock repair of run 023 in place of the 300 um clock-wire repair,
* a buffer beside each SRAM clock pin under its group's branch buffer,
* shared tie cells and a 70% density cap at the two middle channel mouths
  (run 024),
* an antenna repair against a ratio 20% below the rule's at global route,
  and a checkpoint of the router's database (``5_2_route_drt.odb``) ahead of
  the antenna loop after detailed routing.

The RTL, floorplan and thread counts are those of run 018 (four threads to
global route, twelve for the router). Synthesis and the floorplan came out
bit for bit equal to run 018's, so every difference below comes from
placement onwards.

Placement and the tree
----------------------

The hooks did what the trials of run 024 did::

    Mouth cap: west channel 292.16 869.53 892.16 1062.05 um at 70%
    Mouth cap: east channel 1804.96 884.23 2404.96 1105.73 um at 70%
    Ties: 8036 of 9960 tie cells with standard-cell loads merged into neighbours (at most 8 pins, 40.0 um squares)
    Clock: 8 leaf buffers moved to their sinks, 29 buffers for far sinks

The placed database meets the placement bar at 8.68 ns for the first time
in a full run (``make timing-placed``, slow corner, placement estimates)::

    Timing: 3_place.odb at clk 8.680 ns, slow corner, WNS -0.250 ns, TNS -2.05 ns
    Timing: 3_place.odb at clk 8.333 ns, slow corner, WNS -0.587 ns, TNS -23.63 ns

The worst paths end at the reciprocal's first remainder stage
(``u_accum.u_reciprocal.remainder[1][*]``, -0.250 ns) and the parent table's
``A_ADDR[2]`` (-0.19 ns). The label unit's table-enable path, worst in runs
011 and 018 at -0.55 ns, now misses by 0.03 ns at the table's ``A_MEN``.
The cause of that gain was not isolated; the mouth cap and the shared ties
both change the placement in front of the table.

Setup was met after the tree (WNS +0.004 ns at 8.68 ns, slow corner, 38
cells resized and 6 buffers added), and the hold repair needed 742 buffers,
against 1,503 in run 018. The project's clock report, now also at the
typical corner, reads on the database after the tree (placement estimates):

===============================  ==========  ==========
Figure                           Run 025     Limit
===============================  ==========  ==========
worst clock-pin slew, typical    131.6 ps    150 ps
clock pins over 150 ps           0 of 11,502
register arrival spread, typ     0.474 ns
SRAM advance, slow corner        0.383 to 0.561 ns  0.4 to 0.6 ns
===============================  ==========  ==========

The parent table (``u_label.u_table``) is 17 ps short of the advance window
after the tree, because its group's branch buffer is placed for the group's
mean. The window is judged on the routed database with extracted
parasitics.

Global route
------------

Global routing ended without overflow after 14 extra passes. The repair at
global route met setup but for one endpoint (WNS -0.043 ns at a track
memory's ``A_DIN[59]``, from -1.862 ns before it) and added 241 hold
buffers. The stock antenna repair removed 682 violations with 326 jumpers
and 898 diodes in four rounds, and the repair against the 20% margin then
found nothing more to do::

    [INFO GRT-0012] Found 682 antenna violations.
    [INFO GRT-0302] Inserted 310 jumpers for 269 nets.
    [INFO GRT-0015] Inserted 801 diodes.
    ...
    [INFO GRT-0012] Found 0 antenna violations.

Cell density over the free area in 100 um squares after global route, with
run 021's worst squares for comparison:

=====================================  ==========  ==========
Square                                 Run 021     Run 025
=====================================  ==========  ==========
west middle mouth, under the cap       90%         11 to 58%
east middle mouth, under the cap       80 to 88%   29 to 62%
fullest square in the core             92%         86% (x 1600, y 400)
=====================================  ==========  ==========

The mouths are now emptier than the corridor round them, and the fullest
squares lie in the south corridor (y 400 to 600), 84 to 86%.

Detailed routing
----------------

The router runs on twelve threads, as in run 021. For its first passes two
other four-thread jobs shared the machine, so those passes' times are longer
than the twelve threads alone would give.

=======  ==========  ==========  ==========
Pass     Run 025     Minutes     Run 021
=======  ==========  ==========  ==========
0        75,214      43          76,895
1        41,187      32          39,670
2        38,267      27          36,986
3        7,674       32          6,010
4        3,222       16          2,416
5        2,399       13          1,587
6        1,651       13          976
7        1,162       7           733
8        897         13          546
9        723         19
10       412         29          222
11       204         24          111
12       169         17          84
13       106         23
14       100         42
15       41          6
16       41          4           58
=======  ==========  ==========  ==========

The first-pass count is the same as run 021's within 2%, and the later
passes fall more slowly than run 021's, so the cap and the shared ties did
not shorten the routing. The router spent about 3 hours 50 minutes on pin
access and its first ten passes. Passes 0 to 2 took 102 minutes against run 021's 79,
which is the shared machine's share. The count after each pass does not
depend on the thread count, and it is that count which is behind run 021's.

The violations have moved. After the fifth pass 1,332 of the 2,399 lie in
four 100 um squares at x 1100 to 1300 um, y 900 to 1100 um, the corner
north-west of the parent table (``u_label.u_table``, x 1230 to 1467 um,
y 751 to 942 um), and 1,562 of them are on Metal2. Those squares hold few
cells (38 to 55% of the free area), so it is the wires that crowd them:
the nets from the northern half of the corridor to the table's pins on its
south edge, and the corridor's north-south traffic, pass its west side
there. The channel mouths, where run 021's tail was, hold fewer now: 63
violations in the six squares of the west mouth and 96 in those of the east
mouth after the fifth pass.

This record was written while the router was still working (41 violations
after pass 16). Passes 10 to 14 took 17 to 42 minutes each on about two
threads, because the late passes wait on a few crowded worker regions. The
run ends with the session unless the router and its antenna loop finish
first. The checkpoint written ahead of the antenna loop
keeps its result if the session stops before the loop ends.

Next
----

The crowding beside the parent table is the next thing to fix at its
cause. The table's own nets are few: of its 108 signal pins, 63 are tied,
and the other 45 reach logic mostly to its south and east (14 and 23 nets,
8 to the north). The 200 um square at its north-west corner holds as many
cells and pins as the one east of it (1,643 cells and 5,810 pins against
1,690 and 5,859), which had few violations. So the crowding comes from the
corridor's north-south wires, which the table's blockage of Metal2 to
Metal4 turns at that corner, not from the cells there. Candidates are a
global-route adjustment over the table's corners, so that global routing
spreads those wires before the router starts, and moving the table off the
corridor's main north-south path. Each can be judged at global route and at
the router's first five passes on a copy of this run's placement.

The router's run is longer than what is left of a session after the
stages before it, and a stopped router loses everything. Until the passes
are shorter, the route step must start at the beginning of a session: the
stamps of run 025's stages up to global route hold, so ``make base-route``
starts the router at once.
