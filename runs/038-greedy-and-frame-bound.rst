038 Greedy assignment and a bound on the frame: a trial and two studies
=========================================================================

The frozen RTL (3fb3511) keeps the frame time by cutting the assign phase at
a deadline, and the cut loses the greedy answer. The open issue asks for the
greedy answer in every frame and every full frame within the budget at the
same time. Run 038 is a trial of a new assignment, with the reference model,
the RTL and the bench cases changed together, and two model studies of the
clustering phases. None of it is in the landed RTL: the trial's assignment is
far over the size limit and misses timing, so it is kept as a patch.

Trial: sorted pair lists and a global minimum
---------------------------------------------

Each gating lane sorts its track's in-gate pairs into a list of the 64
lowest (cost, cluster), written to grid banks 0 to 7, two entries a word,
word *m* of track *t* in bank (*t* + *m*) mod 8. The assign phase then keeps
a head per track (the lowest entry whose cluster is not taken) and the next
entry of the head's word, takes the lowest head over all tracks in a round of
three cycles (a two-stage minimum, then the take), and moves on every track
whose head pointed at the taken cluster, reading its next word where the
cached entry is taken. With 64 entries a track never runs out while a free
in-gate cluster is left, because the other tracks take at most 63. The
deadline, the cut frames, the rescans and the cluster table go away.

``runs/038-sorted-list-assign.patch`` holds the trial's RTL, model, case
generator and testbench (it applies at e5b1b2b; ``make cases`` then writes
the cases). ``runs/038-assign-checks/`` holds the model checks, which need
the patch applied (``python3 runs/038-assign-checks/check_greedy.py``).

=========================================  ===================================
Check                                      Result
=========================================  ===================================
bench, 12 runs (``--only bench``)          16 of 16 items pass
model against brute-force greedy           1,293 frame runs (431 frames at
(``check_greedy.py``)                      one, two and three lanes), 0 failed
case generator's greedy check on every     passes; fails on the model of
frame of every case                        e5b1b2b (issue's cases A, B, C)
                                           and on a deliberately swapped
                                           assignment
injected flips in list words               897 runs, 0 failed
=========================================  ===================================

Assign phase of the trial, model cycles, the same at every lane count:

============================================  ========
Frame                                         Assign
============================================  ========
typical frame, every track its first choice   196
64 tracks that rank 128 clusters alike        394
worst frame from positions found by search    917
lists built as a chain (each round's winner   3,172
first skips every cluster taken before it)
============================================  ========

The chain is the worst construction found. No bound below 6,148 cycles was
proven. A track can skip at most floor(*r* / 2) words in round *r*, and each
skipped word costs three cycles because a track reads one word at a time.

The trial is not landed for its size and timing. The flow's synthesis of the
patched RTL (``make base-synth``, four threads) gives 142,350 logic cells by
``signoff run --only size``, against the limit of 99,000 and 76,112 for
3fb3511 (run 035):

.. code-block:: text

   FAIL  size         1 of 2 items passed, 34 s
           fail cells: 1.4235e+05 cells (at most 99000), buffers and ties aside; 66000 planned

A synthesis of each module alone (plain Yosys and ABC) puts the growth in
the assign unit (about 48k cells, 7k before) and the lane (about 13k). The
per-track head and next registers load from any of the eight banks through an
8:1 select (about 9k cells), each bank picks the lowest of 64 tracks (about
7k), the minimum tree takes about 5k, and each lane's list and write-out
buffer most of the 13k. Timed alone at the slow corner at 8.68 ns
without wires, the assign unit misses by 0.85 ns: the winner's cluster, the
compare with every head, the read request and the bank's lowest-track search
fall in one cycle.

Removing the deadline also shows what it hid. The issue's case A (clusters
of one core and three border detections, moved over 64 live tracks) takes
13,279 cycles at one lane in the model with the greedy answer, over the
13,192 of the requirement, because its label and resolve phases take 2,313
and 1,161 cycles. The assign phase there takes 197. The full-bin frame takes
13,187 at one lane and 7,815 at three. So the assignment's mend cannot keep
the frame time without the clustering's.

Studies: a bound on the clustering phases
-----------------------------------------

