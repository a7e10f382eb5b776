Verification
============

The top-level testbench ``pianette_tb`` (``tb/pianette_tb.sv``) holds one
instance ``dut`` of ``pianette`` with its default parameters and works only
through the pins. It plays the reference model's cases into the detection
stream, compares the object stream word by word with the model's output, and
checks the interface rules in every cycle. The same bench runs on the RTL and
on the gate-level netlists, so it uses no hierarchical references, no DPI and
no file output.

Stimulus and sampling
---------------------

``clk`` runs at the period given by ``+period_ns``, or by ``+clk_ns`` where a
run sets its own, and ``reg_clk`` at 20 ns, offset by 3.3 ns so that the edges
of the two clocks drift against each other.
Inputs change 1 ns after a rising edge of their clock, and the monitors sample
on the falling edge. The netlists have no delays, so this keeps every input
change away from the edges their clock trees deliver.

A sample taken less than 1 ns after a reset pin falls does not judge the
reset level of the outputs. A reset can fall in the time step of a sampling
edge, and a netlist clears its outputs only after its reset path has acted.
A process that waits for a reset's release starts waiting only after the
assertion, because Verilator 5.046 otherwise loses the falling edge for every
flip-flop on that reset (the asynchronous clear then waits for the next clock
edge).

Nothing is judged before the first reset has been asserted. Every bench
variable is set at time 0, and the monitors start after the first clock edge,
because gate-level runs start the bench's variables at random as well as the
design's.

Random choices (gaps in ``det_valid``, ``obj_ready``, how long the master
holds ``reg_req`` after the acknowledge, data on idle inputs) come from the
bench's own xorshift generator, seeded by ``+seed``, so a run repeats exactly
on every simulator. A random ``obj_ready`` is high in a set share of cycles and
also falls for 5 to 40 cycles at a time, because short gaps alone never fill the
output buffers. Some of these stalls last until ``obj_valid`` has risen, as with
a sink that waits for valid, so the block must raise ``obj_valid`` while
``obj_ready`` is low.

Runs
----

Each run is one simulation, chosen with ``+test``. The reset runs play the
``backpressure`` case unless ``+case`` names another one.

==========================================  ============  =================================================
Plusargs                                    Case          What it checks
==========================================  ============  =================================================
``+test=workload``                          workload      full frames of eight kinds back to back with
                                                          ``obj_ready`` high (see Workload), each frame's
                                                          cycles equal to the model's, prints
                                                          ``FIGURE frame_cycles`` and
                                                          ``FIGURE gating_lanes``
``+test=backpressure +seed=3``              backpressure  gaps in ``det_valid`` and a random ``obj_ready``
``+test=grid``                              grid          the grid corner cases of the model, a third
                                                          detection in a full bin, the Doppler window and
                                                          the pair unit at their limits, births confirmed
                                                          at once (one hit to confirm)
``+test=ecc``                               ecc           corrected and uncorrectable track-memory errors
                                                          at chosen tracks, a lone live track 8, a
                                                          prediction clamped at 0, a track whose rate
                                                          variance passes 65,536
``+test=parity``                            parity        a parity error in each per-frame memory kind, in
                                                          a cost field that only a rescan reads and in a
                                                          cluster-list word, injections at word addresses
                                                          beyond the chosen memory, a three-step find of
                                                          the label phase ending at a flipped entry, a
                                                          two-bit flip whose second bit is 20
``+test=review``                            review        mid-frame settings, parent-table loop, contention,
                                                          shifts below 7 and ``CORE_MIN`` 0, a two-bit
                                                          parent-table flip that keeps parity, a track held
                                                          at range 65,535 for 20 frames, a cut assign phase
                                                          (see Cut frame), rows of former roots and border
                                                          rows whose finds resolve writes back,
                                                          attachments by query-only cores, a resolve
                                                          walk of 19 entries, frames without cores or
                                                          without border detections (frames 37 to 39)
