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

![Layout of run 013](doc/figures/layout_run013.png)

Database of run 013 after detailed routing: SRAMs in colour by unit (detection list orange, grid
banks blue, parent table purple, accumulator green, track memories red),
standard-cell density in grey, ports in yellow. The outer parts of the
channels between the macros are kept free of logic, and their 500 um mouths
at the corridor are open.

**Status: not signed off.** The first full pass (run 013) has been placed,
given a clock tree, routed globally with no overflow and routed in detail for
four passes of the router, which leave 10,128 violations, mostly on Metal2.
Its GDS has been through a complete sign-off run of every check in both
modes (SIGNOFF OPEN: 21 checks pass, every miss stands in `signoff/pending`);
the kit's extra DRC rule sets are left out, as signoff does at a release of
over 10,000 cells, because two of them had not ended after three hours. DRC
counts 1,888 metal and via markers where the router stopped and one NW.b1 at
a tie cell under a macro's pin edge. Run 017, the flow with the fixes that
run's misses called for, routes globally with no overflow and was in
detailed routing at this revision (1,196 violations after eight passes, where
run 013 had 10,128 after four). No ECO has been made. The RTL is frozen at
630f4a7, with the outline it gives (die 2698.08 x 1693.44 um, 4,569,037 um2).
The table gives each target and where it stands, with the run that measured it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Base clock, placed setup at slow corner | 8.68 ns, WNS within 5% of the period (-0.43 ns) | best -0.548 ns, TNS -1.49 ns, only in the label unit (a 35-cell table-enable path); -0.556 ns on the same path with the flow at the head of main; -0.903 ns on one divider bit in run 017 | runs 011, 017, 018 |
| Base clock after the tree | setup and hold met at slow and fast corners | setup +0.001 ns, hold +0.050 ns (flow's repair, both corners; 680 hold buffers in run 017, 1,503 in run 018) | runs 017, 018 |
| Base clock at sign-off | setup and hold met in every mode and corner | func setup -5.078 ns at the slow corner (1,567 endpoints, nets lengthened by routing and not repaired); func hold -0.309 ns (slow) to -0.210 ns (fast); shift hold -2.903 ns at the register port behind the test clock mux | run 013, full sign-off run |
| Global route | no overflow | none; repair after it leaves setup at -0.251 ns (run 017) and -0.004 ns (run 018) on the global-route estimates, hold met | runs 013, 017, 018 |
| Detailed route | no violation | run 017, full router on eight threads: 76,628 violations after its first pass and 1,196 after its eighth, still routing at this revision; run 013: 10,128 router violations after four passes (limited to four), 9,381 markers in the sign-off check | runs 013, 017 |
| Logic checks | pass | size, equivalence, structure and crossings pass; RTL match fails on run 013's netlist (805 RTL registers without a partner, synthesized before register arrays were mapped word by word), passes on the synthesized netlist with the mapping (pre-run) | run 013, full sign-off run |
| 120 MHz revision by ECO | 8.333 ns, within 5% of instances | not started; placed WNS at 8.333 ns -0.885 ns | run 011 |
| Frame time | 5,000 + 8,192 / lanes = 13,192 cycles at one lane | 12,187 cycles (worst workload frame), equal to the model | bench `workload` |
| Gating lanes | 1 to 3, nearest 33,000 cells | 1 | run 020 |
| Cells | about 75,500 logic cells, corrected from the first estimate of 33,000 (locked bar 1.5 x 66,000 = 99,000) | 75,967 logic cells (75,502 once register arrays are mapped word by word); no function was cut | runs 011, 020 |
| Utilization | 56% at 1.6:1 | 0.559, core 2681.76 x 1678.32 um | runs 016 to 018 |
| Scan | six chains within 5% | 6 chains of 1,914 or 1,915; all six flushed on run 013's final netlist and on run 017's after the tree, where every chain now ends on a flip-flop with a reset and the four-state check passes | runs 013, 017 |
| SRAM clock branch | 0.4 to 0.6 ns ahead of the registers | 0.395 to 0.585 ns after the tree, slow corner, the parent table alone below 0.4 ns (run 017); run 013: 0.351 to 0.545 ns on the routed database with extracted parasitics, four below 0.4 ns | runs 013, 017 |
| IR drop | at most 3% per rail, grid sized for 2.8% | 0.07% on VDD, 0.06% on VSS (static, workload activity, 630 feed points a rail) | run 013, full sign-off run |
| Bench | every run passes | 16 of 16 items pass | run 013, full sign-off run |
| Gate-level bench | every run from every start | 24 of 24 on run 012's database after the tree; 24 of 24 on run 013's synthesized and final netlists | full sign-off run |
| Coverage | 90% of lines and branches | 98.6% of lines, 97.1% of branches | `signoff --only coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | `signoff --only mutants` |
| Early sign-off | constraints, budgets, exceptions | passes | `signoff --early` in CI |

Every open item stands in `signoff/pending` with its figure; the rows name
run 013, whose GDS is the only one through a sign-off run so far. Most of its misses came
from the flow, and the flow now carries their fixes (runs 017 and 018): repair
of design and timing after global route, the router's full passes and the
antenna repair, the register port's clk input on a tap of its own (the tree
builder had put about 30 delay buffers ahead of it), scan chains ending on
flip-flops with a reset, SRAM pins on the track grid, rows cut 2.5 um from
the macros' pin edges, buffered long clock wires, and the synthesis mapping
of register arrays for the RTL match. Run 017 was in detailed routing at this
revision. The next work is its GDS and sign-off run, the scripted ECO of the
last misses on the routed database, the 120 MHz revision, and the label
unit's table-enable path that keeps placed timing 0.12 ns short of its bound.

Known weaknesses, apart from the open items:

- Synthesis merges the nine per-bank copies of the grid hand-over select in
  the neighbour unit into one register, although the RTL keeps them apart
  (run 010). The paths it feeds meet timing after the tree.
- Run 013 was placed on seven threads and routed on 14, and its router was
  limited to four passes on the command line; run 018 ran on four threads.
  The flow is pinned at eight threads with the router's full 64 passes, as
  run 017 ran, so `make signoff` repeats run 017's settings and neither of
  the others' databases.
- Buffering clock wires over 300 um (run 018) widened the spread of register
  clock arrivals from 0.928 to 1.236 ns and more than doubled the hold
  buffers (1,503 against 680). The flow times no typical corner, so the
  clock slew that signoff limits there (150 ps) is first seen at sign-off.
- The kit's well rules, read from their own marker file, report 258 NW.b1
  markers inside each of the twelve paired SRAMs of run 013, between the
  macros' own NWell stripes; signoff does not check inside the kit's macros
  and does not count them, and the same rules on a flattened copy of one pair
  find none. Their cause was not found.
- No ECO stage exists yet, although the 120 MHz revision needs one.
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

`make signoff` rebuilds the block from a clean checkout to GDS, writes the
hand-off views (`make views`) and runs the full sign-off and the project's own
checks. It takes hours and runs outside CI. It has not been run to the end:
run 013 was taken through the flow's stages one by one, with the router
limited to four passes, and the sign-off runs and the project's checks were
then run on its database by hand; run 017 ran the stages one by one from run
016's synthesized netlist.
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
| Gain divider, every operand pair | `tests/units/tracker_divider_tb.sv` (`make check-divider`) | one quotient digit changed |

The IR-drop feed points in the sign-off configuration are generated by
`scripts/feed_points.py` (`make feed-points`) at the assumed SoC TopMetal2
crossings given in the integration notes.

Flat timing across a hierarchy does not apply, because the block is one flat
level. The constraints set no clock-path transition limit, so no clock-tree
slew measurement of the project's own is needed beyond the sign-off tool's.
