# Pianette-DCT

Pianette-DCT is the detection clustering and tracking front end of a 77 GHz
corner-radar SoC. It takes up to 512 detections a frame on a valid/ready
stream, bins them into a 48 x 48 range-azimuth grid, clusters them with a
density-based search, tracks up to 64 objects with per-axis Kalman filters and
global nearest-neighbour assignment, and sends the object list on a second
valid/ready stream. Track memories carry SEC-DED and the per-frame memories
parity. It is one flat block in IHP SG13G2 with 16 SRAMs, signed off at
115.2 MHz and then raised to 120 MHz by timing ECO.

![Placed layout, run 003](doc/figures/placed_run003.png)

Placed database of run 003: SRAMs in colour by unit (detection list orange,
grid banks blue, parent table purple, accumulator green, track memories red),
standard-cell density in grey, ports in yellow.

**Status: not signed off.** The design is placed but not yet routed, and the
placed timing misses the base clock. The table below gives each target and
where it stands.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Base clock, setup at slow corner | 8.68 ns, placed WNS within 5% of the period (-0.43 ns) | WNS -3.453 ns, TNS -918 ns | run 003 |
| 120 MHz revision by ECO | 8.333 ns within 5% of instances | not started | |
| Frame time | 5,000 + 8,192 / lanes = 13,192 cycles at one lane | 12,187 cycles (worst workload frame) | bench `workload` |
| Gating lanes | 1 to 3, nearest 33,000 cells | 1 | first synthesis |
| Cells | about 33,000 (locked ceiling 66,000 x 1.5 logic cells) | 69,951 logic cells at one lane | first synthesis |
| Utilization | 56% at 1.6:1 | 0.560, core 2685.12 x 1678.32 um | run 003 |
| Static IR drop | 3% per rail, 2.8% at 115.2 MHz | 1.01% VDD, 0.83% VSS, estimate with assumed activity | run 003 |
| Scan | six chains within 5% | 6 x 1,910 flip-flops | run 003 |
| Bench | every run passes | 12 of 12 pass | `signoff --only design,bench` |
| Coverage | 90% lines and branches | passes | `signoff --only coverage` |
| Mutants | 85% of 30, 70% of 20 in control | passes (survivors listed in the verification notes) | `signoff --only mutants` |
| DRC, LVS, routing, hold, power | clean, met | not run | |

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

`make signoff` rebuilds the block from a clean checkout to GDS and runs the
full sign-off and the project's own checks. It takes hours and runs outside CI.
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

Flat timing across a hierarchy does not apply, because the block is one flat
level. The constraints set no clock-path transition limit, so no clock-tree
slew measurement of the project's own is needed beyond the sign-off tool's.