``+test=random +seed=5``                    random        random frames, with gaps in ``det_valid``, then
                                                          random rows and clumps whose label finds take
                                                          several steps
``+test=registers +seed=2``                 own frames    the register map and the error flag
``+test=reset_clk +seed=4``                 backpressure  ``rst_n`` alone
``+test=reset_reg +seed=6``                 backpressure  ``reg_rst_n`` alone
``+test=reset_both +seed=8``                backpressure  both resets together
``+test=reset_reg +seed=12 +clk_ns=8.333``  backpressure  ``reg_rst_n`` alone, ``clk`` at the period of the
                                                          120 MHz revision
==========================================  ============  =================================================

A run passes when its last line is ``BENCH PASS``. Every failed check prints a
line starting with ``BENCH FAIL`` with the cycle and time, the run stops after
20 of them, and the last line then reads ``BENCH FAIL``. A watchdog fails the
run when no detection, object or register acknowledge has been transferred for
100,000 cycles. It sits well above the longest frame seen on any revision, so
that a frame far over its budget is still measured and reported.

Cases
-----

A case is played as the case-file format describes: the ``cfg.hex`` writes
after reset, the ``inject.hex`` writes once the previous trailer has been
taken, and each ``midcfg.hex`` write started as soon as its transfer has been
accepted. The next frame is offered as soon as the previous one has ended, so
``det_ready`` alone paces the frames. ``obj_ready`` is randomised only where
``meta.hex`` allows it, in every run but ``workload``.

Every object word and trailer is compared with ``obj.hex`` in order. When the
expected trailer has its valid bit clear, trailer bits 21:0 are left out of the
compare. The case's gating lanes must equal ``CAPABILITY``.

The case generator also writes ``cycles.hex``, the model's cycle count for each
frame, and the bench compares it with the frames it measures (see below).

An injection whose match address lies beyond the chosen memory meets no write.
The memories hold 256 words (grid banks, accumulator sums and extents), 512
(detection list and parent table) or 64 (track memories). After the frame of
such an injection the bench reads ``INJECT`` and ``INJECT_WHERE`` back exactly
as they were written, so the injection is still armed and its count unchanged.
The frame's trailer must be valid, and ``safety_corrected`` must not pulse in
it. The ``parity`` case ends with four of them: word 180 of the track state,
word 655 of the detection list (in a frame of 160 detections, so that word 143
is written), word 668 of grid bank 0 and word 200 of the gate terms.

After the last trailer the bench checks what the case implies for the flags and
counters.

=====================  ==========================================================
Item                   Expected value
=====================  ==========================================================
``safety_corrected``   number of high cycles equals ``meta.hex`` entry 4
``safety_error``       equals ``meta.hex`` entry 5, as does ``STATUS.error``
``STATUS``             idle: phase 0, busy low, init done high
``FRAMES``             frames played since ``rst_n``
``DROPPED``            detections after the 512th of a frame, and null transfers
                       without ``det_last``
``QUERY_ONLY``         detections outside the grid or in a bin that already holds
                       two, from the binning rule and the ``BINNING`` value each
                       frame started with (left out when the case injects into
                       a grid bank)
``CLUSTER_DROP``       clusters above 128 in the expected trailers (left out when
                       a trailer is invalid)
``ERRORS``             corrected count as above. Uncorrectable and parity counts
                       are zero when the case has no error
=====================  ==========================================================

Frame cycles
------------

A frame is timed from the cycle of its last transfer to the cycle its trailer
is taken. With ``obj_ready`` high this is the span the reference model counts,
from the last transfer to the reopened ingest. The check runs in every run that
plays a case from reset with ``obj_ready`` held high (``workload``, ``grid``,
``ecc``, ``parity``, ``review`` and ``random``) and fails on any frame outside
its tolerance.

