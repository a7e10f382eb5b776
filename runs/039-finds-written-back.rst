039 Finds written back in label and resolve; the lean greedy assignment made real
==================================================================================

Two faults are open against the freeze 3fb3511: the assign deadline loses the
greedy answer, and some full frames miss the frame time in their clustering
phases. Run 039 mends one cause of the second in the RTL and the model, and
makes run 038's lean sorted-list assignment agree with the model cycle for
cycle. The clustering mends are landed; the assignment is not, because it does
not fit the outline.

Chains of former roots
----------------------

A union links the larger root below the smaller, and a find wrote its root
only into its start entry. A row of detections entered at its even positions
from the top down and then at its odd ones upwards leaves the even entries as
a chain of former roots, each pointing to the next lower one. Every later find
that entered the chain walked it again at two cycles a step, in the label phase
when later detections listed the row, and in resolve for every entry of the
row. The chain frame of the issue took 9,423 cycles of resolve.

The mends, in ``rtl/label_union.sv``, ``rtl/label_resolve.sv`` and
``model/cluster.py`` together:

* label: after a find of more than one step, the path is read again from the
  start entry's parent and the root is written into each entry up to the one
  where the find ended, at two cycles an entry;
* resolve: after a find, the core start entry is written back labelled, and a
  find of more than one step, or one that ended at an entry whose parent is a
  cached root, is walked again and every unlabelled entry on it written
  labelled, at three cycles an entry.

The tests were written from the issue and the clustering section by helpers
other than the RTL's author. Model cycles, before and after:

==========================================================  ================  ================
Frame (workload)                                            Before, 1/2/3     After, 1/2/3
==========================================================  ================  ================
19, chain rows (70 later detections read one row's chain)   21,134 / 17,040   12,851 / 8,757
                                                            / 15,762          / 7,479
26, chain (the issue's frame 2, two rows)                   20,563 / 16,469   12,289 / 8,195
                                                            / 15,191          / 6,917
==========================================================  ================  ================

Frame 19 stays over the budget with either mend alone (16,956 cycles with the
label walk only, 16,800 with the write-back only). The case generator now
requires both frames to keep the frame time and fails on the model of 01febd5
at one, two and three lanes. The bench's frame-cycle check equals the RTL
with the model on both (12,851 and 12,289 at one lane; frame 26 is measured
3 cycles below the model, its last transfer lying outside the grid). Review
frames 34 to 36 (rows of former roots, the same with the root write of entry 0
flipped, rows of border detections attached above their chains), parity
frames 28 to 30 (a three-step label find ending at a flipped entry) and random
rows and clumps reach every new state. The other frames of the workload keep
their cycles, and random frames gain up to 3.

Bounds
~~~~~~

Resolve takes at most 2 *N* + 7 + 2 *C* + 5 *W* cycles (*C* finds, *W* walked
entries), from the schedule; 572 model frames (the bench cases and 405 built
ones) all meet it, and the smallest pair that fits them is (2, 4). In a table
no error has touched *C* + *W* <= *N*, so resolve is at most 3,591 cycles for
512 detections. The worst frame built, rows of border detections each
attached one step below a row of 63 (BINNING 0x0707, EPSILON 0x00004040,
CORE_MIN 2), takes 2,515 (15,710 before).

The label walk adds 2 (*s* - 1) cycles to a find of *s* steps and leaves the
label phase without a bound: full frames whose query-only cores alternate
between two blocks of bins, so that nearly every entry read starts a one-step
find, take 9,908 cycles of label and 20,552 in all at one lane (model), the
same as before the walk.

Greedy answers as listed misses
-------------------------------

The workload now holds the issue's short contention frame (frame 10: the
births' pattern in range bins 20 to 25, 48 clusters every track ranks alike,
followed by ten detections outside the grid so that the insert tail is the
model's) and checks the greedy answer of three frames as listed misses:
frame 10 (track 0 gets no cluster), frame 15 (every track updated, track 0 at
range 3,430) and frame 25 (track 30 at azimuth 2,029). The case generator
prints them on every make and stops when one holds at one lane. Without the
ten detections, frame 10 ended behind a burst into one bank, the RTL's insert
tail was longer than the model's, and the deadline fell 7 cycles apart
(13,180 against 13,187 cycles), a case of the insert-tail weakness that the
README lists.

The lean assignment
-------------------

Run 038's lean RTL (each track's list in one grid bank, a five-step digit
minimum, one word a bank and cycle) was simulated for the first time. No
functional fault was found; the model was rewritten to its schedule, the
bench passed 16 of 16, and per-phase monitors (not project checks) saw the
gate and assign phases of every frame of every case equal to the model at
one, two and three lanes. The model equals a brute-force greedy on 1,293
frame runs and 895 injection runs. One surviving mutant (a cost bit stuck at
the list's write-out select) got a better review frame. The priority encoder
of the winner was made a two-level one-hot select: synthesized alone and
repaired without wires at 8.68 ns, the unit went from 0.00 ns to +0.12 ns.

Its assign phase takes 7 + the sum over rounds of (6 + reads) cycles. The
bound for 64 tracks and 128 clusters is 3,541 cycles; a constructed set of
lists takes 2,210, and the workload's contention frame 1,437. A full frame
leaves the assign phase about 1,000 cycles at one lane, so the bound does not
keep the frame time. The moved border-point frame takes 13,594 cycles at one
lane with the greedy answer, over the budget by its clustering phases.

The lean RTL with this run's clustering mends synthesizes to 90,611 logic
cells (``signoff run --only size``; limit 99,000). In CI's flow its netlist,
made before the one-hot select, fills 0.616 of the fixed core, and the
outline script stops:

.. code-block:: text

   [ERROR FLW-0902] utilization 0.616 of the fixed core is more than 0.01 from 0.56

The clustering mends alone fill 0.562 (76,333 logic cells by the outline
script), and CI's flow passes. The assignment is therefore kept as
``runs/039-lean-assign.patch`` with its model, cases, testbench, checks and
documents (applies at 01febd5; ``make cases`` afterwards), and the deadline
stays in the landed RTL.

Found on the way
----------------

The reference model kept bits 17:16 of the second-bit field of ``INJECT``
where the RTL and the interface page have 21:16, so for a second bit of 4 or
more it flipped another bit. The parity case now ends with a two-bit flip of a
detection-list word at bits 0 and 20, which keeps the word's parity: the bench
fails on it with the old field (frame 32, object word 245 differs, because the
model saw a single flip and an invalid frame) and passes with the model's field
widened to 21:16.

Synthesized alone and repaired without wires at 8.68 ns, the union engine
went from +1.84 ns to +0.09 ns on the item queue's write enable, a path the
walk does not change; resolve stays at +1.84 ns (+2.00 ns before).

Not run: a layout of the changed RTL beyond CI's global placement, the
gate-level bench, equivalence and the full sign-off.
