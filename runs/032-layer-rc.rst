032 Wire RC fitted to sign-off, and the parent table clear of the straps
=======================================================================

Run 025's routed base misses func setup by 3.264 ns with sign-off's
parasitics, where the repair at its global route had ended at -0.043 ns by
its own estimate (run 028). Run 028 traced the long nets and found that
their global-route guides already run round the macros, but could not say
why the repair at global route let them pass. The base closure's rounds on
the routed database (runs 029 to 031) then spent three attempts on a
database that is 3.3 ns short. This run finds the cause of that gap,
fixes it in the flow together with the corner where the router's tails
sat, and rebuilds the base from synthesis.

Where the gap comes from
------------------------

Routing follows the guides. ``route.guide``, which the global-route stage
of run 025 wrote, against the router's checkpoint (``5_2_route_drt.odb``),
net by net (``runs/032-guide-length.py``; guide length is each guide box's
long side less one 7.2 um cell, Metal1 left out):

====================================  ==========================
Nets with guides and wires            99,424
Routed / guide length, all            8,323 / 8,132 mm (1.023)
Routed / guide, guides of 1 mm or     1.004 (1,063 nets)
more
Nets routed > 300 um beyond guide     0
====================================  ==========================

So the global route's estimates saw the lengths that routing made; what
they did not see is what a micron of that wire weighs. The estimates use the
platform's layer RC (its ``setRC.tcl``, marked as a correlation on five
other designs), sign-off extracts with the kit's rules. Fitted over the
signal nets of run 025's routed database against sign-off's typical SPEF of
it (run 028's parasitics), by ``scripts/layer_rc_fit.py``:

========  =====================  =====================  ====================
Layer     Platform C, R          Fitted C, R            Routed signal wire
          (fF/um, ohm/um)        (typical)
========  =====================  =====================  ====================
Metal2    0.169, 2.535           0.176, 0.457           1,518 mm
Metal3    0.183, 1.543           0.203, 0.444           3,307 mm
Metal4    0.166, 0.631           0.217, 0.442           1,534 mm
Metal5    0.086, 0.684           0.194, 0.442           1,605 mm
Via1-4    2 ohm a cut            20 ohm a cut
                                 (sign-off's value)
========  =====================  =====================  ====================

Sign-off writes the slow corner's SPEF with the typical capacitance times
1.12 and the fast one's times 0.88, and the platform's values are one set
for both corners. On these nets the platform's values give 0.77 of
sign-off's typical capacitance, 0.68 on nets over 1 mm; at the slow corner
that is 0.69 and 0.61. The long nets from weak drivers are exactly the ones
whose delay and slew scale with their load, so every repair before routing
(placement, clock tree, global route) judged them at about 0.6 of their
load, and a micron of Metal5 at under half of its. The platform's resistance is the
other way round on Metal2 and Metal3 (five and three times sign-off's),
and its vias a tenth.

A probe (``runs/032-grt-rc-probe.tcl``, three threads) read run 025's
global-route database, routed it globally again with the flow's layer
shares and timed the same guides with each set of values, func at 8.68 ns:

=======================  ====================  ====================  ====================
Figure (slow corner)     Platform RC           Fitted RC             Routed, sign-off's
                         (fresh guides)        (same guides)         parasitics (run 028)
=======================  ====================  ====================  ====================
setup WNS                -1.204 ns             -2.982 ns             -3.264 ns
setup TNS                -57.0 ns              -1,232.7 ns           -963.6 ns
slew / capacitance pins  17 / 10               250 / 243             339 / 240
hold, slow / fast        +0.001 / -0.167 ns    -0.078 / -0.056 ns    -0.142 / -0.095 ns
=======================  ====================  ====================  ====================

With the fitted values the estimate at global route shows the routed
database's misses: the same worst path (``u_regs.inj_mem[2]`` through a
NOR2 of drive 1, ``_190187_``, which drives 0.309 pF at 3.925 ns of slew,
into grid bank 8's ``A_DIN[61]``; routed, 0.347 pF and 4.41 ns), and
nearly as many capacitance misses (243 against 240). The platform's values on the same guides
show a tenth of the electrical misses. Its -1.204 ns is not the stage's
-0.043 ns because the probe's fresh global route is not the stage's, whose
nets the repairs had rerouted incrementally; the probe compares the two
sets of values on one set of guides.

The fit takes 22,185 signal nets of 50 um or more, capacitance per layer
by least squares without an intercept (sign-off's SPEF holds no pin
capacitance), resistance per layer after the vias' cuts at sign-off's 20
ohms. On the 1,038 nets over 1 mm the fitted capacitance is 0.996 of the
SPEF's in total, and each net lies between 0.91 and 1.11 of it (10th to
90th percentile). The generator writes ``flow/scripts/layer_rc.tcl`` with
its figures in the header, scales the slow and fast corners' capacitance
as sign-off's SPEF do, and fails without writing when a layer comes out
zero or negative, when fewer than 1,000 nets match, or when the long nets'
total misses by more than 5%. The flow reads it as
``LAYER_PARASITICS_FILE`` from the floorplan on, and the flow's timing
report and the ECO rounds read it too. Seen to fail once: given a typical
SPEF cut short after its name map, it stopped with "FAIL only 0 nets of
at least 50 um matched the SPEF", exit status 1, and wrote no file.

The parent table's corner
-------------------------

Run 031 found that the core grid's TopMetal1 straps, whose via stacks
reach Metal1 at every row, stood 0.48 um from the parent table's west edge
and across its east edge, so that no vertical track ran beside the macro
at either corner, where the router's last violations sat in runs 025 and
031. ``flow/scripts/macros.tcl`` now moves the table from the corridor's
middle, in whole vertical track pitches (0.48 um), to the position within
one strap pitch whose nearer edge is farthest from any strap: 26.88 um
west, both edges 22.40 um clear (the strap pair leaves 48 um free in each
60 um pitch). The strap pattern is written once in ``flow/scripts/plan.tcl``
and read by ``pdn.tcl``. The table is still in the corridor's middle third
(the floorplan check passes: centre at x = 1321.7 um).

The rebuild
-----------

Two builds from synthesis to global route ran side by side on four threads
each: A with both changes (``build/base32``, the stamped sign-off build's
stages), and B with the fitted RC only and the table centred (a scratch copy
of the tree). Run 025 is the base before them.

===============================  ==============  ==============  ==============
Figure                           Run 025         A (RC, table)   B (RC only)
===============================  ==============  ==============  ==============
Placement repair buffers         552 (415 nets)  840 (563 nets)  807 (536 nets)
Tree: mean register arrival,     3.194 ns        3.595 ns        3.339 ns
slow (estimate)
Tree: timing repair              6 added,        25 added,       101 added,
                                 38 resized      122 resized     137 resized
Global route overflow            0               0               0
Global route wire                10,105 mm       9,911 mm        10,035 mm
Setup repair at global route,    -1.862 ns       -1.981 ns       -2.099 ns
start (its estimate)
Setup repair, end                -0.043 ns       -0.363 ns       -0.717 ns
                                 (1 endpoint)    (20 endpoints,  (15, TNS
                                                 TNS -1.9 ns)    -2.2 ns)
Setup repair moves               79 added, 229   259 added, 411  262 added, 540
                                 resized         resized, 6      resized, 27
                                                 removed         removed
Hold buffers at global route     241             611             336
Antenna diodes at global route   898             1,070           973
Standard-cell instances          99,975          101,277         100,783
Synthesis to global route        65 min          61 min          62 min
===============================  ==============  ==============  ==============

With the fitted RC the repairs see about 40% more load on the long nets
and stop short of zero: A's global route ends at -0.363 ns by its own
estimate, which is now meant to be close to what sign-off will extract,
where run 025's -0.043 ns became -3.264 ns. A costs 1.3% more instances
than run 025. Moving the table cost no slack at global route (A is 0.35 ns
better than B; with one placement each, that difference is not read as a
gain of the move). A needs 611 hold buffers at global route, B 336 and run
025 241; why A needs so many more than B was not traced.

Router
------

The route stage of A (``make base-route``, the stamped build's stage) runs
on twelve threads, with the machine otherwise idle from its first pass on
(B's global route ended during it, and the probe above took three threads).
Pin access took 6 minutes. Violations after each pass, against run 025
(whose first passes shared the machine with two four-thread jobs):

=====  ==========  =======  ==========  =======
Pass   Run 032     Minutes  Run 025     Minutes
=====  ==========  =======  ==========  =======
0      72,038      23.2     75,214      43
1      37,857      21.7     41,187      32
2      35,607      21.3     38,267      27
3      5,957       15.3     7,674       32
4      2,271       12.0     3,222       16
5      1,110       10.0     2,399       13
6      591         4.7      1,651       13
7      425         6.8      1,162       7
8      351         4.2      897         13
9      297         9.8      723         19
10     120         9.9      412         29
11     70          8.6      204         24
12     59          5.5      169         17
13     50          5.4      106         23
14     50          1.7      100         42
15     49          2.2      41          6
16     48          2.1      41          4
20     29          1.6
25     25          3.6
28     2           11.0
37     2           0.1
=====  ==========  =======  ==========  =======

Every pass from the third on leaves fewer violations than run 025's, and
the passes from the tenth on are short: run 025 spent 17 to 42 minutes on
each of passes 9 to 14 on about two busy threads at the table's north-west
corner, which now holds none. Passes 0 to 16 took 2 hours 44 minutes
(run 025: 5 hours 22 minutes to pass 16). After pass 5 the violations lay
at the west column's channel mouths and east of the table's north-east
corner (x 1460 to 1580 um, y 920 to 1000 um); after pass 20, 16 of the 29
were on the clock's root net ``clk``, which has the tree's non-default
rule and runs from the port on the north edge to the root buffer
``clkbuf_0_clk``, placed against the table's east edge (the tree's centre
falls inside the table), passing standard-cell pins at x 1498.5 um, y 958
um. From pass 28 on the two violations left are one short between ``clk``
and ``_029505_`` on Metal2 at (1498.94, 958.5) um.

Passes 29 to 44 kept the two violations (0.1 to 9.4 minutes each). The
stage goes on to the router's last pass (63), then its antenna loop, the
checkpoint and the stage's stamp; it had not ended at this record, so the
route stage's time and its final count are not in it, and the rebuild's
time to GDS is not measured yet.

What is not known yet
---------------------

- The routed timing of the new base with sign-off's parasitics: the
  estimate at global route is -0.363 ns on 20 endpoints, and the probe on
  run 025 read 0.28 ns better than sign-off (-2.982 against -3.264 ns), so
  the routed figure is expected near that estimate but is not measured.
  The hold repair at global route (611 buffers, +0.050 ns by estimate) is
  likewise not measured routed.
- Whether the router clears the last short. The clock's root net carries
  the tree's non-default rule, and its root buffer stands against the
  table's east edge because the tree's centre falls inside the table; if
  the short stays, the base closure's first round reroutes the nets its
  markers name.
- The tree's SRAM advance with the fitted RC (0.397 to 0.497 ns ahead of
  the mean register arrival of 3.595 ns by the tree step's estimate) and
  the typical-corner clock slew, both to be measured routed.

Next
----

The route stage's end, the fill stage and the GDS (``make base-finish
base-gds`` on this build), then sign-off's parasitics and the project's
timing report on the final database, compared with the estimate above,
and the full sign-off run. If the routed misses are larger than the
estimate's by more than the fit's spread, a setup margin at global route
sized from that difference is the flow change to make. Then the base
closure's rounds on this base.