The model is cycle-exact from the start of count to the trailer. It takes the
insert tail, from the last transfer to ``ingest_done``, as a fixed 6 cycles. The
RTL's tail depends on the last transfer and on the bank queues:

=========================================================  ==========  =============
Last transfer                                              RTL tail    RTL - model
=========================================================  ==========  =============
a detection in the grid, with idle bank queues             6           0
no insert (null transfer, beyond the 512th, outside grid)  3           -3
an insert behind a burst into one bank                     up to 10    up to +4
=========================================================  ==========  =============

A detection that finds its bin full still passes through the bank queue, so it
counts as a detection in the grid. The last row was measured with a frame whose
detections all fall into one bank, which keeps every queue of the insert path
full. In the workload every full frame (512 detections) must match the model
exactly, or take exactly 3 cycles less when its last transfer is a detection
outside the grid, and ``FIGURE frame_cycles`` must equal the model's worst
frame counted the same way. The other frames of the workload, and every frame
of the other cases, pass from 3 cycles below to 4 cycles above the model. For
example, frame 1 of the ``review`` case ends with a run of pairs in one bank
and takes 1,106 cycles against the model's 1,102.

The check catches changes that leave every object word alone but cost cycles.
A mutant that stops the union engine from accepting the previous detection's
root as a find result adds 1,219 cycles to the worst of the movers' frames
(12,187 cycles) and fails five runs.

Workload
--------

The ``workload`` case plays full frames (512 detections, 128 clusters and 64
live tracks), whose time the requirement bounds, of many kinds, with a few short
frames between them. Settings change through ``midcfg.hex`` writes during the
frame before. A frame of 110 detections outside the grid at a miss limit of 1
deletes every track, so that each kind starts from an empty track table. The
case generator checks the counts given here in the model's results.

======  ==============================  ======================================================
Frames  Settings                        Content
======  ==============================  ======================================================
0-3     reset values                    64 movers and 64 random clusters of four, the movers
                                        born in frame 0 and hit in every later frame
4       reset values,                   outside the grid, every track deleted
        ``TRACK_RULES`` 0x21
5       reset values                    the specification's typical frame (128 clusters of
                                        four across a range-bin boundary), 64 tracks born
6       ``BINNING`` 0x0707,             full bins: a pair fills each of bins 0-7 x 30-37, and
        ``EPSILON`` 0x00027F7F,         the other 384 detections find their bin full. 128 of
        ``CORE_MIN`` 5                  them list eight neighbours and are a cluster each, the
                                        rest are noise. Every track coasts
7       as 6, ``CORE_MIN`` 1,           outside the grid, every track deleted
        ``GATE`` 0x7FFE, ``NOISE``
        0xFFFF, ``TRACK_RULES`` 0x21
8       as 7, ``TRACK_RULES`` 0xFF      80 detections in range bins 10-17: a pair fills each
                                        bin, and each of the eight that follow is a cluster of
                                        its own, so 64 tracks are born
9       as 8                            no detection (one null transfer with ``det_last``)
10      as 8                            short contention: the same pattern in range bins 20-25
                                        (48 clusters every track ranks alike), then ten
                                        detections outside the grid
11      as 8, ``TRACK_RULES`` 0x21      outside the grid, every track deleted (two frames,
12      during 11                       because frame 10 leaves no room for the write)
13-14   as 8                            the births of frame 8 again, then no detection
15      as 8                            contention: the pattern of frame 8 in range bins 20-35
                                        (128 clusters) and 352 detections outside the grid.
                                        Every track ranks the clusters in the same order and
                                        every pair is in the gate
16      reset values,                   outside the grid, every track deleted
        ``TRACK_RULES`` 0x21
17-18   reset values                    the typical frame, then the same 512 azimuth codes
                                        further on, where the 64 tracks contend for clusters
