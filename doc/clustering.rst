Clustering
==========

The clustering units turn the detections of one frame into at most 128 cluster
list words for the tracker. ``u_ingest`` takes the stream in, writes the
detection list and hands each detection to a grid insert engine in
``u_neighbor``. After the last transfer ``u_neighbor`` runs the count phase,
``u_label`` joins core detections with a union-find over the parent table and
numbers the clusters, and ``u_accum`` sums the clusters and writes the cluster
list. The word layouts and the clustering rule are given in the specification.
This section describes how the units carry them out and how long each phase
takes.

Ingest
------

A transfer is accepted into a two-entry skid buffer, so ``det_ready`` depends
only on flip-flops and ``ingest_open``. It is high while ``ingest_open`` is
high, the frame's last transfer has not been taken and the skid buffer has a
free entry. After the last transfer ingest stays closed until ``ingest_open``
has been low for at least one cycle, so the frame control must lower
``ingest_open`` between frames.

From the skid buffer a detection goes through two registered stages:

1. Binning. The shifts are clamped to 7, the fine range and azimuth are formed
   with a barrel shifter, and the bin residues, word address, offsets and
   reduced Doppler are registered. The working shifts are first used one cycle
   after ``frame_first``, as the register block requires.
2. Commit. The detection takes the next index, its detection-list word is
   written, and a detection inside the grid is passed to its bank's insert
   queue. The commit waits while that queue is full. The skid buffer then fills
   and ``det_ready`` falls.

At commit, bit 49 of the detection-list word is set for a detection outside the
grid. A detection that finds its bin full keeps bit 49 clear. No unit reads the
flag back, because the count and label phases take the query-only status from
the neighbour search. Detections with index 512 and up, and null transfers
without ``det_last``, are accepted and dropped with a ``cnt_dropped`` pulse. A
null transfer with ``det_last`` ends the frame without a detection, so an empty
frame is one null transfer. An outside detection and full bins in several banks
can be found in the same cycle, so ``cnt_query_only`` pulses are counted up and
sent one a cycle.

``ingest_done`` is pulsed once the last transfer has been committed and every
insert queue and engine is idle, which is after the last grid write.
``det_count`` then holds the number of stored detections.

Grid inserts
~~~~~~~~~~~~

Each bank has an insert engine with a two-entry queue. The engine reads the
word in cycle *t*, sees it in its capture register in *t* + 2, fills slot 0 if
it is empty and slot 1 otherwise, and writes the word back in that cycle. A
second insert may read in *t* + 1, so the port pattern is read, read, write,
write and a bank takes one insert every two cycles. The second insert read the
word before the first one wrote it. When the two addresses are equal, the
engine takes the word it has just written instead of the captured one, so a
burst into one bin fills slot 0 and then slot 1. A third detection finds both
slots valid. No write is made, the detection stays query-only and
``cnt_query_only`` pulses.

With detections spread over the banks, ingest takes one detection a cycle. A
burst into one bank runs at one detection every two cycles once the queue and
the skid buffer are full.

Neighbour search
----------------

The search takes one detection a cycle and serves both the count and the label
phase.

=====  ========================================================================
Cycle  Work
=====  ========================================================================
0      detection-list read of detection *i*
1      word captured in ``u_ingest``
2      parity check, binning of the query
3      nine grid reads, one per bank, bins outside 0 to 47 not read, and the
       offset and Doppler windows of the query formed
4      words captured beside the banks
5      18 compare units and 9 pair units, results registered
6      neighbour count and core flag, result handed to ``u_label``
7      parent-table write (count phase only)
=====  ========================================================================

Each compare unit sits beside its bank, so only the query goes out and a match
bit and an index come back from each slot. The query is sent as windows rather
than as coordinates. For a bin step *s* of -1, 0 or +1 the accepted in-bin
offsets are those from (query offset - epsilon - 128 *s*) to (query offset +
epsilon - 128 *s*), clamped to 0 to 127, and the same is done for azimuth and
for the reduced Doppler. Three range windows, three azimuth windows and one
Doppler window are formed once per query, and each compare unit only checks
that its slot lies inside the windows of its bank. This is exactly the
difference test of the clustering rule, at the slot's precision.

