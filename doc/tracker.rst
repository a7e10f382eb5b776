Tracker
=======

The tracker keeps 64 tracks, each with a constant-velocity Kalman filter per
axis (range and azimuth) and its own 2 x 2 covariance per axis. Every frame it
predicts all tracks, gates every live track against every cluster of the
cluster list, assigns clusters to tracks by global nearest neighbour, updates
the assigned tracks, coasts or deletes the others, starts new tracks from the
clusters left over and sends one object word for each live track.

Prediction and update run on one track engine that takes a new track every
seven cycles and holds three tracks in flight, with a divider and a multiplier
per axis shared by phase. Gating runs on
``GATING_LANES`` lanes that each hold one track and see the same cluster
stream, one cluster a cycle. The pair costs go into the grid banks, which the
tracker borrows from ``gate_start`` to ``assign_done``. Assignment is a
proposal scheme over those stored costs. Its first proposals are made during
gating, so the assign phase only handles the pairs that compete for a cluster.
The assign phase starts no new work once the frame nears the end of its time
budget, and tracks still competing for a cluster then coast for that frame.

Track memories
--------------

Each track has one word at its track number in each of the three track
memories. A word holds 57 data bits and 7 check bits. A free track is the
all-zero word in all three memories.

=========  =======================================================
Bits       Track state word
=========  =======================================================
56         live
55:40      range position, detection range code, unsigned
39:24      azimuth position, detection azimuth code, unsigned
23:12      range rate, range codes per frame, signed
11:0       azimuth rate, azimuth codes per frame, signed
=========  =======================================================

Bits 55:0 are copied unchanged into bits 55:0 of the object word.

=========  =======================================================
Bits       Track covariance word
=========  =======================================================
56         zero
55:42      range position variance *P11*, format U14
41:28      range rate variance *P22*, format U14
27:14      azimuth position variance *P11*, format U14
13:0       azimuth rate variance *P22*, format U14
=========  =======================================================

=========  =======================================================
Bits       Track gate-terms word
=========  =======================================================
56         confirmed
55:52      hits, saturating at 15
51:48      consecutive misses, saturating at 15
47:36      range position-rate covariance *P12*, format S12
35:24      azimuth position-rate covariance *P12*, format S12
23:16      range gate scale *w*
15:12      range gate shift *g*
11:4       azimuth gate scale *w*
3:0        azimuth gate shift *g*
=========  =======================================================

The cross covariances sit in the gate-terms word because the four variances
fill the covariance word.

Check code
----------

The check code is an extended Hamming code over the whole 64-bit word. Bit
position *p* of the stored word is Hamming position *p*. Positions 1, 2, 4, 8,
16 and 32 hold the Hamming check bits, position 0 holds the overall parity, and
the 57 data bits fill the remaining positions in increasing order (data bit 0 at
position 3, data bit 1 at position 5, data bit 56 at position 63). Check bit
2\ :sup:`j` is chosen so that the XOR of all positions with bit *j* set is 0.
The overall parity bit makes the XOR of all 64 bits 0.

On a read the syndrome *s* is the XOR of the positions of all set bits in
1 to 63, and *P* is the XOR of all 64 bits.

=============  =====  ==========================================
*s*            *P*    Result
=============  =====  ==========================================
0              0      no error
any            1      single error at position *s*, corrected
not 0          0      double error, uncorrectable
=============  =====  ==========================================

A single error at position 0 is the overall parity bit itself. The injection
mask applies to all 64 stored bits, so check bits can be hit too.

Number formats
--------------

Positions are unsigned 16-bit detection codes and rates are signed 12-bit codes
per frame, both without fraction bits. Centroid noise of tens of codes makes
fraction bits of little use, and integer state keeps the object word a plain
copy.

Inside the engine the variances are unsigned integers in code\ :sup:`2` (or
code\ :sup:`2` per frame\ :sup:`2`) clamped to 0 to 2\ :sup:`21` - 1, and *P12*
is a signed integer clamped to +/- (2\ :sup:`21` - 1). They are stored as small
floating-point numbers, converted by truncation.

=======  ===========  ==========================================================
Format   Fields       Value
=======  ===========  ==========================================================
U14      *e* 13:10,   *m* if *e* = 0, else (1024 + *m*) x 2\ :sup:`e-1`
         *m* 9:0