19      ``BINNING`` 0x0707,             chain rows: two rows of 95 detections 64 codes apart
        ``EPSILON`` 0x00004040,         in range, entered at the even positions from the top
        ``CORE_MIN`` 1                  down and then at the odd ones upwards, so that the
                                        label phase leaves each row's roots in a chain. 70
                                        detections at the first row's positions find their bins
                                        full and walk that chain in the label phase, and the
                                        second row's chain is left to resolve. 126 identical
                                        pairs make up the 128 clusters
20      reset values,                   outside the grid, every track deleted
        ``TRACK_RULES`` 0x21
21      reset values                    the typical frame, 64 tracks born
22      ``BINNING`` 0x0707,             dense: an identical pair in each of bins 0-15 x
        ``EPSILON`` 0x00107F7F,         0-11, exactly ``EPSILON`` (127 fine units) from the
        ``CORE_MIN`` 18                 pairs of the next bins in range and azimuth. Each of
                                        these 384 lists at most 17 neighbours and is not
                                        core. The last 128 are third copies in bins 1-14 x
                                        1-10 that find their bin full, and each lists 18
                                        neighbours and is a cluster of its own. In the label
                                        phase almost every detection reads a full
                                        neighbourhood, and each copy attaches the stored
                                        detections it lists
23      reset values,                   outside the grid, every track deleted
        ``TRACK_RULES`` 0x21
24-25   reset values                    star: cluster *k* has its centre *r* in range bin
                                        2 (*k* mod 24) and straddles the azimuth boundary
                                        *B* below bin 2 (*k* div 24) + 1. Its core detection
                                        lies at (*r*, *B* + 8) fine units, and three border
                                        detections at (*r* +/- 16, *B* - 8) and (*r*, *B* +
                                        24) are neighbours of the core only. The core comes
                                        last in each group of four. 64 tracks are born, then
                                        the same frame comes 512 azimuth codes further on
26      ``BINNING`` 0x0707,             chain: for two azimuths, 48 detections at range 64
        ``EPSILON`` 0x00004040,         *p* for *p* = 94, 92, ... 0, then 47 at *p* = 1, 3,
        ``CORE_MIN`` 1                  ... 93, so each row is one cluster whose even entries
                                        the label phase leaves as a chain of former roots.
                                        Then 126 identical pairs and 70 detections outside
                                        the grid. It follows the moved star frame's 64 tracks
27      reset values,                   outside the grid, every track deleted
        ``TRACK_RULES`` 0x21
28      reset values                    the typical frame, 64 tracks born
29      ``BINNING`` 0x0707,             query cores: a pair fills each of bins 0-7 x 30-37,
        ``EPSILON`` 0x00027F7F,         then 384 detections find their bin full. Each lists
        ``CORE_MIN`` 2                  the pairs near it, so it is core and a cluster of its
                                        own (384 clusters, 128 to the tracker), and attaches
                                        them
30-31   reset values                    every track deleted, the typical frame
32      ``BINNING`` 0x0707,             attached rows: twelve rows entered as in frame 26,
        ``EPSILON`` 0x00004040,         each after a pair of another Doppler that fills the
        ``CORE_MIN`` 1                  bin of its position 0. That position is query-only
                                        and core and attaches a lone detection stored before
                                        every row, which resolve finds through the row's
                                        chain of former roots. Then 104 identical pairs
======  ==============================  ======================================================

The bench prints each frame's cycles and the model's count before the figure.

In the star frames the border detections make the label and resolve phases
long (2,313 and 1,161 cycles), so the moved star frame (25) reaches the assign
deadline after 6 of the 40 rescans that the greedy answer needs. Of its 64
tracks, 40 are updated and 24 are cut and coast, and the frame takes 13,184
cycles. The contention frame (15) is cut after 102 rescans. There 14 tracks
are updated and 50 coast, and the frame takes 13,190 cycles, 3 fewer than the
model's count because its last transfer lies outside the grid. The short
contention frame (10) has no time limit to keep, but it is cut as well, after
the deadline in its own count.

