026 Repair on a routed database: trials on run 013
==================================================

The fill stage's hook (``route_repair.tcl``) and the first ECO round had
only run as far as the incremental global route. Both were taken to the end
on copies of run 013's routed database on four threads, while run 025's
router had the rest of the machine, so every time below is longer than the
machine alone would give. Run 013's router had been stopped after four
passes, so its database starts with about 10,000 router violations.

Fill-stage repair
-----------------

The repair itself ran cleanly once three faults were mended: a second
extraction in one session read the slow corner 25% high, removing rebuffer
strings under the incremental route stopped with GRT-0703, and the router
stopped with DRT-1010 at SRAM pins whose kept stubs it read back as
diagonal segments. It removed 64 rebuffer cells, added 477 buffers and
resized 648 cells, and took the script's own setup estimate from -4.332 to
-1.247 ns. The touched nets (2,238) and every net at a macro pin or port
(5,398) then lost their wires for the router.

The router is where it fails. Its first pass on that database took 3 hours
45 minutes (8.0 CPU hours, 1.5 times run 013's first pass from scratch) and
ended with::

    Number of violations = 1871244.

1.81 million of them are shorts. In a sample of 10,000, 82% pair a new
wire with one that the database kept. A check of one 200 um square of the
database as read back gives 335 violations against 334 in run 013's own
report, so reading the kept wiring is not the cause: the router's first
passes lay the stripped nets across the kept wires, and only its later
passes can rip those up. The trial was stopped when the second router call
began.

ECO round
---------

Round 1 of the ECO ran end to end (open, chain removal, setup and hold
repair, close with incremental and detailed routing, antenna loop, fill,
figures, final views, grid and budget checks) after one fix: it now takes
the rebuffer chains out by hand, because ``remove_buffers`` stopped with
GRT-0703 on routes read from stored guides. Its router was capped at two
passes for the trial. Each call redid pin access (17 to 43 minutes) and
left more violations than the one before: 20,648 after the first call
(77 minutes), 44,619 after the first antenna call (102 minutes) and 68,589
after the second (92 minutes).

============================  ==========  ==========
Figure, func at 8.333 ns      Round 0     Round 1
============================  ==========  ==========
setup WNS (slow)              -5.425 ns   -3.002 ns
setup TNS (slow)              -1729.1 ns  -117.6 ns
hold (slow / fast)            -0.309 / -0.210 ns  +0.165 / -0.029 ns
cells touched                 0           1,893 (35.1% of the budget)
============================  ==========  ==========

The figures show that the round's steps work, not what a round gives on a
clean base.

Decision
--------

A repair that strips wires and routes again costs at least one full router
run on this block, and more for each antenna call. The fill-stage hook now
only extracts and reports (the repair's code stays in the history), and the
stamps of run 025 up to global route still hold. The repair at global route
keeps its margins, so that the routed base needs as little mending as
possible, and what is left goes to the ECO rounds, whose router cost must be
measured on a clean routed base before a round is planned.