S12      sign 11,     magnitude *m* if *e* = 0, else (128 + *m*) x 2\ :sup:`e-1`
         *e* 10:7,
         *m* 6:0
=======  ===========  ==========================================================

A value *x* of 1,024 or more is stored with *e* = bitlength(*x*) - 10 and
*m* = (*x* >> (*e* - 1)) - 1024, and S12 works the same way on the magnitude
with 128. A stored value converts back to itself exactly.

The settings are used in these units.

=====================  =========================================================
Setting                Use
=====================  =========================================================
``cfg_proc_noise`` q   process noise Q = q x [[1, 2], [2, 4]] code\ :sup:`2`
``cfg_meas_noise`` n   measurement noise R0 = 16 n code\ :sup:`2` for gating
``cfg_gate``           cost threshold, 1/64 of a unit of normalised innovation
``cfg_miss_limit``     consecutive misses that delete a track, 0 acts as 1
``cfg_confirm_hits``   hits that confirm a track
=====================  =========================================================

At the reset values the gate is 16 (a radius of 4 sigma), R0 is 256
code\ :sup:`2` (16 codes rms) and Q adds 4, 8 and 16 to *P11*, *P12* and *P22*.

Prediction
----------

Prediction reads every track in increasing order and writes it back. A free
track is written as zeros. For a live track, per axis,

.. code-block:: text

   pos = clamp(pos + vel, 0, 65535)
   P11 = clamp(P11 + 2 P12 + P22 + q, 0, 2^21 - 1)
   P12 = clamp(P12 + P22 + 2 q, -(2^21 - 1), 2^21 - 1)
   P22 = clamp(P22 + 4 q, 0, 2^21 - 1)
   S   = max(1, P11 + 16 n)

*S* uses the *P11* just computed, before it is stored as U14. The gate terms
*w* and *g* are formed from *S* so that *w* x
2\ :sup:`-g` is 16 / sqrt(*S*). *L* is the smallest even shift for which
*N* = *S* << *L* is at least 2\ :sup:`20`, the table index is
*i* = *N* >> 15 (32 to 127), *w* = min(255, round(256 x sqrt(32 / (*i* + 0.5))))
and *g* = 14 - *L* / 2. The 96-entry table is within 0.8 % of the exact value,
which moves the gate boundary by under 2 %. Counters and the confirmed flag are
kept. The engine also sets a live bit per track for the gating lanes.

Gating
------

The tracks are taken in groups of ``GATING_LANES`` consecutive track numbers,
and lane *k* holds track *group* x lanes + *k*. A group with no live track is
skipped. Clusters 0 to *N* - 1 (*N* = ``cluster_list_count``) are read one a
cycle, and every lane computes, per axis,

.. code-block:: text

   y    = |centroid - pos|                 16 bits
   z    = min(511, (y x w) >> g)           1/16 sigma
   cost = min(32767, (z_range^2 + z_azimuth^2) >> 2)

so one cost unit is 1/64 of a unit of normalised innovation. A pair is in the
gate when its cost is at most ``cfg_gate`` and below 32,767, so a saturated cost
never gates. A cluster word with bad parity is reported and given the cost
32,767 for every track.

Each lane keeps the lowest in-gate cost of its track and the cluster it came
from, replacing it only on a strictly lower cost, so ties go to the lower
cluster number. This compare and select is a one-cycle loop. When the group's
last cluster has passed, the lanes hand their minima to the assignment as first
proposals.

The next group starts max(*N*, 16) cycles after the previous one. The 16-cycle
floor gives the proposal unit time to finish a group before the next one ends.
The lanes' track registers are loaded from staging registers that are filled
from the state and gate-terms memories while the previous group runs. The lane
pipeline is five stages (innovation, scale multiply in two 16 x 4 halves, sum
with shift and clamp, square, cost) before the minimum and the field write. A
grid word goes out in the cycle after its last field, from flip-flops, because
the grid banks are far from the tracker.

Cost storage
------------

Every cost is stored as a 16-bit field with the even parity in bit 15 and the
cost in bits 14:0. Four fields share a 64-bit grid word, and cluster *c* takes
bits 16 *f* + 15 to 16 *f* with *f* = *c* mod 4.

