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
     - closed: worst frame 12,187 of 13,192 cycles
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
     - A completed find writes the root back. Resolve cycles are taken from the
       model's worst depth.
     - model budget report, bench run ``workload``
     - closed: resolve takes 1,032 cycles, worst depth 1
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
       cost.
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
     - closed: label 2,175 cycles in the dense frame, the run passes
   * - 19
     - A bin width or epsilon written during a frame split clusters in a frame
       still marked valid.
     - serious
     - Settings are copied to working registers when a frame's first transfer
       is accepted and used until the frame ends.
     - bench run ``review`` (settings written mid-frame)
     - closed: the run passes
