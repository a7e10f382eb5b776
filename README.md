# Pianette-DCT

Pianette-DCT is the detection clustering and tracking front end of a 77 GHz
corner-radar SoC. It takes up to 512 detections a frame on a valid/ready
stream, bins them into a 48 x 48 range-azimuth grid, clusters them with a
density-based search, tracks up to 64 objects with per-axis Kalman filters and
global nearest-neighbour assignment, and sends the object list on a second
valid/ready stream. Track memories carry SEC-DED and the per-frame memories
parity. It is one flat block in IHP SG13G2 with 16 SRAMs and about 75,500
logic cells, designed for a base revision at 115.2 MHz and a second revision at
120 MHz that is reached by timing ECO on the routed base database.

![Layout of run 037](doc/figures/layout_run037.png)

The frozen RTL routed (run 037, router's database before the antenna
diodes): SRAMs in colour by unit (detection list orange, grid banks blue,
parent table purple, accumulator green, track memories red), standard-cell
density in grey, ports in yellow. The outer parts of the channels between
the macros are kept free of logic, and their 500 um mouths at the corridor
are open; the parent table stands 26.88 um west of the corridor's middle.
The rows of regular texture north of the table are the label queue's
registers, placed there as a block before global placement.

**Status: neither revision is signed off.** The RTL is frozen at 3fb3511.
That freeze bounds the frame rather than a phase: the tracker's assign phase
starts a rescan only while the frame is below a deadline 489 cycles short of
the frame time, tracks cut off by it coast without a miss, and the count
phase no longer rewrites full-bin detections. Full frames whose tracks
contend for the clusters, or whose clusters have border points or meet full
bins, now keep the frame time at one lane; a full frame whose query-only
detections each list 18 neighbours does not, because the label phase has no
bound (below and in `signoff/pending`). The outline of the first freeze
(630f4a7) is now fixed in the flow (die 2698.08 x 1693.44 um, 4,569,037 um2),
and the current RTL fills 0.561 of its core (run 035).

Main now carries three mends of the clustering phases after the freeze,
which are not laid out yet (runs 039 and 041): a find of the label phase
writes the root into every entry it passed, resolve writes the cluster number
back after each find, so a chain of former roots is walked once, and resolve
keeps the first 16 entries a find passes and writes them back one a cycle.
Full frames whose rows leave such chains keep the frame time (12,827 and
12,285 cycles at one lane), and so does a full frame whose border detections
resolve finds through twelve such chains (7,482 cycles at three lanes, 7,734
before the path buffer).

Run 041 tried the two remaining mends and froze neither. The greedy
assignment over sorted pair lists, brought onto main with an outline derived
from its netlist (91,283 logic cells, die 2838.72 x 1780.38 um, under the
locked 5,259,470 um2), passes the bench, but its round logic misses the clock
by 7.06 ns at placement and by 3.59 ns after global route's repair (no
overflow): about 45 gates from the round counter through the minimum over the
list heads into the filter's target register. A label schedule with flag maps
of the core and attached detections and a second pass for border detections,
built in RTL and cycle-exact with its model (bench 16 of 16), brings the
workload's dense, query-core, full-bin and star frames within the frame time,
but grows the label unit from 7,651 to 34,038 cells. A search for long frames
found a full frame whose label phase takes 23,149 cycles in either schedule:
each time a detection moves a large cluster's root below a lower one, every
entry compressed before points to a former root, and query-only detections
that list 18 of them start a find for each. Both trials are kept as patches
(`runs/041-lean-assign.patch` at this landing, `runs/041-label-maps.patch`
at 053edf1).

The frozen RTL is now routed (run 037): the label unit's result queue is
placed as a block beside its union-find engine before global placement, and
the global placer times the clock gates as early as the tree will make them.
Global route ends at -0.732 ns on 20 endpoints by the flow's estimate, the
router is clean after pass 17 in 1 h 18 min on twelve threads, and sign-off
run on the router's database (before the antenna diodes) passes placement,
size, structure, crossings, grid, macros, routing, power, IR drop, corners,
parasitics, constraints, exceptions and the clock checks (clock-pin slew
82.9 ps at the typical corner), while setup misses by 0.499 ns on 21 of
24,469 endpoints, hold by 0.149 ns at the fast corner on 39 (tracker to
tracker), and the electrical limits on 21 slew and 34 capacitance pins; the
gate-level bench (24 of 24) and equivalence pass on its globally routed
netlist. Its antenna loop ended with no net over the ratio after three
rounds, and the base was built to its GDS in 4 h 19 min from the start of
synthesis. Its full sign-off run on the final database, started at the
landing, had passed 25 checks 25 minutes in, among them LVS, the antenna
check, routing, IR drop, equivalence, the RTL check and the gate-level
bench, with setup (-0.469 ns on 24 endpoints), hold and the electrical
limits open under their pending rows; DRC and the rest had not ended (run
037 record). The misses are the base closure's ECO work.

