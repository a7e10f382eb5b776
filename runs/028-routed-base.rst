028 The routed base and its closure by ECO
==========================================

Run 025's route stage reached zero router violations in the last session
(6 hours 17 minutes on twelve threads, pin access included) and wrote its
checkpoint (``5_2_route_drt.odb``), but the session stopped 90 minutes into
the antenna loop that follows, so the stage had no stamp. This run resumes
the stage from the checkpoint, times the routed database with extracted
parasitics for the first time on this flow, finds why it misses by far
more than the global route did, and adds the stage that mends it: the base
closure by ECO rounds on the routed database.

Route stage resumed
-------------------

``make base-route-resume`` (``scripts/stage_stamp.py resume``) checks every
stamp up to global route, reads the checkpoint and runs the antenna loop of
the route stage's hook and the end of ``detail_route.tcl``
(``scripts/route_resume.tcl``, kept outside ``flow/scripts`` so that no
stage's stamp changes). The stamp it writes carries a note that the stage
was resumed and from which checkpoint. This first resume could not check
that the checkpoint was made from the present route inputs, because the
stage was started before stages recorded their inputs at start
(``stamps/STAGE.started``, written from now on); it says so in the stamp.

The checkpoint had 245 nets (270 pins) over the antenna ratio, although the
repair at global route had left none: the detailed router's wires are
longer and on other layers than the global router's estimate. The loop
inserted 395 diodes and routed again on twelve threads:

=====  ==================  ==========  ==================  ==========
Pass   Round 1             Time        Round 2             Time
=====  ==================  ==========  ==================  ==========
0      11,812              6.3 min     856                 4.1 min
1      1,686               5.5 min     160                 4.5 min
2      1,415               3.0 min     112                 0.7 min
3      122                 6.4 min     61                  7.2 min
4      61                  2.9 min     61                  17.2 min
5      25                  1.7 min     (later passes)
6      25                  1.9 min
7      0                   24.0 min
=====  ==================  ==========  ==================  ==========

Round 1 (395 diodes for 245 nets) took 52 minutes of routing with pin
access and left 8 nets over the ratio; round 2 left none, so the loop
ended after two rounds (the log says "Antenna rounds after detailed
routing (resumed from the checkpoint): 2"). The resumed stage took 2 hours
22 minutes from start to stamp, and the whole route stage about 8 hours 40
minutes over two sessions. The stopped loop of the last session had left 14,942
violations after its first pass and 111 after its seventh: a router started
from the stored database does not repeat one that goes on in the session
that routed, so the resume is not the same run as an unbroken stage.

The fill stage then ran (``make base-gds``, eight threads; fill 2.4
minutes, final report 6.9 minutes, GDS 25 seconds).

Sign-off of the routed base
---------------------------

``signoff run signoff/pianette.toml`` on the stamped base's final database
(six jobs, about an hour, beside the base closure's first attempt) gave
SIGNOFF FAIL, with 21 checks passed. Three checks failed only because
their pending rows now cover nothing: the RTL check (7 of 8, "not a full
proof: 378 of 39,181 compare points rest on 20,000 random cycles"), the
antenna check and LVS. Those rows are removed. Open:

=============  =============================================================
Check          Routed base (run 025), sign-off's parasitics
=============  =============================================================
slack          func setup -3.264 ns at slow (1,237 of 24,214 endpoints, TNS
               -963.6 ns); hold -0.142 ns slow, -0.064 ns typical,
               -0.095 ns fast, both modes; shift setup met
electrical     slow: 339 slew (worst 4.612 ns, at most 2.507 ns), 240
               capacitance (worst 592.9 fF); typical 19 and 135; fast 5
               and 70
clocks         typical corner: 159.9 ps on 1 of 11,488 clock pins (at most
               150 ps); shift port skew met
routing        21 Metal2 spacing, 3 non-standard Metal2 shapes; 15,829
               Metal2, 2,096 Metal3 and 1,145 Metal4 minimum-area markers
drc            7 M2.a and 10 M2.b (kit's main rule tables)
record         nothing signed off yet
=============  =============================================================

The routing check notes that no wire of the database has a patch, because
``extract_parasitics`` drops them, and that a database must be written
before it. The fill stage's hook (``route_repair.tcl``) extracted and
reported in the same session that writes the stage's database. The same
hook's extraction is the likely source of the pin stubs that stopped the
base closure (below).

Routed timing
-------------

The checkpoint was timed in func mode with the flow's extraction, scaled
as the fill stage's report scales it (slow corner 1.11 times, fast 0.89
times the nominal RC; these are not sign-off's parasitics):

=========================  ==================  =================
Figure, func at 8.68 ns    Global route        Routed checkpoint
                           (repair's own       (extracted)
                           estimate, run 025)
=========================  ==================  =================
setup WNS (slow)           -0.043 ns           -3.198 ns
setup TNS (slow)           -0.0 ns             -855.21 ns
failing setup endpoints    1                   1,281
hold (slow / fast)         met                 -0.118 / -0.079 ns
=========================  ==================  =================

The worst path runs from an injection register of the register unit
through a NOR2 of drive 1 whose output net carries 0.347 pF and reaches
4.41 ns of slew (limit 2.51 ns at that pin) to grid bank 8's forward word.
That net's pins span 206 x 400 um; its wires go 300 um east of them (1,463
um routed). The electrical check lists 116 slew, 203 capacitance and 54
fanout misses at the slow corner.

Cause: detours
--------------

``runs/028-detours.py`` compares each signal net's routed length with the
half-perimeter of its pins' box on the checkpoint:

On the router's checkpoint (lengths in um, SRAM marks a net that crosses
one)::

    routed 8323 mm, pin boxes 7265 mm
    over 300 um beyond the pin box, crossing an SRAM: 337 nets, 192 mm in excess
    over 300 um beyond the pin box, elsewhere: 316 nets, 160 mm in excess
    largest excess (routed, pin box, um):
         2342    1006  SRAM  net47473
         2845    1513  SRAM  u_tracker.u_gate.g_lane\[0\].u_lane.word\[35\]
         2197     865  SRAM  net47385
         2238     955  SRAM  net47351
         1456     196  SRAM  clknet_4_1_0_u_tracker.capture_clk
         1482     229  SRAM  clknet_4_6_0_u_tracker.capture_clk
         2507    1278  SRAM  net47982
         2207    1021        net46156
         2205    1046        net46176
         2224    1073        net44323
         1705     562  SRAM  sram_clock_2
         1785     676        u_tracker.u_gate.g_lane\[0\].u_lane.word\[12\]

Half of the nets that run 300 um or more beyond their pin box cross an
SRAM: their pins lie above and below one macro within its x span. The SRAMs
of both columns reach from the die's edge to the column's inner end and
block every signal layer that runs north-south over them, so such a net
goes round the column's inner end. A clock net of the tracker's capture
tree with its three pins 196 um apart runs 1,456 um, and a net from a cell
at x 2182 um to one 318 um north of it runs 415 um west and back. The other
half lie in the core, most of them around the parent table. The global
route's guides of the one crossing net read for this record (``_117885_``)
already go round the column, so the detours are not the detailed router's
own. Why the repair at global route let the worst of them pass is not
measured: the stored global-route database keeps no routes, so its
estimates of these nets cannot be read back.

A trial on the checkpoint
-------------------------

One round of the base closure's recipe ran on a copy of the checkpoint,
with the flow's extraction in place of sign-off's parasitics, on four
threads beside the resumed route:

==========================  =========  ========  =================  =====  =======
Step                        Setup WNS  TNS (ns)  Hold slow / fast   Added  Resized
==========================  =========  ========  =================  =====  =======
checkpoint                  -3.198     -848.2    -0.118 / -0.079    0      0
``repair_design``           -2.479     -775.3    -0.118 / -0.079    117    19
``repair_timing -setup``    +0.001     0.0       -0.118 / -0.079    50     199
``repair_timing -hold``     +0.001     0.0       +0.182 / +0.050    119    0
==========================  =========  ========  =================  =====  =======

In all 286 cells were added and 206 resized (some twice), 0.5% of the
base's standard cells; 1,196 nets lost their wires and were routed again.
The repair took about ten minutes. The router's pin access took 15 minutes, its passes kept all four
threads busy (18, 14, 11, 15 and 14 minutes for passes 0 to 4) and left
21,304, 3,414, 2,897, 388 and 275 violations; from pass 5 on they fell
slowly (229, 209, 203, 200, 189, 175 after pass 10, 9 to 12 minutes a
pass), then wandered between 35 and 89 up to pass 31 and reached 13 after
pass 35, where they stayed through pass 60 (about five hours after the
router started). The router stops after pass 64, so this round would end
with violations left and then enter its antenna loop; the trial was still
running at this record, and its violations were not located. The timing
figures are the repair's own estimates, with the edited nets on Steiner
trees, not routed figures.

The base closure
----------------

The base revision is now the stamped build's final database mended by ECO
rounds at 8.68 ns (``make eco ECO_REVISION=base``, ``eco/base_round_1.tcl``,
results in ``build/base_eco``, log ``runs/base_eco_rounds.csv``), and
``make signoff`` builds it as part of the base and runs the base's sign-off
and own checks on it. The 120 MHz rounds start from its final database, so
its 5% budget is counted against the base revision as signed off. Each
round reads sign-off's own parasitics of the database before it (``signoff
run --only parasitics``), as the 120 MHz rounds do.

The first attempt (``make eco ECO_REVISION=base``, eight threads) read
sign-off's parasitics of the routed base; its round 0 gives the same
figures as the sign-off run above (``runs/base_eco_rounds.csv``). Round 1
repaired to setup +0.001 ns and hold +0.142 / +0.051 ns with 372 cells
added and 222 resized (1,411 nets to route), then stopped in the router's
first pass with DRT-1010 ("Unsupported non-orthogonal wire", 87 of them,
all at the pin edges of SRAMs in both columns, e.g. net8043 on Metal3 at
2352.24, 1345.26 um on grid bank 7's upper edge). The trial above, on the checkpoint that the fill stage's hook never
touched, routed past that point. The hook no longer extracts, which
changes only the fill stage's stamp; the fill stage, the GDS and the base
closure run again from the stamped route.

The second attempt, on the rebuilt base, repeated round 0's figures and
round 1's repair exactly (372 added, 222 resized, 1,411 nets to route) and
routed without DRT-1010: 27,515, 3,802, 3,262, 682 and 542 violations after
passes 0 to 4 (12.6, 8.5, 6.2 and 13.2 minutes for the first four on eight
threads). It was still routing at this record. If its tail behaves as the
trial's, the round ends with a few violations that the router cannot
clear, and the base closure needs a way to place its new cells where the
router can reach them (fewer buffers in the congested windows, or the
cells' own room) before it can close.

The fill stage rebuilt
----------------------

With the hook no longer extracting, ``make base-gds`` ran the fill stage
and the GDS again from the stamped route (the route stamp held). On the
rebuilt final database:

- ``signoff run ... --only routing,drc``: the routing check passes (its
  pending row is removed), so the 19,070 minimum-area markers, the 21
  Metal2 spacing markers and the 3 non-standard shapes all came from the
  extraction. The DRC check with the kit's main rule tables passes too
  (its pending row is removed): the 7 M2.a and 10 M2.b markers had the
  same cause. It notes that density was not checked and the kit's extra
  rule sets were not run (``decks.extra_rules`` is false, as documented
  for a release over 10,000 cells). The two checks took 39 minutes on
  four jobs.
- The project's own checks (``make signoff-xcheck-base signoff-scan-base
  signoff-tm2-base signoff-floorplan-base`` pointed at the stamped base, the
  base closure not yet built): the four-state reset check passes on the
  final netlist (2,000 cycles, no unknown control output), all six scan
  chains flush (1,914 or 1,915 flip-flops), no TopMetal2 wide-line
  spacing violation, and the floorplan check passes. The ``xcheck``
  pending row is removed.
- The clock report (``scripts/clock_report.tcl``) with the parasitics of the
  sign-off run above: at the slow corner the 16 SRAMs are 0.260 to 0.570 ns
  ahead of the mean register arrival (mean 0.387 ns), 9 of them below 0.4
  ns; the register spread is 0.998 ns; at the typical corner one clock pin
  is over 150 ps, as sign-off found; the fast corner passes.

Round 0 of the base closure on the rebuilt database gives the same timing
as the sign-off run. Timed at 8.333 ns with the same parasitics (the 120
MHz constraints), the routed base misses setup by 3.611 ns on 1,912
endpoints (TNS -1,500.3 ns). 1,092 of them start at the register unit,
811 of those end in the neighbour unit: the configuration registers fan
out over the whole die on the long nets above. The 120 MHz budget is 5% of
the base revision's standard cells (the routed base has 100,380 without
fill, 5,019 at 5%).