=============  =====================================================
Item           Place for track *t*, cluster *c*, *q* = *c* >> 2
=============  =====================================================
bank           (*q* + *t*) mod 8
word address   4 *t* + (*q* >> 3)
=============  =====================================================

The lanes of a group hold consecutive track numbers, so they always write
different banks in the same cycle. A word is written when its fourth field or
the group's last cluster is done, and fields of clusters at or above *N* are
never read. Bank 8 holds the cluster table used by the assignment. Word *c*
holds the track that holds cluster *c* in bits 20:15, that pair's cost in bits
14:0 and the even parity over bits 21:0 in bit 21. A 128-bit flag register says
which entries are valid, so bank 8 needs no clearing.

Assignment
----------

Global nearest neighbour takes pairs in increasing order of (cost, track,
cluster) and skips a pair whose track or cluster is taken. Running minima alone
are not enough. With costs T1-C1 1, T1-C2 2.5, T2-C1 2 and T2-C2 3, both
tracks' minima point at C1, and the answer is T1-C1 and T2-C2.

Deferred acceptance gives the same answer. Tracks propose to clusters in
increasing order of their own (cost, cluster), and a cluster keeps the proposal
with the lower (cost, track) and rejects the other. When both sides rank by the
same pair order there is exactly one stable matching, and the greedy matching
is stable, so the result equals the greedy one whatever the order in which
proposals are made. A track proposes only to in-gate pairs, so a track whose
list runs out stays unassigned.

==============  ===============================================================
State           Meaning
==============  ===============================================================
held[*c*]       cluster *c* holds a proposal, its table word in bank 8 is valid
match[*t*]      track *t* is held by a cluster
target[*t*]     the cluster of track *t*'s last proposal
pending[*t*]    track *t* was rejected or displaced and must propose again
==============  ===============================================================

A proposal of track *t* with cost *k* to cluster *c* is accepted at once if
held[*c*] is clear. Otherwise the table word is read and the proposal wins when
(*k*, *t*) is below the holder's (cost, track). The loser gets pending set. The
first proposals come from the lanes' minima during gating, and the assign phase
handles the pending tracks.

In the assign phase the scan takes the lowest pending track, reads its last
proposal's cost back from the grid as a threshold, and rescans its row for the
lowest (cost, cluster) above that threshold among in-gate pairs. If one is found
the track proposes again, otherwise it stays unassigned. A rescan reads 16
costs a cycle. Read *i*, for *i* = 0 to ceil(*N* / 16) - 1, takes the cost words
*q* = 4 *i* to 4 *i* + 3 (clusters 16 *i* to 16 *i* + 15). By the placement of
the cost words these lie in four different banks at the same word 4 *t* +
(*i* >> 1), namely the banks *b* for which bit 2 of (*b* - *t*) mod 8 equals
bit 0 of *i*. For track 5, read 0 takes banks 5, 6, 7 and 0 and read 1 takes
banks 1 to 4, both at word 20.

The four words are registered as they arrive because the banks are far from
the tracker. Slot *s* (0 to 3) of this 256-bit register takes bank *s* or bank
*s* + 4, whichever was read, and that 2:1 choice is the only logic in front of
it. Slot *s* then holds *q* = 4 *i* + ((*s* - *t*) mod 4). The next stage checks
each of the 16 fields (parity, cluster below *N*, above the threshold in (cost,
cluster) order) and keeps the lower of each pair of fields. A second stage
brings the eight pairs down to two in two levels, and a third keeps the lower
of those two and updates the best over the reads. Within a slot the fields are
in cluster order, so the first two levels compare the cost alone and keep the
first field on a tie. The slot order is rotated by *t*, so the later levels
compare the cost and then (*s* - *t*) mod 4. The reads come in cluster order,
and the best over the reads changes only on a strictly lower cost.

The gate and the saturated cost 32,767 are checked once a read, on the read's
minimum, instead of on every field. When that minimum is out of the gate, no
other field of the read can be in it, so the read is ignored.

The scan hands its result to the proposal unit and can take the next pending
track in the following cycle, while that proposal is still in flight. This is
safe because a pending track holds no cluster and is not the proposer, and the
proposal ends long before the next rescan's result arrives. A track that loses
the proposal becomes pending when the proposal ends, so a rescan that starts in
between does not see it. The order of the proposals does not change the stable
matching, so the result is still the greedy one.

