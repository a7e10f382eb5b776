# Pianette-DCT

Pianette-DCT is the detection clustering and tracking front end of a 77 GHz
corner-radar SoC. It takes up to 512 detections a frame on a valid/ready
stream, bins them into a 48 x 48 range-azimuth grid, clusters them with a
density-based search, tracks up to 64 objects with per-axis Kalman filters and
global nearest-neighbour assignment, and sends the object list on a second
valid/ready stream. Track memories carry SEC-DED and the per-frame memories
parity. It is one flat block in IHP SG13G2 with 16 SRAMs, signed off at
115.2 MHz and then raised to 120 MHz by timing ECO.

![Layout of run 012](doc/figures/layout_run012.png)

Database of run 012 after global route: SRAMs in colour by unit (detection list orange, grid
banks blue, parent table purple, accumulator green, track memories red),
standard-cell density in grey, ports in yellow. The channels between the
macros are kept free of logic except at their mouths.

**Status: not signed off.** The first full pass (run 012) has been placed,
given a clock tree and routed globally with no overflow. Its detailed routing
was still running when this revision was written, so there is no GDS, no full
sign-off run and no ECO yet. The RTL is frozen at 630f4a7, with the
outline it gives (die 2698.08 x 1693.44 um, 4,569,037 um2). The table gives
each target and where it stands, with the run that measured it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Base clock, placed setup at slow corner | 8.68 ns, WNS within 5% of the period (-0.43 ns) | -0.548 ns, TNS -1.49 ns, only in the label unit (a 35-cell table-enable path) | run 011 |
| Base clock after the tree | setup and hold met at slow and fast corners | setup +0.001 ns, hold +0.050 ns (flow's report, both corners) | run 012 |
| Global route | no overflow | none (after lowering the shares held back on Metal2 to Metal5) | run 012 |
| Detailed route | no violation | running: 88,773 after the first pass, 54,891 after the second (mostly Metal2 shorts) | run 012 |
| Logic checks on the database after the tree | pass | size, equivalence, structure and crossings pass; gate-level bench 20 of 24 (two reset runs from an all-ones start, a sampling race in the bench); RTL match incomplete (merged registers) | run 012, sign-off pre-run |
| 120 MHz revision by ECO | 8.333 ns, within 5% of instances | not started; placed WNS at 8.333 ns -0.885 ns | run 011 |
| Frame time | 5,000 + 8,192 / lanes = 13,192 cycles at one lane | 12,187 cycles (worst workload frame), equal to the model | bench `workload` |
| Gating lanes | 1 to 3, nearest 33,000 cells | 1 | run 020 |
| Cells | about 33,000 (locked ceiling 66,000, 1.5 times for logic cells) | 75,967 logic cells (69,951 at the first synthesis); no function was cut | runs 011, 020 |
| Utilization | 56% at 1.6:1 | 0.559, core 2682.72 x 1678.32 um | run 011 |
| Scan | six chains within 5% | 6 chains of 1,914 or 1,915 | run 012 |
| SRAM clock branch | 0.4 to 0.6 ns ahead of the registers | 0.370 to 0.570 ns after the tree, slow corner; three below 0.4 ns | run 012 |
| Bench | every run passes | 12 of 12 pass | `signoff --only design,bench` |
| Coverage | 90% of lines and branches | 98.6% of lines, 97.1% of branches | `signoff --only coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | `signoff --only mutants` |
| Early sign-off | constraints, budgets, exceptions | passes | `signoff --early` in CI |

Every open item stands in `signoff/pending` with its figure. The next work is
to finish detailed routing (Metal2 and Metal3 carry most of the router's
violations, since the global router now holds back less of them), then the
full sign-off run in both modes and the project's checks on the final
netlist, the two gate-level reset runs, register names kept through
synthesis for the RTL match, and the label unit's table-enable path that
keeps placed timing 0.12 ns short of its bound.

Known weaknesses, apart from the open items:

- Synthesis merges the nine per-bank copies of the grid hand-over select in
  the neighbour unit into one register, although the RTL keeps them apart
  (run 010). The paths it feeds now meet timing after the tree.
- The channel branch buffers made no measurable difference to global route
  (run 012). They are kept because they cost little.
- The three SRAMs below the 0.4 ns clock advance, the label path and the
  gate-level reset runs are listed, not fixed.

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
run 012 was taken through the flow's stages one by one, and its detailed
routing had not finished at this revision.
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
| Back-to-back SRAM pair against the kit's DRC deck | `scripts/sram_pair_drc.py` (`make sram-pair-drc`) | an abutting pair (`tests/cases/sram_pair_bad`) |
| Gain divider, every operand pair | `tests/units/tracker_divider_tb.sv` (`make check-divider`) | one quotient digit changed |

The IR-drop feed points in the sign-off configuration are generated by
`scripts/feed_points.py` (`make feed-points`) at the assumed SoC TopMetal2
crossings given in the integration notes.

Flat timing across a hierarchy does not apply, because the block is one flat
level. The constraints set no clock-path transition limit, so no clock-tree
slew measurement of the project's own is needed beyond the sign-off tool's.