A slot matches when it is valid, passes parity, holds another index and lies
inside the windows. Every slot of a word that is read, empty or not, is parity
checked. A failing slot is ignored and ``parity_error`` pulses. A pair unit per
bank tells whether the two slots of the word are neighbours of each other. The
label phase uses it to save a read.

Count phase
~~~~~~~~~~~

``count_start`` starts the search over detections 0 to *N* - 1, one a cycle. A
detection is core when its match count is at least ``CORE_MIN`` (0 acts as 1).
The parent entry {parent = *i*, core, query-only} with its parity is written
seven cycles after the detection-list read, into the parent table and into one
of the two copies described under Label.

A detection is query-only when it is outside the grid or its own index is not
found in a slot of its own bin. The detection list is only read in this phase,
so nothing holds the search back.

The count phase takes *N* + 8 cycles from ``count_start`` to ``count_done``
(2 for an empty frame), whatever the frame holds.

Label
-----

Parent-table copies
~~~~~~~~~~~~~~~~~~~

The label phase is limited by reads of neighbour entries. During count and
label every parent entry is therefore also kept in the two accumulator
memories, which are idle then. Entry *x* is written to sums word *x* / 2 when
*x* is even and to extents word *x* / 2 when *x* is odd, in bits 15:0 with bits
63:16 zero. Each write goes to the parent table and to the copy that holds the
entry, so three entries can be read in one cycle: one even entry, one odd entry
and one more from the parent table. A copy word whose bits 63:16 are not zero
counts as a parity failure.

Injection into memory 10 is applied before the entry is copied, so the copy
carries the same flipped bits. Writes to the copies are not counted for
memories 11 and 12. Those count only accumulator and cluster-list writes.

Search results
~~~~~~~~~~~~~~

``u_label`` requests searches in index order and keeps up to four results,
counting those still in the search pipeline. A result can be used seven cycles
after its request. When a result is queued, the entries it needs are worked
out and stored with it:

* a core detection that is not query-only reads its earlier neighbours,
* a core query-only detection reads all its neighbours,
* a non-core detection reads all its neighbours.

When both slots of a word are earlier neighbours of a core detection that is
not query-only, and the pair unit says they are neighbours of each other, only
one of them is read (slot 0 in an even bank, slot 1 in an odd bank). If both
are core they were joined when the later one was labelled, so the second read
adds nothing. When the entry read turns out not to be core, the other slot is
read after all. A core query-only detection reads both at once. Its
neighbours are often not core, and the deferred read would then cost it
another batch.

The detection's own entry is read only when a query-only detection may have
written it. The label unit keeps the highest entry index written above the
detection being labelled, and a detection above that index still holds its
entry from the count phase.

Union-find
~~~~~~~~~~

A union always links the larger root below the smaller one, and a completed
find writes the root it found into its start entry. A root is therefore the
lowest index of its tree, and the parent of a core entry is never above the
entry. A core detection starts with its own index as running root *X*, and
each returned neighbour entry is settled in the cycle it arrives:

* a core entry that is its own parent gives itself as root,
* a core entry whose parent is *X*, or *K*, the final root of the previous core
  detection, gives that root, because both are known to be roots,
* any other core entry starts a find, which follows the pointers in the parent
  table at two cycles a step and then writes the root into the start entry,
* a non-core entry is skipped, unless the detection is query-only. It then
  attaches the entry (attached, parent = own index) when the entry is not
  attached to a lower index already.

A find of more than one step leaves the entries it passed pointing at old
roots. After writing the root into its start entry, the engine therefore
reads the path again from the start entry's parent and writes the root into
each entry up to the one where the find ended, at two cycles an entry (the
read of the next entry goes out in the cycle the write is decided). Without
this, a row whose unions had relinked its roots into a chain was followed
again, step by step, by every later find that entered it.

A root equal to *X* is already joined, and *K* is joined once at the end. Any
other root, find or attach is queued, and the queue is worked off one item a
cycle when no reads are in flight. A root above *X* is written below *X*, and a
root below *X* takes *X* below itself and becomes *X*. In the last cycle of the
detection *K* is joined the same way, and *K* is then set to *X*. In the usual
case every neighbour entry points to *K*, nothing is queued, and the only write
is the detection's own entry, decided in the cycle its last read returns.