Run 025 of the first freeze was the earlier routed base: its sign-off run
(run 028) passed LVS, the antenna check, equivalence, the RTL check, the
gate-level bench, IR drop, the routing check and DRC, and the project's own
checks, but missed func setup by 3.264 ns on 1,237 endpoints and the
electrical limits on 339 slew and 240 capacitance pins at the slow corner,
where its global route had ended at -0.043 ns by the flow's own estimate.
Run 032 found the cause: the flow
judged every wire by the platform's layer RC, which gives the routed nets
0.69 of the capacitance that sign-off extracts at the slow corner (0.61 on
nets over 1 mm). The flow now reads per-layer RC fitted to sign-off's
extraction (`scripts/layer_rc_fit.py`, `flow/scripts/layer_rc.tcl`), and the
parent table stands clear of the TopMetal1 straps whose via stacks had
blocked the router. The clock tree's root nets now route on default rules,
since run 032's router kept one short on the root net's double-spaced wire
for 22 passes.

With these changes the first freeze was routed again (run 033): global route
in 42 minutes on four threads at -0.352 ns by the flow's estimate, the router
clean after pass 22 in under two hours, and routed timing with sign-off's
parasitics at -0.351 ns on 8 endpoints, hold -0.016 ns at the fast corner,
and 19 slew and 31 capacitance pins over their limits. The estimate now
tells what sign-off will see. The frozen RTL's first placement put the label
unit's union-find engine 560 um from its result queue, whose pop it decides
in the same cycle, and global route ended at -2.134 ns (run 035); fences to
hold the two together made global placement diverge (run 036), and the
queue's block is what run 037 keeps.