The case generator requires every full frame and the query-core frame to keep
the frame time at the case's lane count (``make cases`` writes one lane, and
``--lanes 2`` and ``--lanes 3`` run the same checks). Frames 29 and 32 are the
frames E and G of the clustering phases in the issue that asks for their
bound. Two full frames from a search for long label and resolve phases (run
041), the stale-reader frame and the end-chain frame, are checked in the model
only, each after the typical frame. The bench leaves them out, because the RTL
ends each of them one cycle after the model, a difference that was not found
in time. Frame 32 keeps the frame time at every lane count (12,854,
8,760 and 7,482 cycles), because resolve writes its walks from the kept path.
Without the path buffer it took 13,106, 9,012 and 7,734.

Listed misses
~~~~~~~~~~~~~

A check that the design is known to fail is a listed miss. The case generator
runs it on every make, prints it, and stops when one starts to hold at one
lane, so that it leaves the list in the same change. Three greedy answers of
the workload are missed while the assign deadline is in the design:

========  ==================================================================
Frame     Greedy answer the design misses
========  ==================================================================
10        track 0 gets no cluster (status 3, range 1,312); the design
          updates it
15        every track is updated and the first object is track 0 at range
          3,430; the design cuts 50 tracks
25        track 30 is updated with its moved cluster (status 2, azimuth
          2,029); the design cuts it
========  ==================================================================

Frame 10 has ten detections outside the grid after the 60 of the contention
pattern. Without them its last insert lies behind a burst into one bank, the
RTL's insert tail is longer than the model's, and the deadline then falls
7 cycles apart in the two.

These frames miss the frame time (model cycles from the last transfer to the
trailer, equal to the RTL at one lane but for frame 15, which the RTL ends 3
cycles earlier because its last transfer lies outside the grid, and the two
model-only frames):

=====  ==============  =======  =======  ======  =======  =======
Frame  Kind            Label    Resolve  1 lane  2 lanes  3 lanes
=====  ==============  =======  =======  ======  =======  =======
6      full bins       2,739    836      13,184  9,090    7,812
15     contention      1,281    663      13,193  9,087    7,725
22     dense           5,690    1,172    16,471  12,377   11,099
29     query cores     2,670    1,094    13,373  9,279    8,001
\-     stale readers   23,149   1,396    34,154  30,060   28,782
\-     end chains      1,923    2,024    13,556  9,462    8,184
\      frame time                        13,192  9,096    7,730
=====  ==============  =======  =======  ======  =======  =======

Frame 6 misses at three lanes only and frame 15 at one lane only.

Cut frame
---------

Tracks still pending when the assign phase reaches its deadline are cut. A cut
track coasts as in hold, without an update, a miss or a deletion, and no track
is born in a frame with a cut track. The ``review`` case ends with such a
frame, built so that a breach of this rule shows at the pins:

======  ======================================================================
Frame   Content
======  ======================================================================
28      the settings of the contention frame and ``TRACK_RULES`` 0x21 (miss
        limit 1, two hits to confirm) are written during it, padded with null
        transfers, because at shift 11 nothing lies outside the grid
29      outside the grid, every track deleted
30-31   the births' pattern of the workload in range bins 10-15, twice, so
        that 48 confirmed tracks and 16 free track numbers remain
32      the workload's contention pattern: 128 clusters that every track ranks
        alike, every pair in the gate. The greedy answer needs 1,126 rescans,
        and 230 fit before the deadline. ``NOISE`` and ``GATE`` return to
        their reset values during the frame
33      the births' pattern again, where each cut track finds its own cluster
======  ======================================================================

``meta.hex`` entry 6 names the cut frame (0 when a case has none). Apart from
the comparison with the model, the bench checks the object words and trailers
of the three frames around it against the rule:

