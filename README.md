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

![Layout of run 025](doc/figures/layout_run025.png)

The base database (run 025) after global route: SRAMs in colour by unit
(detection list orange, grid banks blue, parent table purple, accumulator
green, track memories red), standard-cell density in grey, ports in yellow.
The outer parts of the channels between the macros are kept free of logic,
and their 500 um mouths at the corridor are open. The routed picture comes
with the database's GDS.

**Status: neither revision is signed off.** The RTL is frozen at 630f4a7,
with the outline it gives (die 2698.08 x 1693.44 um, 4,569,037 um2). The
base database is run 025, the first run of the stamped sign-off build from
synthesis (leaf clock repair, a buffer at each SRAM clock pin, shared tie
cells, a density cap at the middle channel mouths, an antenna margin at
global route). Its route stage ended in run 028, resumed from the router's
checkpoint over two sessions (zero router violations, no antenna
violation), and its first full sign-off run (run 028) passes LVS, the
antenna check, equivalence, the RTL check, the gate-level bench, IR drop and
the shift-mode port skew, and with the fill stage rebuilt without its
extraction (which had dropped the router's patches) the routing check and
DRC pass as well; the project's own checks (reset, scan flush, TopMetal2,
floorplan) pass on it. It misses func setup by 3.264 ns on 1,237
endpoints and the electrical limits on 339 slew and 240 capacitance pins at
the slow corner, because nets that cross an SRAM column or pass the parent
table run hundreds of microns beyond their pin boxes, far beyond what the
repair at global route saw, and one clock pin is 10 ps over the typical
slew limit (`signoff/pending`). These misses go to the base closure: ECO
rounds on the routed database at 8.68 ns (`eco/`), each routed in a session
of its own from a saved global-route database. Its first round (run 029)
reached setup +0.001 ns and hold +0.142 / +0.051 ns by its own estimate;
timed with sign-off's parasitics after its router's first call (183 router
markers left, 3 hours 35 minutes), it mends hold at every corner (+0.131 /
+0.097 / +0.033 ns) and splits the slow clock leaf, but func setup is worse
than before it (-4.349 ns on 1,576 endpoints), because its repairs judged
the nets they edited by Steiner-tree estimates and routing stretched them
(one buf_1 it inserted drives 3,897 um of wire). Run 030 repeats the round
with the edited nets estimated 1.9 times longer, as routing made them, and
with the drivers on the worst paths sized by their timed effect after the
setup repair, which had stopped at -1.764 ns: setup +0.002 ns and hold
+0.095 / +0.051 ns by its own estimate, 992 cells added and 610 resized.
It reroutes 3,165 nets, and its router's first call was stopped after pass
10 (814 markers), since it could not end in the session. Timed with
sign-off's parasitics after the router's passes 0 to 2 (run 031, 8,938
markers left), that round misses func setup by 1.875 ns on 400 endpoints
(the base before it: 3.264 ns on 1,237) and hold by 0.009 ns on one
endpoint at the slow corner. Its long nets are the incremental global
route's doing: 480 of the 482 edited nets routed more than 300 um beyond
their pin boxes were guided so, because that route takes the routed wires
as blockages and finds the corridor round the parent table full. Run 031
routes the round again with the route's layer shares off and its guides
kept out of the four macro corners where the router's tail sat: the
router came down twice as fast (549 markers after pass 8, against 1,092),
but its tail stayed at the parent table's north-west corner (548 markers
after pass 9), and the session was stopped before the round had a
database. The 120 MHz revision starts from
the base closure's final database and has not been built.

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
| Base clock after the tree | setup and hold met at slow and fast corners | setup +0.004 ns, hold +0.050 ns with 742 hold buffers (flow's repair, both corners; run 018 needed 1,503) | run 025 |
| Base clock at global route | no overflow, timing nearly met | no overflow; setup -0.043 ns on one endpoint (a track memory input), hold met after the repair there | run 025 |
| Base clock at sign-off | setup and hold met in every mode and corner | routed base before its closure: func setup -3.264 ns at slow (1,237 endpoints), hold -0.142 ns (slow), -0.064 ns (typical), -0.095 ns (fast) in both modes; the closure's first round after its router's first call, sign-off's parasitics timed by `eco/report.tcl`: setup -4.349 ns (1,576 endpoints), hold +0.131 / +0.097 / +0.033 ns; the round repeated with stretched estimates and sizing: +0.002 ns setup by its own estimate, and after its router's passes 0 to 2: setup -1.875 ns (400 endpoints, TNS -121.2 ns), hold -0.009 ns (slow, one endpoint), +0.022 ns (typical), +0.013 ns (fast) | runs 028, 029, 030, 031 |
| Detailed route | no violation | run 025: none after the router's passes (6 h 17 min), none after two antenna rounds (resumed, 2 h 22 min); sign-off's routing check passes on the final database once the fill stage no longer extracts | runs 025, 027, 028 |
| DRC, LVS, antennas | no marker, no short or open | all three pass on the routed base (DRC with the kit's main rule tables; extra rule sets not run, density not checked) | run 028 |
| Full rebuild | within about five hours | not met after three different attempts, a fourth (the table move of run 027) not yet measured to its end: 65 minutes to global route on four threads, then 5 hours 22 minutes of detailed routing on twelve for sixteen passes (41 violations left), the late passes held up by a few workers at the parent table's corner | runs 025, 027 |
| 120 MHz revision by ECO | 8.333 ns, within 5% of instances | not built; the routed base before its closure at 8.333 ns: WNS -3.611 ns, TNS -1,500.3 ns, 1,912 endpoints (run 018's global route: -0.722 ns, 324 endpoints); the closure's round recipe on that database at 8.333 ns, by estimate only: -0.516 ns with 1,653 instances touched (1.6%) | runs 018, 028, 030 |
| Clock slew at typical | at most 150 ps | 159.9 ps on 1 of 11,488 clock pins of the routed base with sign-off's parasitics (131.6 ps on the tree with placement estimates, run 025); the closure's first round splits that leaf net, not yet measured by sign-off | runs 028, 029 |
| Frame time | 5,000 + 8,192 / lanes = 13,192 cycles at one lane | 12,187 cycles (worst workload frame), equal to the model | bench `workload` |
| Gating lanes | 1 to 3, nearest 33,000 cells | 1 | run 020 |
| Cells | about 75,500 logic cells, corrected from the first estimate of 33,000 (locked bar 1.5 x 66,000 = 99,000) | 75,502 logic cells on the frozen RTL, split by unit in run 022; no function was cut | runs 016, 022 |
| Utilization | 56% at 1.6:1 | 0.559, core 2681.76 x 1678.32 um | runs 016 to 018 |
| Scan | six chains within 5% | 6 chains of 1,914 or 1,915; all six flushed on run 017's netlist after the tree, every chain ending on a flip-flop with a reset | run 017, CI |
| SRAM clock branch | 0.4 to 0.6 ns ahead of the registers | routed base, sign-off's parasitics, slow corner: 0.260 to 0.570 ns (mean 0.387 ns), 9 of 16 below 0.4 ns (after the tree on placement estimates: 0.383 to 0.561 ns, run 025) | run 028 |
| IR drop | at most 3% per rail, grid sized for 2.8% | 0.07% on VDD, 0.06% on VSS (static, workload activity, 630 feed points a rail) | run 013, full sign-off run |
| Bench | every run passes | 16 of 16 items pass | `make test` at fb98040 |
| Gate-level bench | every run from every start | 24 of 24 on run 013's synthesized and final netlists | run 013, full sign-off run |
| Coverage | 90% of lines and branches | 98.6% of lines, 97.1% of branches | `make test` at fb98040 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20; five survivors listed below | `make test` at fb98040 |
| Early sign-off | constraints, budgets, exceptions | passes | `signoff --early` in CI |

Every open item stands in `signoff/pending` with its figure. The next work
is the base closure's first round as run 031 set it up: its route session
(no layer shares held back in the round's incremental global route, the
guides kept out of four macro corners) came down twice as fast as run
030's, to 549 markers after pass 8 in 111 minutes, but then held 548 after
pass 9, 138 of them in one 20 um square at the parent table's north-west
corner, so it was stopped; it starts again from its saved global-route
database. That corner, and the table's north-east one, are where the core
grid's TopMetal1 straps stand flush with the table's edges (0.48 um from
the west edge, across the east edge), so their via stacks leave no
vertical track beside the macro (run 031); moving the table about 30 um
east or west at the next base rebuild would give both edges about 22 um,
and is to be judged at global route and the router's first passes. Then the
round's timing as routed, the rounds after it and its sign-off run, then
the 120 MHz rounds on its final database. Its timing will still fall short
where the incremental global route detours the edited nets round the full
corridor beside the parent table (run 031: setup -1.875 ns after the
router's first passes of run 030's round); the round's repairs need the
detours the guides give, not a fixed stretch. The rebuild time stays missed: the router's late passes are held
up wherever the last few hundred violations sit, and moving the parent
table 90 um south (run 027, trial C) spread them without shortening the
tail. Half of the nets routed far beyond their pin boxes, which cost the
base its timing, cross SRAM columns, which block every north-south signal
layer; a floorplan that keeps
such nets from spanning a column is the candidate for the next base
(run 028 record).

Known weaknesses, apart from the open items:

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
  inside it (the parent table at 0.383 ns after run 025's tree).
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