Timed at 8.333 ns on run 018's global route, the base misses on 324
endpoints by up to 0.722 ns, spread over 16 unit pairs, against an ECO budget
of 5,457 instances (5% of 109,139), so the RTL stays frozen (run 018 record).
Routed, before its closure, the base misses 8.333 ns by 3.611 ns on 1,912
endpoints with sign-off's parasitics, 1,092 of them from the register
unit's configuration registers, whose nets cross the die (run 028); the
base closure mends the same nets at 8.68 ns first.
The table gives each target, where it stands and the run that measured it;
the figures are from the commits that carry their run records.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Base clock, placed setup at slow corner | 8.68 ns, WNS within 5% of the period (-0.43 ns) | -0.250 ns at the reciprocal's first remainder stage; the label unit's table-enable path -0.03 ns (run 018: -0.556 ns) | run 025 |
| Base clock after the tree | setup and hold met at slow and fast corners | frozen RTL with the queue block: setup -0.011 ns on 1 endpoint (an ingest register), hold +0.050 ns with 283 hold buffers (flow's repair, both corners; run 035 without the block: -1.190 ns on 48); first freeze: setup +0.004 ns, hold +0.050 ns with 742 hold buffers (run 025) | runs 025, 037 |
| Base clock at global route | no overflow, timing nearly met | frozen RTL with the queue block: no overflow, setup -0.732 ns on 20 endpoints (TNS -5.1 ns at the endpoints) by the fitted estimate (run 037; run 035 without the block: -2.134 ns on 812); first freeze: -0.352 ns on 14, which routing and sign-off's parasitics then gave as -0.351 ns (run 033) | runs 033, 035, 037 |
| Base clock at sign-off | setup and hold met in every mode and corner | no final database yet; the frozen RTL's router database before the antenna diodes, by `signoff run` on it: func setup -0.499 ns at the slow corner on 21 of 24,469 endpoints (TNS -4.2 ns), met at typical and fast; hold -0.100 ns slow (1 endpoint), -0.127 ns typical (7), -0.149 ns fast (39), shift the same (run 037); the first freeze routed with the fitted RC: setup -0.351 ns on 8 (run 033); run 025's routed base on the platform's RC: -3.264 ns on 1,237 (run 028), not closed by its rounds (runs 029 to 031) | runs 028 to 031, 033, 037 |
| Detailed route | no violation | frozen RTL: none after pass 17, 1 h 18 min on twelve threads with pin access (71,129 after the first pass); its antenna loop (222 nets) needed three rounds of diodes (352, 22, 1) and 2 h 3 min, 3 h 21 min for the route stage (run 037); first freeze: none after pass 22 in 1 h 58 min on ten (run 033); run 025: none after 6 h 17 min, and none after two antenna rounds (runs 025, 027) | runs 025, 027, 033, 037 |
| DRC, LVS, antennas | no marker, no short or open | all three pass on run 025's routed base (DRC with the kit's main rule tables; extra rule sets not run, density not checked); not run on the frozen RTL's layout, whose GDS is not made yet | run 028 |
| Full rebuild | within about five hours | base from synthesis to GDS in 4 h 19 min (run 037: 34 minutes to global route on four threads, 3 h 21 min for the route stage on twelve, 2 h 3 min of it in three antenna rounds, 6 min for the fill stage on eight); the base closure's rounds, the views and the sign-off runs of `make signoff` not timed; runs 015, 024 and 025, 027 had missed it | runs 025, 027, 037 |
| 120 MHz revision by ECO | 8.333 ns, within 5% of instances | not built; the routed base before its closure at 8.333 ns: WNS -3.611 ns, TNS -1,500.3 ns, 1,912 endpoints (run 018's global route: -0.722 ns, 324 endpoints); the closure's round recipe on that database at 8.333 ns, by estimate only: -0.516 ns with 1,653 instances touched (1.6%) | runs 018, 028, 030 |
| Clock slew at typical | at most 150 ps | 82.9 ps at most on the frozen RTL's router database, sign-off's clock checks pass in both modes (run 037); run 025's routed base had 159.9 ps on 1 of 11,488 clock pins (run 028) | runs 028, 037 |
| Frame time | every full frame within 5,000 + 8,192 / lanes = 13,192 cycles at one lane | 34,154 cycles in the model for a searched frame whose query-only detections read stale entries (label phase 23,149 cycles), and 13,556 for one whose border ends lie below chains of 47 former roots (resolve 2,024), both checked in the model only; in the workload, over the budget: 128 query-only detections that each list 18 neighbours 16,471 (label 5,690), 384 query-only singles 13,373 (label 2,670), tracks that rank the clusters alike 13,193 in the model (13,190 in the RTL, assign phase cut by the frame deadline); the other full frames meet it: border-point clusters moved over live tracks 13,184 (cut), 384 detections in full bins 13,184, rows that leave chains of former roots 12,854, 12,827 and 12,285, typical frame moved by 512 azimuth codes 12,828, typical 12,187; every workload frame equal to the model | bench `workload`, run 041 |
| Gating lanes | 1 to 3, nearest 33,000 cells | 1 | run 020 |
| Cells | about 75,500 logic cells, corrected from the first estimate of 33,000 (locked bar 1.5 x 66,000 = 99,000) | 76,327 logic cells on main with run 039's clustering mends, 76,112 on the frozen RTL (first freeze 75,502, split by unit in run 022); the sorted-list assignment 91,283 (run 041); no function was cut | runs 016, 022, 035, 039, 041 |
| Utilization | 56% at 1.6:1 | 0.562 of the core fixed at the first freeze, 2682.72 x 1678.32 um, on main (frozen RTL 0.561, first freeze 0.559); the sorted-list assignment 0.560 of the core derived from its netlist, 2823.36 x 1765.26 um (run 041) | runs 016, 035, 039, 041 |
| Scan | six chains within 5% | 6 chains of 1,914 or 1,915; all six flushed on run 017's netlist after the tree, every chain ending on a flip-flop with a reset | run 017, CI |
| SRAM clock branch | 0.4 to 0.6 ns ahead of the registers | frozen RTL's router database, sign-off's parasitics, slow corner: 0.064 to 0.418 ns (mean 0.311 ns), 11 of 16 below 0.4 ns, where the tree's step had 0.403 to 0.493 ns on placement estimates (run 037, `scripts/clock_report.tcl`); run 025's routed base: 0.260 to 0.570 ns (run 028) | runs 028, 037 |
| IR drop | at most 3% per rail, grid sized for 2.8% | 0.07% on VDD, 0.06% on VSS (static, workload activity, 630 feed points a rail) | run 013, full sign-off run |
| Bench | every run passes | 16 of 16 items pass | `make ci-function`, run 041 |
| Gate-level bench | every run from every start | 24 of 24 on the frozen RTL's globally routed netlist with the queue block, each from four starts, which is equivalent to the synthesized netlist and to the RTL (364 of 39,524 compare points of the RTL check rest on 20,000 random cycles, not a proof) (run 037); the same on run 035's placement | runs 035, 037 (`signoff run --only equiv,rtl,gatesim`) |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.2% of branches | `make ci-function`, run 039 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20; five survivors listed below | `make ci-function`, run 039 |
| Early sign-off | constraints, budgets, exceptions | passes | `signoff --early` in CI |

Every open item stands in `signoff/pending` with its figure. The next work
is in the RTL, before the base of 3fb3511 is closed: the assignment must give
the greedy answer in every frame and every full frame must keep the frame
time. The workload case lists the three frames where the deadline loses the
greedy answer and the six where a clustering phase exceeds the frame time as
listed misses (verification page). The sorted-list assignment needs its
round split over more cycles before it can be frozen (run 041), and a bound
on the label phase needs both a cheaper way to learn a neighbour's kind than
18 lookups of a 512-bit map a cycle and a cure for stale entries, which no
schedule built so far has. The outline is derived again at the next freeze,
within the locked die area. After that freeze comes a new layout of the base,
its closure by the ECO rounds (`make eco ECO_REVISION=base`; its first round
no longer splits run 025's clock leaf, which stays in
`runs/029-clock-leaf-split.patch` for 948a3af, where that round ran), the full
sign-off and the views, then the 120 MHz rounds.

Known weaknesses, apart from the open items:

- The frame time is kept by cutting the assign phase at a deadline: tracks
  still competing for a cluster then coast without a miss and no track is
  born in that frame, so under heavy contention, or after long clustering
  phases, the assignment differs from the greedy one (the workload's
  contention frame: 102 rescans, then 50 of its 64 tracks cut; the moved
  border-point frame: 6 rescans, 24 cut; the short contention frame of 70
  detections, which has no time limit, is cut too). The frame does not say
  that it was cut; a cut track reads as coasting. The workload lists these
  three frames as misses.
- The label phase has no bound within the frame time. Besides the frames
  listed in `signoff/pending`, the full-bin frame keeps the budget at one
  lane by 8 cycles (13,184), and at three lanes, which is not built, it takes
  7,812 cycles against 7,730, and the full-bin frame over contending tracks
  9,098 at two lanes (reference model). Full frames whose query-only
  cores alternate between two blocks of bins, so that almost every entry
  they read starts a one-step find, take up to 9,908 cycles of label and
  20,552 in all at one lane (model, run 039); the find walk does not help
  them.
- Resolve is bounded by 2 *N* + 7 + 2 *C* + 3 *W* + 2 *R* cycles (*C* finds,
  *W* entries written by walks, *R* of them read again beyond the 16 a find
  keeps), at most 3,591 for 512 detections; the workload's end-chain frame,
  whose border ends are attached below chains of 47 former roots, takes 2,024
  (model, run 041), where the typical frame takes 1,031.
- The stale-reader frame was found by a search over event orders that had
  not converged (run 041), so longer label phases are likely.
- On the two searched frames (stale readers, end chains) the RTL ends the
  frame one cycle after the model. The cause was not found in this run, so
  both are checked in the model only and stay out of the bench.
- The unit timing of the label unit's union engine, synthesized alone and
  repaired without wires at 8.68 ns, fell from +1.84 ns to +0.09 ns with the
  find walk, on a path the walk does not touch (the item queue's write
  enable from the copies' entries); the flow has not placed the new RTL
  beyond global placement in CI.
- Synthesis merges the nine per-bank copies of the grid hand-over select in
  the neighbour unit into one register, although the RTL keeps them apart
  (run 010). The paths it feeds meet timing after the tree.
- The flow's repair after global route left strings of up to 18 rebuffer
  cells on the accumulator reciprocal's remainder stages (about 2 ns); the
  ECO's first round removes such strings before it repairs again.
- A repair on the routed database is costly: in a trial on run 013 the
  router laid the stripped nets across the kept wires, 1,871,244 violations
  after a first pass of 3 hours 45 minutes (run 026); on run 025's clean
  checkpoint a round that rerouted 1,196 nets came down to 13 violations
  after 35 passes and kept them through pass 60 (run 028). The fill stage's hook no longer repairs or
  extracts, and keeps the name `route_repair.tcl` (and the flow settings
  their old comment on it) until the settings next change, since that
  rebuilds every stage.
- An ECO round's repairs judge the nets they edit by Steiner-tree
  estimates, and routing on this floorplan stretches long nets well beyond
  them: the base closure's first round went from setup +0.001 ns by its
  estimate to -4.349 ns routed (run 029). Its router needed 3 hours 35
  minutes for thirteen passes and left 183 markers at three macro corners.
  Run 030 estimates the edited nets 1.9 times longer. After the router's
  first three passes (run 031) the long edited nets' median stretch was
  1.29, but a tenth of them were routed more than 3.17 times their pin
  boxes, along detours that the incremental global route gave them, and
  setup came out at -1.875 ns. Its round reroutes 3,165 nets, and the
  router's passes came down slowly (55,437 markers after the first, 814
  after the eleventh) in the corridor round the parent table.
- The incremental global route of a round reroutes only the nets whose
  connections the round changed (2,102 in round 1); the 2,150 other nets
  whose wires the round removes, those of resized cells, keep the guides
  they had in round 0, which a cell moved by legalization (up to 122.6 um
  in round 1) no longer reaches.
- `repair_timing` stops well short on the routed base (run 030: its last
  iterations changed nothing at -1.764 ns by estimate), so the rounds size
  the drivers on the worst paths themselves (`eco/size_paths.tcl`); that
  step is greedy, trying one cell at a time, and leaves flip-flops alone,
  so a weak flip-flop driving a long net stays a limit.
- A resumed route stage is not the same run as an unbroken one: the router
  started from the stored checkpoint gave other counts in the antenna loop
  than the stopped session had (run 028), so run 025's route is repeatable
  only through the same resume.
- The SRAM clock branch sets each group of four macros by its mean, so one
  macro of a group can fall outside the advance window while the group is
  inside it (the parent table at 0.383 ns after run 025's tree). Routed, the
  group's branch net runs round the macros' column, and on run 037 it gave
  the leaves of one group 0.32 ns apart where the tree's estimate had them
  within 0.014 ns, which leaves 11 of 16 SRAMs below the 0.4 ns advance.
- The kit's well rules, read from their own marker file, report 258 NW.b1
  markers inside each of the twelve paired SRAMs of run 013, between the
  macros' own NWell stripes; signoff does not check inside the kit's macros
  and does not count them, and the same rules on a flattened copy of one pair
  find none. Their cause was not found.
- Five mutants survive the bench (its bars are met). Each was worked
  through against the specification and none changes what is seen at the
  ports or registers (a cycle combination that never occurs, a clock gate
  held open, a flag that nothing reads, a comparison equal at its only
  differing value), so no check was added; the verification page gives the
  reasoning for each. It is reasoning and 84 extra runs, not a proof.
- The channel branch buffers made no measurable difference to global route
  (run 012). They are kept because they cost little.
- The label queue's block is placed at fixed coordinates (centre 1500, 1200
  um) chosen from run 035's connections, not computed from the netlist;
  another RTL would need them chosen again. The block's comment in
  `flow/scripts/queue_block.tcl` gives 598 um as where the queue feeds the
  accumulator; that is the mean of the accumulator registers that feed the
  queue (the 27 that it feeds sit at 805 um). It stays until the placement
  stage next changes, because an edit there rebuilds every later stage.
- The global placer's timing-driven step saw a worst slack of -9 ns in
  every run, a neighbour bank's forward path through cells not yet sized,
  which sets the scale of its net weights; raising their ceiling made the
  placement worse (run 037).

## Documents

- [Specification](doc/specification.rst), with the [clustering](doc/clustering.rst)
  and [tracker](doc/tracker.rst) sections
- [Interface](doc/interface.rst): ports, register map, handshakes and resets
- [Floorplan](doc/floorplan.rst) and [integration notes](doc/integration.rst)
- [Verification](doc/verification.rst) and the [design review](doc/design_review.rst)
- [Runs](runs/runs.csv), with a record of each run that decided something

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the sign-off tool on the sources (lock, design, bench, coverage and
mutants), the flow through global placement with the project's check of its
constraints, macros and supplies, `signoff run --early` on the placed
database, the floorplan and scan check, and the project's own checks on inputs
they must reject.

`make signoff` rebuilds the base revision in `build/base` stage by stage,
takes the 120 MHz revision from it by the ECO rounds in `eco/`, writes the
hand-off views of both (`make views`: GDS, LEF, Liberty and SPEF at slow,
typical and fast, netlist and the SDC of each mode, in `build/views/base`
and `build/views/eco`), runs `signoff` on `signoff/pianette.toml` and
`signoff/pianette_eco.toml` and every own check on both final databases, and
prints a table of the steps, failing if any step failed. It takes hours and
runs outside CI. Each stage of the base build is skipped while a content
stamp of its inputs (RTL, settings, constraints, hook scripts, tool
versions, the previous stage and the stage's thread count) still holds, so
a rebuild can span sessions and is never stale; `make base-status` says
which stages hold. Threads are pinned: four to global route, twelve for the
router, eight after it. A route stage stopped during its antenna loop goes
on from the router's checkpoint with `make base-route-resume`, which is
refused unless every earlier stage's stamp holds and the stage was started
with the same inputs, and whose stamp says it was resumed; `make test` sees
it refuse an empty build (`tests/cases/resume_bad`). `make signoff` has not been run to the end yet.
`make cases` regenerates the test cases from the reference model, and
`make budget` prints the phase cycles of a full frame.

Tools the project needs, all used where they are installed: `signoff` (the
project's sign-off), OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and
Yosys, Verilator, Icarus Verilog, KLayout and its Python module
(`$PYTHON_EXE`), Python 3 with the standard library only, and the IHP SG13G2
kit (`$PDK_ROOT`).

## Own checks

The sign-off tool does not make these, so the project does:

| Check | Script | Seen to fail on |
|---|---|---|
| Floorplan and scan targets on the placed database | `scripts/check_floorplan.py` | a database with grid bank 0 turned (`tests/cases/floorplan_bad`) |
| Constraints, macros and supplies after global placement | `scripts/ci_placed_check.tcl` | a constraint that matches nothing (`tests/cases/sdc_bad`) |
| TopMetal2 wide-line spacing (TM2.bR) | `scripts/check_tm2.py` | two 10 um lines 4 um apart (`tests/tm2_inputs.py`) |
| No unknown control output after reset (four-state) | `tests/xcheck/xcheck_tb.v` | an output flip-flop without reset (`tests/cases/xcheck_bad`) |
| Scan shift through every chain of a netlist | `scripts/scan_flush.py` (`make scan-flush`) | two chains broken (`tests/cases/scan_bad`) |
| Clock insertion delay, spread, SRAM advance, port registers | `scripts/clock_report.tcl` (`make clock-report`) | a database before the tree and one with the SRAMs clocked late (`tests/cases/clock_bad`) |
| Back-to-back SRAM pair against the kit's DRC deck (main table, with the front-end and well rules) | `scripts/sram_pair_drc.py` (`make sram-pair-drc`) | an abutting pair (`tests/cases/sram_pair_bad`) |
| Supply grid of the 120 MHz revision unchanged from the base (every VDD and VSS special wire and via) | `eco/grid_check.py` | one Metal5 VDD strap 0.1 um narrower (`tests/cases/eco_grid_bad`) |
| Instances that the ECO touched, against 5% of the base's standard cells | `eco/touched.py` | 7,195 of 107,916 cells moved one site (`tests/cases/eco_budget_bad`) |
| Gain divider, every operand pair | `tests/units/tracker_divider_tb.sv` (`make check-divider`) | one quotient digit changed |

The IR-drop feed points in the sign-off configuration are generated by
`scripts/feed_points.py` (`make feed-points`) at the assumed SoC TopMetal2
crossings given in the integration notes.

Flat timing across a hierarchy does not apply, because the block is one flat
level. The constraints set no clock-path transition limit, so no clock-tree
slew measurement of the project's own is needed beyond the sign-off tool's.