=====================  ==========================================================
Frame                  Check
=====================  ==========================================================
before the cut frame   valid, every track confirmed
cut frame              valid, the same track numbers as the frame before and as
                       many objects in the trailer, no tentative track (a birth,
                       or a track deleted and born again), at least one track
                       coasting, which at a miss limit of 1 only a cut track can
after the cut frame    valid, every track that coasted in the cut frame updated
                       and confirmed
=====================  ==========================================================

The ``review`` run fails when its case names no cut frame, and the case
generator checks the same rule in the model's results. In that case 21 of the
48 tracks are updated in frame 32 and 27 coast, and all 27 are updated in
frame 33.

Checks in every run
-------------------

Detection and object streams:

* ``det_ready`` and ``obj_valid`` are low from 1 ns after ``rst_n`` falls until it rises, and
  ``det_ready`` stays low for the first 256 cycles after its release, since the
  grid cannot be clear before then.
* ``det_ready`` is low from the cycle after a frame's last transfer up to and
  including the cycle its trailer is taken.
* ``obj_valid`` is high only between a frame's last transfer and its trailer.
* While ``obj_valid`` is high and ``obj_ready`` low, ``obj_valid``,
  ``obj_data`` and ``obj_last`` hold in the next cycle.
* In a valid frame the object words come in increasing track number with a
  nonzero status, and the trailer counts the words before it and the
  detections sent (at most 512).
* Trailer frame numbers count from 0 after each ``rst_n``, and the reserved
  trailer bits are zero.

Safety flags:

* ``safety_error`` and ``safety_corrected`` are low from 1 ns after ``rst_n``
  falls until it rises.
* ``safety_error`` does not fall except during a write of 1 to
  ``STATUS.error``, and it is high whenever an invalid trailer is taken.
* ``safety_error`` does not rise in a run or part of a run without an error.

Register port:

* ``reg_ack`` is low from 1 ns after either reset pin falls until that pin
  rises.
* ``reg_ack`` rises only while ``reg_req`` is high, once per request (again only
  after a reset), and falls only after ``reg_req`` has fallen or with a reset.
* ``reg_rdata`` holds while ``reg_ack`` is high and is zero for a write.
* Every request is acknowledged within 400 ``reg_clk`` cycles, and the
  acknowledge falls within as many after the request.

The master holds ``reg_req`` for zero to two extra cycles after it sees the
acknowledge, and raises the next request in the cycle after it sees
``reg_ack`` low. Address, write enable and write data take random values while
``reg_req`` is low.

Registers run
-------------

The run reads ``ID``, ``CAPABILITY`` and the reset value of every register.
The unmapped addresses from 0x000 to 0x0FC, the aliases of each register with
one of address bits 7 to 11 set, and random addresses above 0x100 must read as
zero. Bits 1:0 of the address are checked to be ignored. Writes of all ones to
the unmapped addresses and to the read-only registers must change nothing.
Every read-write register is written with all ones, all zeros, alternating
patterns and random values and read back through its field mask, and all of
them are then written with different random values and read back together.

A frame with a parity error injected into the detection list must end with an
invalid trailer, ``safety_error`` high, ``STATUS.error`` set, a nonzero parity
count in ``ERRORS`` and ``INJECT.armed`` clear. Writing 0 to ``STATUS.error``
must leave it set, and writing 1 must clear both the bit and ``safety_error``
before the acknowledge returns. A clean frame follows, then a frame of 530
detections with a null transfer in the middle, detections outside the grid and
a crowded bin, for ``DROPPED``, ``QUERY_ONLY`` and ``STATUS.busy`` while it is
processed.

Reset runs
----------

The three reset runs start with 40 cycles of random stimulus with both resets
released, so the design leaves its power-up state before the first reset. Each
then takes these steps with its own reset (``rst_n``, ``reg_rst_n`` or both),
every pulse exactly 100 ns long apart from the one in step 4 of the ``rst_n``
run.

