Pianette-DCT specification
==========================

Pianette-DCT is the detection clustering and tracking front end of a 77 GHz
corner-radar SoC. It takes the detections of one radar frame from the
angle-estimation block, groups them into clusters with a density-based search,
predicts and updates 64 tracks with per-axis Kalman filters, and sends the object
list to the SoC. It is one flat block in IHP SG13G2 with 16 SRAMs and about
75,500 logic cells. The pins and registers are specified in the interface
document, and this page covers what happens inside.

The block is designed for two revisions with the same RTL, outline, pins and
power grid. The base revision runs ``clk`` at 115.2 MHz (8.68 ns in the
constraints) and is built by the flow from the frozen RTL. The second revision
runs ``clk`` at 120 MHz (8.333 ns) and is made by a timing ECO on the routed
base database that changes at most 5% of its instances. ``reg_clk`` runs at
50 MHz in both. Neither revision is signed off yet.

Frame processing
----------------

A frame is taken in while ingest is open. Each detection is written to the
detection list and inserted into the range-azimuth grid. After the frame's last
transfer the frame control runs these phases. Prediction of the 64 tracks runs
beside the clustering phases, because it uses only the track memories.

=========  ===========================================  ==============  ==================
Phase      Work                                         Unit            Cycles, full frame
=========  ===========================================  ==============  ==================
count      one detection a cycle: detection-list read,  ``u_neighbor``  521
           3 x 3 grid read, 18 compares, neighbour
           count, core flag to the parent table
label      neighbour lists again, unions of core        ``u_label``     1,545
           neighbours, border points attached
resolve    final label of each detection, one           ``u_label``,    1,032
           accumulator update every other cycle         ``u_accum``
centroid   reciprocal multiply, cluster list written    ``u_accum``     403
predict    64 tracks, beside count to centroid          ``u_tracker``   464, hidden
gate       clusters against tracks, ``GATING_LANES``    ``u_tracker``   8,208 at one lane
           pairs a cycle, pair costs kept in the grid
assign     global nearest neighbour                     ``u_tracker``   3 without contention,
                                                                        up to the deadline
update     Kalman update, births, deletions, objects    ``u_tracker``   465
trailer    trailer word                                 ``u_output``    4
clear      grid cleared, beside update                  ``u_neighbor``  257
=========  ===========================================  ==============  ==================

The figures are the reference model's for a frame of 512 detections in 128
clusters of four with 64 live tracks (``python3 model/pianette.py --budget``).
They run from a phase's start to the next phase's start, one cycle more than
the start-to-done counts in the clustering and tracker sections.
The clustering and tracker sections give each phase's schedule and its formula.
``GATING_LANES`` is 1, the setting whose first synthesis came nearest the
first estimate of 33,000 cells (69,951 logic cells at one lane, 74,412 at two
and 79,024 at three), so this frame takes 12,187 cycles (insert tail of 6
included).

The requirement is 5,000 + 8,192 / lanes cycles from the last detection to the
trailer, which is 13,192 cycles at one lane and 9,096 at two. The assign phase
starts a rescan only while the frame is below a deadline 489 cycles short of
the requirement (12,703 cycles after the last detection at one lane, 8,607 at
two and 7,241 at three), so every full frame whose phases before the assign
phase end by the deadline meets the requirement however hard its tracks
contend. The label phase has no such bound. Its time grows with the neighbour
entries that query-only and non-core detections read, so frames with many
detections in full bins take longer. In the reference model a full frame with
384 detections in full bins takes 13,184 cycles at one lane (9,090 at two; 7,812
at three, over the requirement), and one whose 128 query-only detections
each list 18 neighbours takes 16,471, over the requirement. So do a frame
whose 384 query-only singles each attach a pair (13,373), one whose border
detections are attached below chains of 47 former roots, which resolve walks
(13,556), and one whose query-only detections read entries that point to
former roots and start a find for each (34,154, run 041). The last two are
checked in the model only. The reference model counts every phase for a given
frame, and the testbench compares each frame of its workload run, which holds
these kinds of full frame, with the model. Ingest of the next frame opens when
the trailer has been taken and the grid is clear, so each frame has its whole
budget from its own last detection.

Clocks and resets
-----------------

``clk`` clocks everything but the register-port front end, which runs on
``reg_clk``. The two are asynchronous. The crossing is a four-phase handshake:
the request is synchronised into ``clk`` by two flip-flops, and the address,
write data and write enable are held in ``reg_clk`` flip-flops while the
request is high, so the ``clk`` side may sample them once the synchronised
request has risen. The acknowledge is synchronised back the same way, and the
read data are held in ``clk`` flip-flops while the acknowledge is high. Each reset
is asserted asynchronously and released through a two-stage synchroniser of its
own domain. In ``test_mode`` a clock mux gives the register-port flip-flops
``clk``, and the synchronised resets are bypassed by ``rst_n``.

