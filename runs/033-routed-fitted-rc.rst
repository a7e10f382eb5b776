033 First freeze routed with the fitted wire RC: routed timing equals the estimate
==================================================================================

The build cache was gone at the start of this run (a new machine), so the
first freeze's RTL was built again from synthesis with the flow of run 032
(wire RC fitted to sign-off's extraction, parent table clear of the
TopMetal1 straps) and one change: the clock tree's root nets on default
rules. Run 032's router had kept one short on the root net's double-spaced
Metal2 wire from pass 28 to pass 49. The run was made in a work tree of
e4dd4d6 with that change (43167f4), so that the RTL work of the same
session did not touch it. Its purpose was the question run 032 left open:
how close does routed timing with sign-off's parasitics come to the global
route's estimate once the flow uses the fitted RC?

Build
-----

==================  ==========================================================
Stage               Result (four threads to global route, ten for the router)
==================  ==========================================================
synthesis           75,508 logic cells, 2 min 30 s
floorplan           core 2681.76 x 1678.32 um: one site narrower than the
                    declared 2682.72, because the outline was then derived
                    from the netlist (fixed since, run 035 record)
placement           10 min
clock tree          5 min; default rules on 297 nets; mean register arrival
                    3.595 ns; repair from -1.522 to +0.021 ns
global route        24 min; no overflow after 9 extra iterations, 9,921 mm;
                    repair to -0.352 ns on 14 endpoints (TNS -1.9 ns), hold
                    0.038 ns short of its 0.05 ns margin; 42 min from the
                    start of synthesis
router              0 violations after pass 22, 1 h 58 min with pin access
antenna loop        236 nets over the ratio after the router; after the
                    first round's diodes and routing (no violation again),
                    3 nets; the second round was stopped at the landing
==================  ==========================================================

Router passes: 70,162 after the first, 36,196, 34,312, 5,353, 1,991, 1,039,
611, 518, 445, 345, 139, 52, 47, 47, 3, then 2 from pass 15 to pass 20, 1,
and 0 after pass 22. The two that held for six passes were shorts between
signal wires and the via stacks of a VDD and a VSS TopMetal1 strap on Metal2,
at (1175.0, 971.5) and (1228.3, 997.9) um, 30 to 55 um north of the parent
table; pass 21 and 22 cleared them. The root-net short of run 032 did not
come back.

Timing with sign-off's parasitics
---------------------------------

``signoff run --only parasitics -D final=5_2_route_drt`` on the router's
checkpoint (before the antenna diodes), then ``eco/report.tcl`` in each mode
at the slow and fast corners::

    func setup, slow corner: WNS -0.351 ns, TNS -0.772 ns, 8 endpoints missed
      u_neighbor -> u_neighbor     1 endpoints, worst -0.351 ns
      u_neighbor -> u_ingest       3 endpoints, worst -0.125 ns
      u_tracker -> u_neighbor      3 endpoints, worst -0.116 ns
      u_regs -> u_neighbor         1 endpoints, worst -0.025 ns
    func hold, slow corner:  WNS 0.033 ns
    func hold, fast corner:  WNS -0.016 ns, TNS -0.026 ns, 4 endpoints missed
    shift setup, slow corner: WNS 14.920 ns
    shift hold, fast corner: WNS -0.016 ns, 4 endpoints missed

OpenSTA's electrical checks on the same parasitics count 19 pins over the
slew limit (worst 2.753 ns against 2.507 ns at ``u_regs.cfg_eps_range[5]``,
and SRAM data inputs up to 0.108 ns over their 0.595 ns) and 31 over
capacitance (worst 344 fF against 300 fF).

=========================  ==================  ===================
                           run 025 (platform   run 033 (fitted RC)
                           RC), run 028
=========================  ==================  ===================
global route, by estimate  -0.043 ns           -0.352 ns, 14 ep.
routed, sign-off's RC      -3.264 ns, 1,237    -0.351 ns, 8 ep.
                           endpoints
hold, fast corner          -0.095 ns           -0.016 ns
slew / capacitance pins    339 / 240 (slow)    19 / 31 (all corners)
router to no violation     6 h 17 min (12      1 h 58 min (10
                           threads)            threads)
=========================  ==================  ===================

The estimate at global route now comes within a picosecond of the routed
worst slack (on other paths: the estimate's worst endpoint was in the ingest
unit, the routed one is in the neighbour unit) and over-states the total, so
the repair at global route sees what sign-off will see. The few misses left
are the base closure's ECO work.

Not done: the antenna loop's end, the fill stage, the GDS and the full
sign-off run of this database. It is the first freeze's RTL, so it is not the
base revision; the frozen RTL's placement (run 035) has its own problem.