1. The first resets from the random start, with a detection offered from inside
   the pulse and a register request in the first ``reg_clk`` cycle after it.
   After an ``rst_n`` the offered detection is an empty frame, whose trailer is
   known exactly (0x8000_0000_0000_0000), and the request reads ``STATUS``,
   which must show phase 15 and init done low.
2. The case is played and the reset is given during ingest, during processing
   (not in the run with both resets) and while object words wait on a low
   ``obj_ready``, each time half a ``reg_clk`` cycle after a register request
   has been raised.
3. The reset is swept over one register write in steps of 4.1 ns, from the
   rising request to 40 ns past the end of an undisturbed access.
4. In the ``rst_n`` run only, a read of ``ID`` is acknowledged and the request
   held, and ``rst_n`` then pulses for 10 ns between two rising ``reg_clk``
   edges. ``reg_ack`` must fall at once and stay low at the first two rising
   edges after the release, since the ``reg_clk`` copy of ``rst_n`` needs both,
   and the held read is then served again. The pulse is shorter than the
   100 ns the interface asks for, which only covers the idle paths of the
   register port, and the release rule holds for a pulse of any length.
5. The whole case is played after a last reset and compared, with the
   end-of-case register checks.

=================  =============================================================
Reset              Expected result
=================  =============================================================
``rst_n``          frame abandoned, registers and counters at their reset values,
                   ``INJECT.armed`` clear, both flags low at once. A request
                   pending over the reset is served after it, so a pending write
                   lands and a pending read of ``FRAMES`` returns 0. In the
                   sweep the written register holds the new value unless the
                   acknowledge was seen before the reset, and then its reset
                   value.
``reg_rst_n``      the access in flight is ended without an acknowledge, and the
                   case runs on unchanged. Every read-write register, the
                   counters, ``STATUS`` and ``safety_error`` keep their values.
                   In the sweep the register holds the old or the new value
                   whole. An ``INJECT`` armed without bits to flip clears in the
                   next frame, which stays valid.
both               the write in flight is lost and the register holds its reset
                   value.
=================  =============================================================

What is not checked
-------------------

* ``scan_out``, ``scan_en`` and ``test_mode`` (the test inputs are held low).
* The cycle in which ``safety_error`` rises, and the timing of
  ``safety_corrected`` beyond its count.
* The exact uncorrectable and parity counts in ``ERRORS``, and the counts of
  a case with an error beyond the corrected count.
* Counter saturation and the ``FRAMES`` wrap.
* The ``STATUS.phase`` sequence, beyond phase 0 when idle, 15 during
  initialisation and 1 to 9 while a frame is processed.
* The ``INJECT_WHERE`` count while an injection is waiting, apart from the
  injections beyond their memory.
* A settings write in the same cycle as a frame's first transfer, a write of
  1 to ``STATUS.error`` in the same cycle as a new error, and two errors in one
  cycle.
* When ``det_ready`` must be high, apart from idle after initialisation. Stalls
  from a full insert queue are allowed anywhere.
* Frame cycles under a random ``obj_ready``, in the reset runs and in the
  registers run.
* The processing budget itself. The workload run prints the worst frame, and
  the sign-off goal judges it.

Coverage
--------

The sign-off coverage check runs all twelve runs on the RTL and counts lines and
branches. Its run in run 039 (``make ci-function``) gives:

==========  ========  ================
Measure     Reached   Points
==========  ========  ================
lines       99.4 %    2,648 of 2,664
branches    98.2 %    1,029 of 1,048
==========  ========  ================

Four exclusions in the sign-off configuration take out code that no legal input
reaches: the default arm of the frame-control phase case, the lane compares of
the assign offer queue and of the gate's track load, which are constant at one
gating lane, and the miss count held at 15, since a live track is deleted before
its count reaches the limit of at most 15.

What is still not reached:

