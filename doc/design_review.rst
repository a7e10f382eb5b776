Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. A second set of cases came from a later reading of
the plan. Each entry below is a failing case that held for the plan, its
severity, what was changed, and the test or run that covers it. The last column
says where the cover stands on the current RTL.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 26 18 15

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - A detection that lands in a full bin is in no slot, and slots kept fewer
       Doppler bits than the query was compared with, so one car split into two
       clusters.
     - serious
     - Query reduced to the slot's precision before the compare. Query-only
       detections are flagged in the parent entry and use their own list both
       ways, others do not count them.
     - bench run ``grid`` (full bin with a query-only core detection)
     - closed: the run passes
   * - 2
     - Back-to-back full frames missed the budget because the next frame's
       ingest opened at the end of resolve and then waited for the tracker.
     - serious
     - Ingest of the next frame opens once the previous trailer has been taken
       and the grid is clear. The interface states the minimum frame interval.
     - bench run ``workload`` (``FIGURE frame_cycles``)
     - closed for back-to-back frames: the movers' frames take 12,187 of
       13,192 cycles; other full frames are entries 20 to 25
   * - 3
     - Two inserts into one grid word both saw it empty, and the second
       overwrote the first.
     - serious
     - In-flight inserts to the same word are merged, each bank has an insert
       queue, and ``det_ready`` falls only when a queue is full.
     - bench run ``grid`` (bursts into one bin and into one bank)
     - closed: the run passes
   * - 4
     - The grid was cleared only after reset, so bins filled in one frame looked
       full in the next.
     - minor
     - The grid is cleared in every frame, beside the update phase.
     - bench run ``grid`` (same bins in consecutive frames)
     - closed: the run passes
   * - 5
     - Resolve needed two parent-table accesses per detection with trees of
       depth three.
     - minor
     - A completed find writes the root back into every entry it passed, in
       the label phase and in resolve, so no chain is walked twice. Resolve
       is bounded by 2 *N* + 7 + 2 *C* + 5 *W* cycles (clustering section).
     - model budget report, bench run ``workload`` (typical and chain frames)
     - closed: resolve takes 1,032 cycles in the typical frame and 1,150 in
       the chain frame (run 039)
   * - 6
     - An empty frame could not be sent, and a 513th detection wrapped the
       index and overwrote detection 0.
     - serious
     - ``det_null`` marks a transfer without a detection, legal only with
       ``det_last``. Detections after the 512th are dropped and counted.
     - bench run ``grid`` (empty frame, more than 512 detections)
     - closed: the run passes
   * - 7
     - An uncorrectable track error was written back with fresh check bits by
       the prediction and reached later valid frames.
     - serious
     - The track is deleted and its words are rewritten as a free track.
     - bench run ``ecc`` (double-bit injection, next frame valid without the track)
     - closed: the run passes
   * - 8
     - Grid edges aliased: azimuth bin 47 + 1 addressed a bin on the far edge,
       and detections outside the window took slots.
     - serious
     - Candidate bins outside 0 to 47 are masked at the compare. A detection
       outside the window is query only and counted.
     - bench run ``grid`` (edge bins, detections outside the grid)
     - closed: the run passes
   * - 9
     - The locked cell figure of 66,000 lets synthesis hold 99,000 cells.
     - minor
     - None. The locked figure is a ceiling against runaway synthesis. The
       planned size was corrected from 33,000 to about 75,500 logic cells after
       trial synthesis, with ``GATING_LANES`` at 1, the setting nearest the
       first estimate.
     - cell count at first synthesis, recorded in runs/
     - recorded: 69,951 logic cells at one lane (run 020), 75,502 on the frozen
       RTL (run 016), split by unit in run 022
   * - 10
     - Nothing held the 120 MHz revision to 8.333 ns or to the 5% instance
       limit.
     - serious
     - The ECO sign-off configuration has its own goals, a ``[frozen]`` table and
       a design description at 8.333 ns.
     - ECO sign-off run
     - open, the ECO has not been run
   * - 11
     - Abutted back-to-back SRAMs break Metal2 spacing (line ends 0.025 um from
       the far edge) and NWell spacing below 0.62 um.
     - serious
     - At least 1.8 um between back-to-back macros. One placed pair goes through
       the DRC deck before the outline is frozen.
     - floorplan check in CI, DRC of a placed pair, DRC of the full GDS
     - closed: the floorplan check passes (gaps of 1.8 um in run 013, 2.1
       um once macros sit on the track grid) and a pair of 256x64 macros 1.8
       um apart adds no violation under the main table of the kit's deck,
       well rules included (scripts/sram_pair_drc.py). The completed sign-off
       run of run 013 finds no marker in or at the gaps: the NW.b1 markers
       first read from its well rules lie inside the paired macros, which
       signoff does not check inside, and the one NW.b1 it counts is a tie
       cell under a macro's pin edge (rows are now cut 2.5 um from macros).
   * - 12
     - The west column had no height margin, and a cell area under 0.545 mm2
       made the outline too short for it.
     - serious
     - Bank 6 moved to the east column. Channels are sized from their nets, and
       the minimum core height is checked against the outline.
     - floorplan check in CI
     - closed: the columns need 1,449.4 and 1,292.4 um of a 1,678.32 um core
       (run 011)
   * - 13
     - The grid is frozen with the base but judged again at 120 MHz, where a
       2.9% drop becomes about 3.02%.
     - serious
     - The grid is sized for at most 2.8% at 115.2 MHz.
     - IR drop in the base and ECO sign-off runs
     - open, no routed run yet
   * - 14
     - The locked register-port entry also matched ``reg_clk`` and
       ``reg_rst_n``.
     - minor
     - The entry names its ports one by one.
     - early sign-off run in CI
     - closed: the early run passes in CI

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 26 18 15

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 15
     - A parity error in a detection-list word marked the frame invalid, but the
       wrong centroid was still used in the Kalman update and written to track
       memory with good check bits, so a later valid frame reported it.
     - serious
     - After a parity or uncorrectable error every track coasts for the rest of
       the frame: no update, birth or deletion for a miss. The tracker checks
       each cluster word's parity before the track write that uses it.
     - bench run ``parity`` (each per-frame memory, next frame compared)
     - closed: the run passes
   * - 16
     - Running minima keep only each track's best cluster, so with costs T1-C1 1,
       T1-C2 2.5, T2-C1 2 and T2-C2 3 the pair T2-C2 was lost, and gating a
       losing track again cost 64 cycles.
     - serious
     - All pair costs are kept in the grid banks, which are idle during gating,
       and assignment works from them. Its result equals the greedy order of
       cost unless the frame deadline cuts it (entry 20).
     - bench run ``review`` (assignment contention)
     - closed: the run passes
   * - 17
     - A flipped parent pointer formed a loop (9 to 5 to 9), so a find never
       ended and the block hung until reset.
     - serious
     - A find ends at an entry that fails parity and treats it as a root, and
       every find is bounded. ``INJECT_WHERE`` lets a test reach one chosen
       write of one chosen entry.
     - bench run ``review`` (loop injected into parent entry 5)
     - closed for a single flip, which parity catches; a double flip that keeps parity is caught by the rule that a parent is below its own index, which no test drives yet
   * - 18
     - A dense cluster of 384 detections with a core minimum of 1 needs 2,936
       earlier-neighbour reads, beyond the label phase's budget on one
       single-port parent table.
     - serious
     - See the clustering section of the specification for the label scheme
       and its measured cycles.
     - model budget report, bench run ``review`` (dense frame)
     - closed for this frame: label 2,175 cycles, the run passes; the label
       phase has no bound in general (entry 25)
   * - 19
     - A bin width or epsilon written during a frame split clusters in a frame
       still marked valid.
     - serious
     - Settings are copied to working registers when a frame's first transfer
       is accepted and used until the frame ends.
     - bench run ``review`` (settings written mid-frame)
     - closed: the run passes