With tracks that rank the clusters alike, deferred acceptance needs up to *T*
(*T* - 1) / 2 proposals, about 2,000 for 64 tracks. The cluster table takes one
proposal at a time, so that many cannot fit in the frame time, and the phase
is stopped by a deadline in the frame instead. The frame control counts the cycles
since the frame's last accepted transfer (``frame_cycles``, 0 in the cycle after
that transfer, saturating at 16,383), and the scan takes a new pending track
only in a cycle in which this count is below ``ASSIGN_DEADLINE``.

=================  ==========  ========
``GATING_LANES``   Budget      Deadline
=================  ==========  ========
1                  13,192      12,703
2                  9,096       8,607
3                  7,730       7,241
=================  ==========  ========

The deadline is the frame budget of 5,000 + 8,192 / ``GATING_LANES`` cycles less
489, as derived under Frame time. If the count has reached the deadline by the
time the assign phase starts, the phase takes no rescan and the first proposals
from gating stand. A proposal in flight completes, so the cluster table stays
consistent. Tracks that are still pending when the phase ends are the cut
tracks, and a frame with at least one is a cut frame, which the update phase
treats in its own way (see Update). The tracks that hold a cluster at that
point keep it, and because a later proposal could still have displaced them,
this partial result can differ from the greedy one.

A cost field or table word with bad parity is reported. A bad cost field is
treated as out of gate, a bad threshold field ends that track's search, and a
bad table word counts as an empty entry. A read gives one ``parity_error`` pulse
if any of its fields of clusters below *N* is bad.

Update
------

The update engine takes tracks 0 to 63 in order and writes every track. Each
track has one of these outcomes.

============  =================================================================
Outcome       Condition and result
============  =================================================================
update        live and assigned, Kalman update with the cluster centroid,
              hits + 1, misses 0, status 1 or 2
miss          live, not assigned and not cut, misses + 1, status 3, deleted
              instead when misses reach the miss limit
birth         free (or deleted by a miss) while a leftover cluster remains,
              in a frame that is not cut, new track from the lowest leftover
              cluster
cut           live and still pending after the assign phase, written back
              unchanged as in hold, status 3
free          free and no birth, zeros
hold          the frame has an error (see Errors), the predicted track is
              written back unchanged, status 3 if live
delete        a word of the track is uncorrectable, zeros
============  =================================================================

A leftover cluster of a cut frame may be the one a cut track would have
taken, so no track is born in a cut frame. The cut tracks coast without a
miss, so a miss limit of 1 does not delete a track only because the deadline
stopped its search. All other tracks are handled as usual. An assigned track
is updated, and a live unassigned track that is not cut gets its miss and is
deleted at the miss limit, its slot then staying free for that frame. For
example, when 64 tracks all rank 128 clusters alike (the contention frame of
the workload at one lane), 102 rescans fit before the deadline, 14 tracks are
updated and the other 50 are cut and coast, and none of the 114 leftover
clusters starts a track.

The measurement noise of a cluster grows with its extent, so elongated clusters
count less. With *e* = max - min of ``x >> 4`` of the axis from the extents word,

.. code-block:: text

   R   = 16 (n + min(e, 63)^2)
   y   = centroid - pos                        signed
   D   = max(1, P11 + R)
   s   = max(0, bitlength(D) - 10)
   K1  = div(P11 >> s, D >> s)                 0 to 1023, 1/1024
   K2  = sign(P12) div(|P12| >> s, D >> s)
   pos = clamp(pos + ((K1 y + 512) >> 10), 0, 65535)
   vel = clamp(vel + ((K2 y + 512) >> 10), -2048, 2047)
   P11 = (K1 R) >> 10
   P12 = (K2 R) >> 10
   P22 = max(0, P22 - ((K2 M) << x) >> 10)

where div(*a*, *d*) is 1023 if *a* >= *d* and floor(1024 *a* / *d*) otherwise,
and *M* and *x* are the signed mantissa and shift of the stored *P12* (its
value is *M* x 2\ :sup:`x`). All shifts of signed values round towards minus
infinity. The gains come from a pipelined divider with two quotient bits a
stage.