Every write of the engine is registered and reaches the parent table and its
copy one cycle after it is decided, because the decision depends on the entries
just returned and is too deep to drive the memories directly. The write holds
the table port and a copy port in that cycle, so a batch of reads or the first
read of a find waits for one cycle after a write. A read that starts later sees
the written entry.

A non-core detection takes the lowest core index among its neighbours, compares
it with any attachment a query-only detection has written, and writes its
entry (attached, parent = the lower one) one cycle after its last read returns.

Reads go out three a cycle, and a batch is held back while the batches in
flight hold more than three reads or the item queue is not empty. Batches
therefore go out in pairs, one pair every three cycles. A detection with
nothing to read takes one cycle. One with *b* batches and no queued items takes
3 floor((*b* - 1) / 2) + ((*b* - 1) mod 2) + 3 cycles, so one batch takes three
cycles and two batches take four. A non-core detection takes one cycle more,
and any detection one more when the detection before it ended with a write.
Each queued item adds at least one cycle, a find two cycles a step, and the
walk after a find of *s* steps 2 (*s* - 1) cycles.

A detection reads at most 19 entries, its 18 neighbour slots and its own entry.
When they all have the same parity a batch holds only two of them, so the
detection needs ten batches and 16 cycles, or 18 when it is non-core and
follows a write. A core query-only detection can add an attach for each of its
18 neighbours. Every non-core entry in the grid is attached at most once in a
frame, because later detections have higher indices.

Long label phases
~~~~~~~~~~~~~~~~~

The label phase has no bound that keeps every full frame within the frame
time. Two kinds of frame make it long. In the first, non-core and query-only
detections read all their neighbour entries: the workload's dense frame
(query-only copies that each list 18 non-core neighbours) takes 5,690 cycles,
and its query-core frame (384 query-only singles beside non-core pairs) 2,670.
In the second, stale entries force finds. Each time a detection joins a lower
root to a large cluster, the cluster's root is written below it, and every
entry of the cluster that was compressed before now points to a former root.
A query-only detection that then lists 18 such entries starts a find for each,
about five cycles an entry. The stale-reader frame of the case generator's model
check, found by a search over such orders (run 041), takes 23,149 cycles. A schedule with flag
maps of the core and attached detections removes the first kind (run 041), but
it needs about 26,000 more logic cells, and neither schedule bounds the
second.

Loop protection
~~~~~~~~~~~~~~~

Every step of a find must go to a lower index. An entry whose parent is above
its own index can only come from a corrupted word, so the find takes that entry
as the root, ``parity_error`` pulses and the frame is reported invalid. An
entry that fails parity is also taken as a root, with the same pulse. A find
therefore ends after at most 511 steps whatever the table holds. For example, a
double flip that turns parent[5] = 1 into 9 and keeps its parity good is caught
as soon as entry 5 is read, because 9 is above 5.

Resolve
~~~~~~~

Resolve walks the detections in index order through the parent table alone,
since the accumulator memories now hold sums. Own entries are read ahead into a
two-entry queue, and the entry at its head is decided in one cycle:

* noise (neither core nor attached) gives no update,
* a labelled entry, or one whose index or parent is one of the last two roots
  numbered, gives its cluster number at once,
* a core entry that is its own parent is a new cluster. It takes the next
  number, and the entry is written back labelled with the number in bits 8:0,
* any other entry is followed to its root with reads of two cycles each, and
  the root is numbered if it has none yet.

Clusters are therefore numbered in increasing order of their lowest detection
index. The two-root cache covers a read that was issued before the root was
written back. The loop protection of the label phase applies, except that the
first step from an attached entry may go up.

A find writes back what it has learnt before the next detection is decided.
When the detection is core, its own entry is written labelled with the
cluster number, in the cycle the find ends, or in the next cycle when that one
numbers a root. When the find took more than one step, or ended at an entry
whose parent is a cached root, each unlabelled entry on its path is written
labelled. The find keeps the first 16 entries it passes (index and flags), and
these are written one a cycle. A longer path is then read again from its 17th
entry, at three cycles an entry. The walk stops at the entry where the find
ended, and writes that one too only in the cached-root case. An entry that has been written labelled ends
every later find that reaches it, so no entry is passed twice. The parent of a
core entry is never above it, so when its own turn comes its parent already
holds a number and the find takes one step. Without the write-back, a chain of
old roots left by the label phase was followed again from each of its entries.