Third reading
-------------

These cases came from reading the plan against every kind of full frame, and
from working the changed assign phase through contention, misses and births.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 26 18 15

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 20
     - 64 tracks that rank 128 clusters alike, every pair in the gate, need
       about 2,000 proposals, each with a rescan of 24 to 29 cycles: the full
       frame took 70,001 cycles at one lane. The typical frame moved by 512
       azimuth codes (40 rescans) took 13,275.
     - serious
     - Rescans read sixteen costs a cycle and overlap the previous proposal.
       A rescan starts only while the frame is below a deadline 489 cycles
       short of the frame time, so the assign phase can never make a frame
       late.
     - bench run ``workload`` (contention frame and moved typical frame)
     - closed: 13,190 and 12,828 cycles
   * - 21
     - In the count phase each detection that met a full bin had its
       detection-list word read and written back, holding the search two
       cycles: a full frame with 384 such detections took 14,119 cycles.
     - serious
     - The rewrite is gone, since no unit reads the flag it set. A core
       query-only detection reads both slots of a neighbour pair at once.
     - bench run ``workload`` (full-bin frame)
     - closed at one and two lanes: 13,184 cycles; at three lanes the model
       gives 7,812 of 7,730 (not built)
   * - 22
     - An ``INJECT_WHERE`` word address beyond a memory (word 180 of the
       64-word track state) flipped word 180 mod 64, since each unit compared
       only its own address bits.
     - serious
     - Every unit compares all ten address bits.
     - bench run ``parity`` (four injections beyond their memories)
     - closed: the run passes
   * - 23
     - With the assign phase bounded on its own (860 cycles), a full frame at
       reset settings whose clusters have border points, moved by 512 azimuth
       codes, took 13,725 cycles at one lane: its label and resolve phases
       left too little for 644 cycles of assignment.
     - serious
     - The bound is the frame deadline of entry 20, not a phase length.
     - bench run ``workload`` (border-point frame, moved)
     - closed: 13,184 cycles
   * - 24
     - A track cut off by the bound coasted with a miss: at a miss limit of 1
       the contention frame deleted 54 confirmed tracks and started them
       again, and clusters that cut tracks would have taken started duplicate
       tracks.
     - serious
     - A cut track is written back as in hold, with no update, miss or
       deletion, and no track is born in a cut frame.
     - bench run ``review`` (cut frame at miss limit 1, then the next frame)
     - closed: the run passes
   * - 25
     - The label phase has no bound: a full frame whose 128 query-only
       detections each list 18 neighbours spends 5,690 cycles in label and
       takes 16,471 at one lane. The full-bin frame over contending tracks
       takes 9,098 at two lanes.
     - serious
     - None yet. Bounding it needs a change of how the label phase reads
       neighbour entries, for example core flags known without reading them.
     - bench run ``workload`` (dense query-only frame)
     - open: listed in the pending file
   * - 26
     - Documents: an injection into a grid bank after centroid was said to
       land in the grid clear (it lands on the tracker's next matching cost
       or table write); injections that can never match, and a register
       write that meets a landing, were not described.
     - minor
     - The clustering section and the interface say what happens.
     - reading of the documents
     - closed