A birth sets the position to the centroid, the rates and *P12* to zero, *P11*
to the cluster's *R* and *P22* to 16,384 code\ :sup:`2` per frame\ :sup:`2`
(128 codes per frame rms), so a target moving several hundred codes per frame is
caught at its next detection. The hits are set to 1.

A track is confirmed once its hits reach ``cfg_confirm_hits`` and stays
confirmed. Its status is 2 when confirmed and 1 otherwise, after an update or a
birth. A missed or held track has status 3. Leftover clusters are the clusters
below *N* that are not held, taken in increasing cluster number, and each free
slot in track order takes the next one. A track deleted by a miss is free for a
birth in the same slot.

The engine emits one object word for every track that is live after its
outcome, in increasing track number, with the layout of the interface document.
The object is offered from a one-word register, and the engine stops only when
that register is still full when the next object is due. ``update_done``
follows the acceptance of the last object.

Errors
------

=======================================  ======================================
Event                                    Reaction
=======================================  ======================================
single-bit error, prediction or update   corrected, ``ecc_corrected``
read
uncorrectable word, prediction or        ``ecc_uncorrectable``, track written
update read                              as zeros
error in a gating lane's load            corrected without a pulse, or the
                                         track is left out of gating
cluster word with bad parity in gating   ``parity_error`` once per group that
                                         reads it, cost 32,767
cluster word with bad parity in update   ``parity_error`` once for each
                                         track that reads it, and the track
                                         is written in hold. In hold each
                                         free track, and each live track
                                         that a miss would delete, reads the
                                         first leftover cluster word, unless
                                         the frame is cut.
cost field or table word with bad        ``parity_error``
parity
=======================================  ======================================

One pulse of each kind is given per track read, whatever the number of its
three words that are in error. The gating lanes stay silent so that each
injected error is reported once, by the prediction or update read that writes
the word again.

A frame is in hold from the first track written in the update phase at which
``frame_error`` is high or the tracker has reported an uncorrectable or parity
error since ``predict_start``. Our own errors are included because
``frame_error`` follows them with the frame control's delay. A track whose own
cluster word fails parity, or whose word is uncorrectable, counts as written in
hold. In hold no track is updated, born, deleted for a miss or charged a miss,
but uncorrectable tracks are still deleted. A cut frame can be in hold as well.
Its tracks are then written as in any frame in hold, and the cut only means
that no free track, and no track that a miss would delete, reads a leftover
cluster word, so a bad one is not reported by the update phase.

Write order
-----------

Initialisation, prediction and update each write all 64 tracks in increasing
track number. The three words of a track are written in the same cycle, so an
injection into one memory lands on the first matching track of the first of
these passes after it is armed. Armed between frames, it lands in the
prediction of the next frame.

In the grid banks (memories 0 to 8, where the neighbour unit applies the
injection) the groups write their cost words in group order, and within a group
in increasing word order, with the lanes of the group writing different banks
in the same cycle. Bank 8 gets one write for each accepted proposal, in the
order in which proposals are made: each group's first proposals in lane order,
then the proposals of the assign phase. A flipped cost field matters only if a
rescan reads it, and a flipped table word only if a later proposal to that
cluster reads it.

Cycle counts
------------

Counts run from the cycle of the start pulse (0) to the cycle of the done
pulse. *L* is ``GATING_LANES``, *G* the number of groups that hold a live track
after prediction, *R* is ceil(*N* / 16), and *p* and *h* are the numbers of the
last group's first proposals and of those that find their cluster held.

===========  ==============================================================
Phase        Cycles
===========  ==============================================================
track init   65
predict      464
gate         2 when *G* or *N* is 0, else
             (*G* - 1) max(*N*, 16) + *N* + 2 *L* + 12 + *p* + 3 *h*
assign       2 when no track is pending or the deadline has passed, else
             from the schedule below
update       464 when every object word is taken at once
===========  ==============================================================

The engine takes 7 cycles a track, 64 x 7 = 448, and 16 more to fill and drain
its three stages. In the gate count the first group starts *L* + 2 cycles after
``gate_start`` (its tracks are loaded first), the lane pipeline is 8 cycles
deep, and the proposal unit spends one cycle on each lane of the last group and
one more on each proposal.