An entry read ahead before a walk labelled it keeps its old parent in the
queue. Its find then takes one step to a labelled entry and gives the same
number.

Without finds, resolve takes one detection a cycle and sends an update at most
every other cycle, which gives 2 *N* + 7 cycles. A find of *S* reads delays the
next update by at most 2 *S* cycles, a late start write by one more, each
entry the walk writes from the kept path by one, and each entry it reads again
by three. The walk writes every entry the find passed except a stop that was
already labelled, so *S* is at most *W* + 1 for a find that walks *W* entries,
and 1 for one that walks none. Resolve therefore takes at most
2 *N* + 7 + 2 *C* + 3 *W* + 2 *R* cycles for *C* finds, *W* walked entries and
*R* of them read again. In a table that no error has touched, the entries a
find starts from and the entries a walk writes are different detections, so
*C* + *W* is at most *N* and resolve at most 7 *N* + 7, 3,591 cycles for 512
detections, which only walks of more than 16 entries approach. The end-chain
frame of the case generator's model check, four rows of 96 whose border ends are attached below chains of
47 former roots, takes 2,024 cycles (model, run 041).

Each numbered detection sends one update to ``u_accum``, at most one every
other cycle. Clusters 128 and up are counted (``cnt_cluster_drop`` pulses once
for each) and are not accumulated.

Accumulator
-----------

An update for cluster *c* reads sums word *c*, extents word *c* and the
detection-list word of the detection in the cycle after it is sent, combines
them two cycles later and writes both words back in the next cycle, or one
cycle later when the next update is reading then. The first update of a
cluster ignores the memory and starts from the detection alone. The next update
may read before the previous one has written. When its cluster is the same, the
previous result is taken from its register instead. The forward multiplexer,
the 21-bit adders and the min/max select form the only one-cycle loop of the
unit. The parity bit of each result word is formed on its way to the memory,
outside that loop. Words read from memory are parity checked, forwarded ones
need not be.

``resolve_done`` pulses after the last update has been written.

Centroid
~~~~~~~~

The centroid phase runs over clusters 0 to *L* - 1, where *L* is the number of
clusters but at most 128, at one cluster every three cycles. The extents word
is read first and its count goes into a nine-stage pipelined divider that forms
floor(65,536 / count), one quotient bit in the first stage and two in each
stage after it. When the reciprocal comes out the sums word is read, and one
22 x 18 multiplier in three stages takes the range, azimuth and Doppler sums in
turn. The cluster list word is then written over sums word *c*. Extents reads,
sums reads and list writes fall in different cycles of the three-cycle slot, so
the single ports never clash. A count of zero, which only a corrupted word can
hold, gives a reciprocal of 131,071. The Doppler centroid keeps the low 16 bits
of the shifted product.

``cluster_count`` and ``cluster_list_count`` are valid from ``centroid_done``.
The tracker reads both words of cluster *c* through ``cl_rd_en`` and
``cl_rd_addr``.

Phase cycles
------------

The model counts every phase as the units schedule it. Cycles run from the
start pulse to the done pulse.

========  ==================================  =========  =======
Phase     Rule                                Typical    Dense
========  ==================================  =========  =======
count     *N* + 8                             520        520
label     sum of the times under Label        1,544      2,175
resolve   see Resolve                         1,031      1,031
centroid  3 *L* + 18 (2 when *L* = 0)         402        213
total                                         3,497      3,939
========  ==================================  =========  =======

The typical frame holds 512 detections in 128 clusters of four detections that
are neighbours of each other and have consecutive indices, with the reset
settings. The dense frame has ``CORE_MIN`` of 1 and range and azimuth epsilons
of 127. A block of 16 x 12 bins holds two detections in each bin, and the
in-bin offset steps down by one from bin to bin, so neighbouring bins are
exactly 127 fine units apart. The block is one cluster of 384 detections with
2,936 neighbour pairs. The other 128 detections form 64 separate pairs. At one
parent-table read a cycle, the 2,936 neighbour reads alone would take 2,936
cycles. The copies and the pair units bring the whole label phase to 2,175
cycles, and the worst tree depth after label is 1 in both frames.