Clock gates (``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper) sit on
register banks that load rarely: the grid capture registers, the compare
pipeline, the gating lanes' track registers, the per-track tables and the
register file. Their test enable is ``scan_en``.

Memories
--------

Every SRAM is a single-port IHP macro behind a wrapper that ties its BIST inputs
inactive and ``A_DLY`` to 1. A read issued in cycle *t* (enable and address
at the macro's pins at the end of *t*) gives data in a capture register at the
end of cycle *t* + 1, so the data can be used in cycle *t* + 2. No logic sits
between a macro's output and its capture register.

=========================  ===================================  =====  ==========
Memory                     Macro                                Count  Check
=========================  ===================================  =====  ==========
grid banks 0 to 8          RM_IHPSG13_1P_256x64_c2_bm_bist      9      parity per slot
detection list             RM_IHPSG13_1P_512x64_c2_bm_bist      1      parity
parent table               RM_IHPSG13_1P_512x16_c2_bm_bist      1      parity
accumulator sums           RM_IHPSG13_1P_256x64_c2_bm_bist      1      parity
accumulator extents        RM_IHPSG13_1P_256x64_c2_bm_bist      1      parity
track state                RM_IHPSG13_1P_64x64_c2_bm_bist       1      SEC-DED
track covariance           RM_IHPSG13_1P_64x64_c2_bm_bist       1      SEC-DED
track gate terms           RM_IHPSG13_1P_64x64_c2_bm_bist       1      SEC-DED
=========================  ===================================  =====  ==========

Parity is even: the XOR of all bits of a checked field, parity bit included, is 0.
The per-frame memories give up low-order bits that the design does not need to
carry it. The track memories hold 57 data bits and 7 check bits of an extended
Hamming code. Every memory word is written before it is read: the grid and the
track memories by the initialisation after reset, the others within the frame.

Grid
~~~~

Binning works on fine coordinates. With a shift *s* (7 to 15) the fine range is
``range >> (s - 7)``, the range bin is ``fine >> 7`` and the in-bin offset is
``fine & 127``, so a bin is 2^s range codes wide and the offset has 7 bits. The
azimuth is binned the same way with its own shift. The reduced Doppler is
``doppler[15:9]``, a signed 7-bit value. A detection whose range or azimuth bin
is above 47 is outside the grid.

Bank number is (range bin mod 3) x 3 + (azimuth bin mod 3), and the word address
is (range bin / 3) x 16 + (azimuth bin / 3). A 3 x 3 neighbourhood therefore
touches each bank once. Each 64-bit word holds two 32-bit slots, slot 0 in bits
31:0 and slot 1 in bits 63:32.

=======  ==================================================
Bits     Slot field
=======  ==================================================
31       valid
30:22    detection index
21:15    range offset in the bin
14:8     azimuth offset in the bin
7:1      reduced Doppler
0        parity over bits 31:0
=======  ==================================================

An insert fills slot 0 if it is empty, else slot 1. A detection that finds both
slots full, or that lies outside the grid, is not inserted. It stays in the
detection list as a query only, is flagged in its parent entry and is counted in
``QUERY_ONLY``.

Detection list
~~~~~~~~~~~~~~

Word *i* holds detection *i* of the frame as received, except bits 49:48 (the
two low magnitude bits): bit 49 is set for a detection outside the grid and bit 48
is the parity over the word.

Parent table
~~~~~~~~~~~~

=======  ==================================================
Bits     Entry field
=======  ==================================================
8:0      parent index during label, cluster number once labelled
9        core
10       query only
11       attached (border detection linked to a core neighbour)
12       labelled
14:13    zero
15       parity over bits 15:0
=======  ==================================================

Accumulator and cluster list
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

During resolve the sums memory holds, for each cluster number, the sum of
``range >> 4`` in bits 63:43, the sum of ``azimuth >> 4`` in bits 42:22 and the
signed sum of ``doppler >>> 4`` in bits 21:1, with parity in bit 0. The extents
memory holds the count in bits 63:54, the minimum and maximum of ``range >> 4``
in bits 53:42 and 41:30, the minimum and maximum of ``azimuth >> 4`` in bits
29:18 and 17:6, and parity in bit 0. The 21-bit sums cannot overflow: 512 times
4,095 is below 2^21.

The centroid phase replaces sums word *c* (for *c* below 128) with the cluster
list word, and leaves the extents word as it is, so the tracker reads both.

=======  ==================================================
Bits     Cluster list word
=======  ==================================================
63:48    centroid range, detection range code
47:32    centroid azimuth, detection azimuth code
31:16    centroid Doppler, signed
15:6     count
5:1      zero
0        parity over bits 63:0
=======  ==================================================

With *r* = floor(65,536 / count), each centroid is (sum x *r*) >> 12, an
arithmetic shift for the Doppler, and the range and azimuth saturate at 65,535.

Track memories
~~~~~~~~~~~~~~

Each track has one word in each of the three track memories, at its track
number. A free track is all zeros, which is also a valid code word. The tracker
section gives the layouts of the 57 data bits and the check code.

Clustering
----------

Two detections are neighbours when one is in a slot of the other's 3 x 3
neighbourhood and their fine range, fine azimuth and reduced Doppler differ by
at most the working ``EPSILON`` values. The query is reduced to exactly the
slot's precision before the compare, so the relation is symmetric between
inserted detections. A detection never counts itself, candidate bins outside 0
to 47 are masked, and a slot that fails parity is ignored (and reported). A
detection is core when it has at least ``CORE_MIN`` neighbours among the inserted
detections. Query-only detections are not counted by others, but their own lists
are used both ways.

The clusters are the connected components of core detections, where two core
detections are joined when either is in the other's list. A non-core detection
joins the cluster of the lowest-indexed core detection that is in its list or
has it in its list. Other detections are noise. Clusters are numbered in
increasing order of their lowest detection index, and the first 128 go to the
tracker. The rest are counted in ``CLUSTER_DROP``.

Tracker
-------

Each track has a constant-velocity Kalman filter per axis (range and azimuth)
with its own 2 x 2 covariance. Prediction adds the velocity to the position and
the process noise to the covariance. The gate compares each cluster with each
live track on the normalised innovation, the sum over both axes of the squared
innovation divided by its variance, and a pair is in the gate when this cost is
at most ``GATE``. Assignment is global nearest neighbour: pairs are taken in
increasing order of cost, ties by track and then cluster number, and a pair whose
track or cluster is already taken is skipped. When the tracks contend too hard
for assignment to finish in time, the assign phase takes no new rescan once
the frame reaches its deadline, so the result can then differ from the greedy
one. The tracks whose search was cut off coast for that frame with no miss
counted, and no track is born in it, because the clusters left over may be
theirs. Assigned tracks are
updated with the cluster's centroid, unassigned live tracks coast and are
deleted after ``TRACK_RULES`` misses, and clusters left over start tracks in the
lowest free track numbers.

Errors
------

Parity and uncorrectable errors seen from a frame's first transfer to its
trailer clear the trailer's valid bit and set ``safety_error``. If such an error
has been seen by the time a track would be written in the update phase, every
track coasts for the rest of that frame, with no update, birth or deletion for
a miss, and no miss counted. A track whose words are uncorrectable is deleted
when they are read. The object words and trailer counts of a frame whose valid
bit is clear, apart from the track states, are not specified.

Internal interfaces
-------------------

The frame control starts each phase with a one-cycle pulse and the unit that
ends it returns a one-cycle pulse, never in the cycle of the start.

===============  ======================  ===================  ==================
Phase            Start                   Done                 From
===============  ======================  ===================  ==================
ingest           ``ingest_open``, level  ``ingest_done``      ``u_ingest``
count            ``count_start``         ``count_done``       ``u_neighbor``
label            ``label_start``         ``label_done``       ``u_label``
resolve          ``resolve_start``       ``resolve_done``     ``u_accum``
centroid         ``centroid_start``      ``centroid_done``    ``u_accum``
predict          ``predict_start``       ``predict_done``     ``u_tracker``
gate             ``gate_start``          ``gate_done``        ``u_tracker``
assign           ``assign_start``        ``assign_done``      ``u_tracker``
update           ``update_start``        ``update_done``      ``u_tracker``
trailer          ``trailer_start``       ``trailer_done``     ``u_output``
grid clear       ``clear_start``         ``clear_done``       ``u_neighbor``
track init       ``track_init_start``    ``track_init_done``  ``u_tracker``
===============  ======================  ===================  ==================

``u_ingest`` also gives ``frame_first`` (a pulse in the cycle the first transfer
of a frame is accepted), ``last_accepted`` (a pulse with the last transfer) and
``det_count`` (detections stored). ``ingest_done`` follows once the last insert
has been written. ``u_accum`` gives ``cluster_count`` (clusters found) and
``cluster_list_count`` (at most 128) with ``centroid_done``. The frame control
gives ``grid_to_tracker`` (a level from ``gate_start`` to ``assign_done``),
which hands the nine grid banks to the tracker, ``frame_error`` (a level, any
error seen in the frame so far) and ``frame_cycles`` (the cycles since the
frame's last accepted transfer, 14 bits, saturating), which the tracker
compares with its assign deadline.

The tracker reads the cluster list through ``u_accum``: ``cl_rd_en`` and
``cl_rd_addr`` in cycle *t* give ``cl_rd_sums`` and ``cl_rd_extents`` in cycle
*t* + 2. It drives the grid banks, while it holds them, with ``tg_ce``,
``tg_we``, ``tg_addr`` and ``tg_wdata`` for each bank and reads ``tg_rdata``
with the same timing. It sends object words to ``u_output`` on
``obj_wr_valid``, ``obj_wr_ready`` and ``obj_wr_data``.

Every unit that writes a memory applies the injection: when ``inj_armed`` is
high and ``inj_mem`` names that memory, the next word written is XORed with
``inj_mask``, and the unit pulses ``inj_done``. Units report ``parity_error``,
and the tracker ``ecc_corrected`` and ``ecc_uncorrectable``, as one-cycle pulses.
The working settings (``cfg_*``) come from ``u_regs``, which loads them on
``frame_first``.

RTL freeze and outline
----------------------

The RTL is frozen at the commit "Tracker: assign phase cut at a frame
deadline; cut tracks coast without a miss and no track is born" (3fb3511).
From there on an RTL change needs a reason from a report, a review finding or
a failing test. The freeze
before it, at "Own checks, frame-cycle check and a shorter injection path in
the grid banks" (630f4a7), fixed the outline that 56% utilization at 1.6:1
gives from that commit's synthesized netlist. The outline stays with the
current freeze, whose synthesized netlist fills 0.561 of the core (run 035):

=====================  =======================
Item                   Value
=====================  =======================
die                    2698.08 x 1693.44 um
core                   2682.72 x 1678.32 um
die_area_um2           4,569,037
core origin            (7.68, 7.56) um
utilization            0.559 (630f4a7), 0.561 (3fb3511)
=====================  =======================

Before the freeze a back-to-back pair of 256x64 macros at the 1.8 um gap was
run through the kit's DRC deck (main rule set) and added no violation to
those of one macro alone, and both macro columns were checked against the
core height: the west column needs 1,449.4 um and the east 1,292.4 um of the
1,678.32 um.

Size
----

The first estimate of the block was about 33,000 cells. The first synthesis at
one gating lane gave 69,951 logic cells (run 020), and the flow's synthesis of
the first frozen RTL, with register arrays mapped word by word, gave 75,502
(run 016). Buffers, delay cells and tie cells are not counted. The planned
size is corrected to about 75,500 logic cells, and nothing was cut or added
to reach it. The current freeze synthesizes to 76,112 (run 035): the count
phase lost its detection-list fix, and the assignment gained its wider rescan
and the frame deadline. The size limit in the specification's limits is
unchanged at 1.5 times 66,000, which is 99,000 logic cells, so the frozen RTL
is 22,888 cells below it.

The table splits the logic cells of the first freeze by unit. The flat
netlist has anonymous gate names, so the split comes from a synthesis of the
same RTL with the same scripts that keeps every module (run 022). It has not
been made again for the current freeze. Its units add up to 87,715 rather
than 75,502, because flat synthesis optimises across the units and drives high
fanout with buffers, which are not counted, while the kept modules more often
duplicate or upsize gates, which are. The figures compare the units with their
plans, and they do not add up to the flat count.

======================  ======  ===========  ====================================================
Unit                    Plan    Synthesized  Growth over the plan
======================  ======  ===========  ====================================================
ingest                  2,000   2,339        about as planned (binning, skid buffer, list write)
neighbour search        6,500   26,713       each of the nine grid banks has its own insert engine
                                             with write forwarding, capture registers and three
                                             compare units (about 2,700 cells a bank), so that
                                             one detection's 3 x 3 neighbourhood is searched
                                             every cycle
label                   2,500   9,233        the union-find engine settles three entries a cycle
                                             (5,103), and the queue of search results keeps the
                                             entry reads each one needs (2,698)
accumulator             4,500   8,133        pipelined reciprocal (1,564) and centroid multiplier
                                             (2,777), and the read-modify-write of resolve with
                                             forwarding between updates of one cluster
tracker                 13,000  38,406       filter engine with two gain dividers and two
                                             multipliers (18,797), assignment by deferred
                                             acceptance with rescans (8,753), gating (6,376, of
                                             which the one lane is 4,025), SEC-DED coding of the
                                             three track memories (2,661)
output                  800     682          under the plan
registers and crossing  2,500   2,003        under the plan (register file, crossing, reset
                                             synchronisers, top-level gates)
frame control           1,200   206          under the plan
total                   33,000  87,715
======================  ======  ===========  ====================================================

The tracker and the neighbour search hold about three quarters of the logic.
Each further gating lane would add about 4,000 to 4,600 cells (run 020).
