021 Run 018 routed: the base database
====================================

Run 018 reached global route with no overflow, setup at -0.004 ns and hold
met after the repair there, so it was taken on as the base database rather
than starting another placement. Its flow inputs are the committed ones (the
flow scripts, constraints and settings at the head of main when it ran, and
the frozen RTL), and its stages to global route ran on four threads. The
detailed router ran alone on twelve threads, from run 018's
``5_1_grt.odb``, with the flow's settings (full schedule, antenna repair
after it).

Where the router spends its time
--------------------------------

The router's first pass leaves about 77,000 violations, much the same as run
017's::

    [INFO DRT-0199]   Number of violations = 76895.
    Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
    Metal Spacing        0      0  14133      0    840      0   1175      0    878
    Recheck            180      0   6574      0   5326      0   2824      0   1200
    Short                0    189  17770    154  17294     26   3406    264   4376
    [INFO DRT-0267] cpu time = 04:46:28, elapsed time = 00:26:40

Each of the first three passes costs about 4.5 CPU hours, and the count grows
evenly over the pass, so the first violations are spread over the whole
corridor. The later passes take about ten minutes each and remove about a
quarter of what is left, on few threads, and what is left lies in a few
squares. After the fifth pass (1,587 violations, 1,125 of them Metal2 shorts
and spacing) 779 lay between x = 700 and 900 um and y = 900 and 1100 um, at
the corridor mouth of the west column's middle channel, and about 350 more
at the mouth of the east column's channel opposite (x = 1700 to 2000 um).
Run 017's fifth pass had its worst squares in the same band of y, a little
further east.

The cell density per 100 um square, over the area that macros and
keep-outs leave free, explains both. After global placement the corridor is
55 to 75% full. The scan flip-flops, 13,111 tie cells (one for each
flip-flop without a reset), 3,114 clock buffers, 2,092 hold buffers and the
repair buffers then add 14% to the cell area (1.52 to 1.73 mm2), and the
detailed placer puts them beside their loads, so many squares of the
corridor end at 80 to 92% after the global-route repair. The square at the
west channel's mouth (x = 700 to 800 um, y = 900 to 1000 um) is one of the
fullest, at 90%, because the compare units and capture registers of the
banks on that channel sit there by design, and their nets all leave
through it. The crossing further east, west of the parent table, is only 28
to 44% full, because the routability-driven placer pushed cells out of it,
but it carries the nets from the grid banks and the neighbour count to the
parent table and on to the accumulator, which is where run 017's tail lay.

This is a property of the outline, which was derived at RTL freeze from the
synthesized netlist at 56% utilization, before scan, ties, the tree and
repair were counted, and which is now fixed. Within it, the next full run
can give the router room by sharing tie cells (one tie for up to eight
reset pins nearby would remove about 11,000 cells and 84,000 um2), by
capping the placement density at the channel mouths (a partial placement
blockage or padding on the compare units there), and by a global-route
adjustment raised only over the crossing west of the parent table. None of
these was tried in this run, which kept run 018's placement.

Progress
--------

=======  ==========  =======================
Pass     Violations  Run 017 (eight threads)
=======  ==========  =======================
0        76,895      76,628
1        39,670      39,318
2        36,986      38,622
3        6,010       8,141
4        2,416       3,770
5        1,587       2,349
6        976         1,420
7        733         1,196
8        546         1,088
10       222
11       111
12       84
16       58
20       26
27       17
=======  ==========  =======================

Passes 0 to 2 took 27, 27 and 25 minutes, pass 12 took 28 minutes on a few
threads, and most later passes took seconds, with a long one every eighth
pass. The router ended its 33rd pass with no violation, four hours after it
started (24 CPU hours)::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    [INFO DRT-0267] cpu time = 23:56:32, elapsed time = 04:00:05
    [INFO GRT-0012] Found 244 antenna violations.

The flow's antenna repair then put diodes beside the 244 gates, and the
router's next run over the whole design found over 11,000 violations around
them by 80% of its first pass. Each diode is placed, and its neighbours
moved aside, in squares that are 80 to 90% full, which breaks the wiring
around it. The routed database with no violation was never
written: the flow writes ``5_2_route.odb`` only after the antenna loop. The
next full run should write the database after the router and before the
antenna repair, and repair antennas at global route with more margin, so
that fewer diodes are left for after detailed routing.

The router's run after the antenna repair went down by pass as follows:
16,715, 4,051, 3,322, 1,392, 901, 766, 594, 496, 467, 391, 206, 175, 143 and
129 violations, in 3 to 30 minutes a pass. It was still routing at this record, so the figures of the
routed database (timing on extracted parasitics, the repair in the fill
stage, DRC, LVS and the sign-off run) do not exist yet.