The assign phase follows this schedule. The scan can take a pending track from
cycle 1, as long as ``frame_cycles`` is below ``ASSIGN_DEADLINE`` in that cycle.
A rescan taken in cycle *a* reads the threshold in cycle *a* + 1 and the row in
cycles *a* + 2 to *a* + *R* + 1, and hands its result over in cycle *a* + *R* + 7, so the scan can
take the next track in cycle *a* + *R* + 8. A proposal made at the hand-over
ends 2 cycles later if its cluster is free and 5 if it is held, and its loser is
pending from that cycle. The done pulse comes one cycle after the first cycle in
which the scan is idle, no proposal is in flight and no pending track can be
taken. For example, *k* rescans taken back to back, the last of which finds
nothing, take *k* (*R* + 8) + 2 cycles.

For a full frame (128 clusters, 64 live tracks, no contention) the counts are
these.

========  =========  ========  ======  ========  =========================
Lanes     predict    gate      assign  update    gate + assign + update
========  =========  ========  ======  ========  =========================
1         464        8,207     2       464       8,673
2         464        4,114     2       464       4,580
3         464        2,835     2       464       3,301
========  =========  ========  ======  ========  =========================

Prediction is left out of the sum because it runs beside the clustering
phases.

Frame time
----------

The frame time runs from the clock edge of the frame's last accepted transfer
to the edge of the trailer's transfer, with ``obj_ready`` held high. In the
cycle after the last transfer ``frame_cycles`` is 0, so a trailer transferred
in the cycle in which it is *k* gives a frame time of *k* + 1. The count
includes the insert tail, which is 3 cycles shorter when the last transfer
inserts nothing into the grid (a null transfer, a detection beyond the 512th or
one outside the grid), and such a frame reaches the assign phase 3 cycles
earlier in the count.

``ASSIGN_DEADLINE`` follows from the schedule above at *R* = 8, the most for
128 clusters. Take the last rescan to start when ``frame_cycles`` is *f*. Its
result is handed over at *f* + 15, a proposal to a held cluster ends at *f* +
20 and ``assign_done`` comes at *f* + 21. ``update_start`` follows at *f* + 22
and ``update_done`` 464 cycles later at *f* + 486. ``trailer_start`` comes at
*f* + 487, the output stream takes the trailer in at *f* + 488 and offers it
at *f* + 489, and it is transferred at the edge that ends that cycle. The frame
time is then *f* + 490. Because *f* is at most ``ASSIGN_DEADLINE`` - 1, the
frame time is at most ``ASSIGN_DEADLINE`` + 489, which is the budget. Fewer
clusters, a rescan that finds nothing or a proposal to a free cluster only end
the phase sooner. When no rescan starts, the assign phase takes 2 cycles and
the frame time is the ``frame_cycles`` of ``assign_start`` plus 471, which is
within the budget if the phase starts by ``ASSIGN_DEADLINE`` + 18.

Every full frame whose phases before the assign phase end before the deadline
therefore meets the requirement, however hard its tracks contend. A frame whose
clustering and gate phases run past the deadline is not helped by it, and the
specification lists the kinds of full frame that do.

With the clustering phases of the typical frame (3,501 cycles with their
hand-overs, after an insert tail of 6) the assign phase starts at these counts,
and the scan can start at most the number of back-to-back rescans given before
the deadline.

========  ============  ========  ========
Lanes     Phase start   Deadline  Rescans
========  ============  ========  ========
1         11,716        12,703    62
2         7,623         8,607     62
3         6,344         7,241     56
========  ============  ========  ========

The typical frame moved by 512 azimuth codes has 40 rescans and an assign phase
of 643 cycles, and no track is cut. When 64 tracks rank 128 clusters alike with
every pair in the gate, the greedy answer needs 2,013 rescans. In the workload's
contention frame at one lane the assign phase starts at 11,083, takes 102
rescans in 1,638 cycles and cuts 50 tracks, and the frame takes 13,190 cycles
(its last detection is outside the grid).
Clusters of a core and three border detections, moved by 512 azimuth codes,
need 2,313 cycles of label and 1,161 of resolve phase. At one lane the assign
phase then starts at 12,613, takes 6 rescans and cuts 24 tracks, and the frame
takes 13,184 cycles. At three lanes the phase starts at the deadline and takes
no rescan, and the frame takes 7,712 cycles.