The first study measured where the label phase's time goes: non-core
detections read every neighbour entry to learn which are core, and a
query-only core reads all 18 to attach its non-core neighbours. Flip-flop
maps of the core and attached flags (512 bits each) remove most reads, but
with 57 lookups of 512:1 its estimate was about 13,500 cells and its bound
4,048 + 2 *F* cycles for the label phase alone (*F* find steps).

The second study (``runs/038-clustering-study/``, ``python3
runs/038-clustering-study/run.py`` on the landed model) rests on one fact.
Sort a detection's neighbours by the sign of their difference from it on
each axis (fine range, fine azimuth, reduced Doppler). Two neighbours with
the same three signs are neighbours of each other, since on each axis both
lie within epsilon on the same side. A core detection then needs the root of
one neighbour in each of at most eight classes. With a core map, roots
linked to the lowest index with full path compression, border detections
decided in the label phase down to their final root, and resolve at one
detection a cycle using grid banks 0 to 3 for the sums (they are idle until
the gate phase), the four clustering phases are bounded by 3,502 + *T* + 4 *F*
cycles, where *T* is at most 511 and *F*, the extra find steps, has no linear
bound. The study's schedule is a throughput rule, not yet a cycle-stepped
model, and its cost is estimated at about 10,500 cells. Nothing was
synthesized.

Clustering phases in the model, count to centroid, landed design and the
second study's schedule:

=============================================  =======  ========
Frame                                          Landed   Study 2
=============================================  =======  ========
typical                                        3,497    2,478
star (one core, three border detections)       4,394    2,478
query-only cores listing 18 neighbours         7,782    2,934
full bins, two kinds                           4,495,   2,478,
                                               6,537    2,942
stored cores in a Doppler checkerboard         12,780   2,324
query-only cores over four blocks              18,203   2,562
query-only cores, eight core classes each      7,136    3,094
rows relinked in a chain                       21,343   2,790
=============================================  =======  ========

The last row is a new offender for the landed design: its resolve phase
takes 17,295 cycles in the model, because resolve follows chains of old
roots two cycles a step. It is not in the bench.

Size study: a lean variant
--------------------------

The same algorithm was then cut down step by step and measured the same way
(``make base-synth`` and ``signoff run --only size``). Each row holds the
changes above it. Nothing of it was simulated. Its RTL is kept as
``runs/038-lean-assign-rtl.patch`` (RTL only, applies at e5b1b2b), and the
model, case generator and testbench of the trial do not match it.

==========================================================  ============  ==========
Variant                                                     Logic cells   Registers
==========================================================  ============  ==========
trial                                                       142,354       17,362
list of track *t* in bank *t* mod 8, one load bus a bank,   103,380       17,186
each bank choosing among its 8 tracks, skip reads one
word a cycle
no write-out buffer (a list word is taken before the next   102,233       15,775
group's inserts reach it)
minimum tree on cost and track only                         101,096       15,719
no cached next entry (a track reads its word again)         95,424        14,183
write-out select from four-input mux cells                  94,111        14,183
minimum by 3-bit digits over five cycles                    91,087        14,098
read phase ending in the cycle of the last check            91,074        14,098
==========================================================  ============  ==========

The leanest variant is 14,962 cells over the landed RTL. The assign unit
drops from about 49k to about 12.8k cells (2,437 registers, the sixteen
128:1 lookups of the taken register about 1.6k) and a lane from about 12.8k
to 11k (1,408 of its registers hold the list). Its rounds take six cycles
instead of three, so the typical frame's assign phase doubles to about 390
cycles, and word 0 of a list is now read back. With the second study's
estimate of 10,500 cells for the clustering phases the block would come to
about 101,600 logic cells, still over the 99,000 of the limit.

What follows
------------

The lean variant and the second study's estimate together are about 2,600
cells over the size limit, with no margin. The taken lookups, the lane's
sorted list and the clustering maps are where more must come from, and each
saving must then be checked in the bench and at the clock. The clustering schedule of the second study needs a
cycle-stepped model and a synthesis of its maps before RTL work. Until both
are in, the landed RTL stays at 3fb3511, its deadline keeps every full frame
whose clustering ends in time, and the greedy answer is lost where it cuts.

Not checked: the trial's timing with wires, its lanes 2 and 3 in the bench
(own test only), coverage and mutants on the trial RTL, the studies'
schedules against RTL, and any frame of the chain kind built from detections
for the assignment.