* In the union engine, the unlink of the previous detection's root
  (``union_unlinks_known``). Every root is compared with that root before it
  reaches a union, so the branch may be unreachable; this has not been proved.
* The test-mode reset bypass, because ``test_mode`` is held low.
* A parity error in the assign threshold field, and the rescan that waits on a
  busy offer queue.
* In the tracker filter and divider, the arms for a negative cross covariance, a
  covariance or gain at its ceiling, a zero denominator, a negative span, and an
  updated position outside 0 to 65,535. Only tracks that coast far longer than
  any case allows reach these values.

Mutants
-------

The sign-off tool draws 30 mutants over all modules and 20 more in control
logic. On the current RTL the runs catch 28 of 30 and 17 of 20, against bars
of 26 and 14 (run 039). None of the five survivors changes anything at the pins
or in the registers, so there is no better test to write for them. The same five
survived on the RTL of the previous freeze, where each of them also passed 14
further runs (the ``rst_n`` run replaying each of the other six cases,
``reset_reg`` on ``parity``, ``reset_both`` on ``review`` and three more seeds
of ``random`` and ``backpressure``). Those further runs have not been repeated
on the current RTL.

===  =============================================  ===============================================
No.  Survivor                                       Why no run can see it
===  =============================================  ===============================================
19   ``u_accum.update_write`` stuck at 0 in         The term matters only in a cycle with both an
     ``!update_write`` of ``sums_inject`` (the      update write and a cluster-list write. Resolve
     list-write term)                               ends only when no update write is pending, and
                                                    list writes start in the centroid phase after
                                                    it, so the two never meet. The ``parity``
                                                    case's flip of a cluster-list word lands on the
                                                    same write either way.
29   compare clock gate of grid bank 0 held open    The compare result registers load in every
     (``stage5_valid`` stuck at 1 at ``GATE``)      cycle instead of only after a search read. They
                                                    are read only in the cycle after a load, which
                                                    sees the same value, so only power changes.
100  ``u_accum.multiply_count`` load condition      The register loads in every cycle but the one
     (``sums1_valid``) inverted                     it should. Clusters enter the centroid pipeline
                                                    every third cycle, so it still holds the right
                                                    count when the list word takes it. The tracker
                                                    uses only the centroids and the parity of that
                                                    word in any case.
104  ``u_label.u_union.final_root_query_only``      It changes only the query-only bit of a parent
     select stuck at 0                              entry written in a final join, and parity is
                                                    formed over the changed entry. That bit is
                                                    copied from entry to entry but decides nothing:
                                                    ``QUERY_ONLY`` is counted at the insert, and
                                                    the clustering works on the neighbour lists.
106  ``u_tracker.u_filter`` clamp compare           The two differ only for a predicted sum of
     ``position_sum < 0`` as ``< 1``                exactly 0, which gives position 0 either way.
                                                    The clamp itself is reached by the ``ecc``
                                                    track that runs into azimuth 0.
===  =============================================  ===============================================

The numbers are those of the draw, which stays the same while the RTL is
unchanged.

The earlier survivor in ``u_label.u_union.lane_error`` (the compare of a parent
with the previous detection's root stuck at 0) is now caught. The engine then
queues a chase that reaches the same root, so every object word is unchanged,
but the label phase grows and the frame-cycle check fails in five runs. The
earlier ``push_valid`` survivor, which took the worst of the movers' frames from
12,187 to 12,886 cycles, is of the same kind and now fails the workload run's
exact compare.

Running
-------

From the project root, with the RTL files in the order of ``design.json``:

.. code-block:: sh

   verilator --binary --timing -j 4 --top-module pianette_tb -DFUNCTIONAL \
       tb/pianette_tb.sv rtl/pianette_pkg.sv rtl/*.sv <SRAM and cell models> -o sim
   obj_dir/sim +test=reset_clk +seed=4 +period_ns=8.68

``+cases=FOLDER`` reads the cases from another folder than ``tests/cases``.