Parity errors
-------------

====================  ================================  ======================
Memory                Checked on                        Handling
====================  ================================  ======================
grid bank             every slot of a search read       slot ignored
detection list        search and accumulator reads      word used as read
parent table, copies  label and resolve reads           entry taken as a root
accumulator sums      update and centroid reads         word used as read
accumulator extents   update and centroid reads         word used as read
====================  ================================  ======================

Each failure pulses ``parity_error`` of the unit that reads the word. The
results of the frame are then not specified, but every phase still ends, after
the number of cycles the model gives.

The clustering model covers the writes from ingest to centroid. An injection
into a grid bank that has not landed by then lands on the tracker's next
matching write through the grid port (pair costs, or the cluster table in
bank 8), which the tracker model makes in the same order, and failing that in
the grid clear, on the first matching word, where the flipped word is read by
the next frame. The model's grid clear helper gives that word for the next
frame.

Interfaces between the units
----------------------------

=======================  =====  ==========  ==========  =======================================
Signal                   Width  From        To          Function
=======================  =====  ==========  ==========  =======================================
``ins_valid``            1      u_ingest    u_neighbor  insert request
``ins_bank``             4      u_ingest    u_neighbor  bank 0 to 8
``ins_addr``             8      u_ingest    u_neighbor  grid word address
``ins_slot``             32     u_ingest    u_neighbor  slot word, valid and parity set
``ins_full``             9      u_neighbor  u_ingest    bank queue full
``ins_idle``             1      u_neighbor  u_ingest    all queues and engines empty
``ins_query_only``       9      u_neighbor  u_ingest    pulse per bank, bin found full
``dl_ce``                1      u_neighbor  u_ingest    detection-list read in count and label
``dl_addr``              9      u_neighbor  u_ingest
``dl_acc_ce``            1      u_accum     u_ingest    detection-list read in resolve
``dl_acc_addr``          9      u_accum     u_ingest
``dl_rdata``             64     u_ingest    both        captured read data
``det_count``            10     u_ingest    all three   detections of the frame
``search_valid``         1      u_label     u_neighbor  search request, label phase
``search_index``         9      u_label     u_neighbor
``result_valid``         1      u_neighbor  u_label     search result
``result_index``         9      u_neighbor  u_label
``result_core``          1      u_neighbor  u_label
``result_query_only``    1      u_neighbor  u_label
``result_match``         18     u_neighbor  u_label     slot 2b + s of bank b
``result_neighbor``      162    u_neighbor  u_label     nine bits a slot
``result_pair``          9      u_neighbor  u_label     the two slots are neighbours
``count_we``             1      u_neighbor  u_label     parent entry from the count phase
``count_addr``           9      u_neighbor  u_label
``count_entry``          16     u_neighbor  u_label
``copy_we``              1      u_label     u_accum     write of a parent-table copy
``copy_addr``            9      u_label     u_accum
``copy_entry``           16     u_label     u_accum
``copy_even_ce``         1      u_label     u_accum     read of an even entry
``copy_even_addr``       8      u_label     u_accum
``copy_odd_ce``          1      u_label     u_accum     read of an odd entry
``copy_odd_addr``        8      u_label     u_accum
``copy_even_entry``      16     u_accum     u_label     captured entries
``copy_odd_entry``       16     u_accum     u_label
``copy_bad``             2      u_accum     u_label     bits 63:16 not zero (odd, even)
``update_valid``         1      u_label     u_accum     accumulator update
``update_index``         9      u_label     u_accum     detection
``update_cluster``       9      u_label     u_accum     cluster number
``update_first``         1      u_label     u_accum     first update of the cluster
``resolve_end``          1      u_label     u_accum     last update sent
``label_cluster_count``  9      u_label     u_accum     clusters found
=======================  =====  ==========  ==========  =======================================

All four units also take ``inj_armed``, ``inj_counting``, ``inj_mem``,
``inj_addr``, ``inj_addr_en`` and ``inj_mask``. ``inj_done`` and ``inj_skipped``
are pulsed in the cycle of the matching write, so ``inj_armed`` must be low
from the next cycle on.
