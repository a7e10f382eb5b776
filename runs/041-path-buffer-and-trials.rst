041 A path buffer in resolve; trials of the greedy assignment and a label schedule with flag maps
=================================================================================================

The open issue asks for one new freeze with the greedy answer in every frame
and every full frame within the frame time. Run 041 lands one mend of the
resolve phase and the issue's frames as bench cases, and tries the two other
mends far enough to see that neither can be frozen yet. The locked die area
now follows the size bar (5,259,470 um2), so the outline of a new freeze can
grow with its netlist.

Resolve path buffer (landed)
----------------------------

A resolve find now keeps the first 16 entries it passes, with their flags, and
the write-back writes them one a cycle instead of reading the path again at
three cycles an entry (``rtl/label_resolve.sv``, ``resolve_phase`` in
``model/cluster.py``). A longer path is read again from its 17th entry. The
issue's frame G, twelve rows whose lone border detections resolve finds
through each row's chain of former roots, now keeps the frame time:

==============================  ======================  ======================
Workload frame 32 (frame G)     Before, 1/2/3 lanes     After
==============================  ======================  ======================
total cycles                    13,106 / 9,012 / 7,734  12,854 / 8,760 / 7,482
resolve                         1,812                   1,560
==============================  ======================  ======================

Review frame 37 holds a walk of 19 entries, so the fall-back read is reached.

Bench cases from the issue
--------------------------

The workload gained the issue's frames E (384 query-only singles, frame 29)
and G (frame 32), each after a typical frame, and every full frame now has a
frame-time check at one, two and three lanes in the case generator; D, F and A
were already in it and match the issue's records. Frames that miss are listed
misses (verification page). The checks on E and G fail on the model of
053edf1 at every lane count and at three lanes; G passes with the path
buffer, E stays listed. Review frames 37 to 39 add attachments by query-only
cores, a relinked root, the long walk, and frames without cores or without
border detections; each ends outside the grid so that its insert tail is the
model's.

A search for long frames
------------------------

A hill climb over structured full frames (512 detections, exactly 128
clusters) looked for long label and resolve phases. It had not converged
after about 7,000 evaluations a run, so the figures are not bounds.

===========================================  ======  =======
Frame                                        Label   Resolve
===========================================  ======  =======
stale readers, hand order (3 x 18 block,     23,149  1,396
35 reroots, six readers after each)
stale readers, climbed order                 23,982  1,399
end chains (four rows of 96, border ends)    1,923   2,024
typical                                      1,545   1,032
===========================================  ======  =======

The hand-order stale-reader frame and the end-chain frame are checked by the
case generator in the model only, each after the typical frame, as listed
misses of the frame time. In the bench the RTL ended each of them one cycle
after the model (34,155 against 34,154, and 13,562 against 13,561 with the
end-chain frame's single clusters entered first). The cause was not found in
this run, so they stay out of the bench.

In the stale-reader frame each late detection joins a lower seed to a block,
so the block's root is written below the seed's and every entry compressed
before points to a former root. A query-only reader that lists 18 of them
starts a find for each, about five cycles an entry, so a reader costs about
100 cycles. A cache of the last one to four relinks, tried in the model,
brought the label phase only from 22,641 to 17,040 cycles, so it was not
taken further.

Trial: label schedule with flag maps (not landed)
-------------------------------------------------

Core detections go through the union-find engine first, reading only core
neighbours (a 512-bit core map looked up for the 18 lanes of each result), a
query-only core attaches non-core neighbours through an attached map without
reading them, a root map settles entries whose parent is a current root, and
non-core detections then stream through a one-a-cycle pipeline that reads at
most their own entry. The result queue is eight deep. RTL and model agree
event by event on every bench case and on 80 random cases with injections
(bench 16 of 16, coverage 98.9% of lines, mutants 93.3%).

========================  =============  =============
Label phase, frame alone  053edf1        flag maps
========================  =============  =============
typical                   1,545          1,576
moved star (A)            2,313          562
dense (D)                 5,690          911
query cores (E)           2,670          681
full bins (F)             2,739          684
attached rows (G)         1,685          1,485
stale readers             23,148         22,641
========================  =============  =============

Synthesized alone (Yosys and ABC on the kit's cells), the label unit grows from
7,651 to 34,038 cells and from 133,852 to 613,380 um2. The 40 lookups of 512:1
take about 7,000 um2 each. Placed alone at the slow corner with estimated wires
it closed after repair (WNS -3.34 ns before), through the core map's select
from the neighbour results. It is kept as ``runs/041-label-maps.patch``
(applies at 053edf1, then ``make cases``).

Trial: greedy assignment on main with its outline (not landed)
--------------------------------------------------------------

Run 039's sorted-list assignment was brought onto main (bench 16 of 16, every
greedy check of the workload holds, 1,293 model frames equal to a brute-force
greedy). Its netlist gives the outline by the first freeze's rule:

=============================  =========================
Item                           Value
=============================  =========================
logic cells (size check)       91,283
cell area / macro area         1,417,313 / 1,371,865 um2
core (5,882 sites x 467 rows)  2823.36 x 1765.26 um
die                            2838.72 x 1780.38 um
die area                       5,054,000 um2
utilization at the floorplan   0.560
=============================  =========================

The flow ran to global route on four threads (``make base-grt``):

.. code-block:: text

   Timing: 3_place.odb at clk 8.680 ns, slow corner, WNS -7.061 ns, TNS -302.51 ns
   Timing: u_tracker -> u_tracker   80 endpoints, worst -7.061 ns
   cts repair  final | ... -3.080 | -1870.0 | u_tracker.u_assign.winner_cluster\[6\]
   grt repair  final | ... -3.587 | -2416.8 | u_tracker.u_filter.target_kept\[0\]
   Total   3535860   1315000   37.19%   0 / 0 / 0

The worst path runs from the round counter ``u_assign.step`` through about 45
gates of the five-step digit minimum over the list heads into
``winner_cluster`` and on into the filter's ``target_kept``, 15.1 ns of logic.
Global route has no overflow. The round must be split over more cycles, which
changes the model's assign timing, so the assignment is kept as
``runs/041-lean-assign.patch`` (applies at this landing with its tracker
documents, the outline and the trial's case generator, whose workload still
holds the two searched frames; ``make cases`` afterwards).

Not checked
-----------

The trial layout went no further than global route, and its picture was not
made. The flag-map schedule was not synthesized with the whole block. The
search covered structured frames only.
