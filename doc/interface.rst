Pianette-DCT interface
======================

Pianette-DCT takes the detections of one radar frame on a valid/ready stream,
clusters them, updates its 64 tracks and sends the object list on a second
valid/ready stream. Software sets it up and reads its status through a
request/acknowledge register port on its own clock. This page gives everything
that can be seen at the pins and in the registers.

Ports
-----

Every input is sampled and every output is driven on the rising edge of the
clock in the table. Resets are active low.

====================  ====  =====  =========  ============================================================
Port                  Dir   Width  Clock      Function
====================  ====  =====  =========  ============================================================
``clk``               in    1                 main clock, 115.2 MHz (120 MHz revision)
``rst_n``             in    1                 asynchronous reset of the ``clk`` domain
``reg_clk``           in    1                 register-port clock, 50 MHz
``reg_rst_n``         in    1                 asynchronous reset of the ``reg_clk`` domain
``det_valid``         in    1      clk        detection transfer offered
``det_ready``         out   1      clk        detection transfer accepted when high with ``det_valid``
``det_data``          in    64     clk        detection record
``det_last``          in    1      clk        last transfer of a frame
``det_null``          in    1      clk        transfer carries no detection (only with ``det_last``)
``obj_valid``         out   1      clk        object word offered
``obj_ready``         in    1      clk        object word taken
``obj_data``          out   64     clk        object word or trailer
``obj_last``          out   1      clk        marks the trailer
``safety_error``      out   1      clk        uncorrectable or parity error seen, sticky
``safety_corrected``  out   1      clk        one-cycle pulse for each corrected track-memory error
``reg_req``           in    1      reg_clk    register request
``reg_ack``           out   1      reg_clk    register acknowledge
``reg_we``            in    1      reg_clk    write when high, read when low
``reg_addr``          in    12     reg_clk    byte address, bits 1:0 ignored
``reg_wdata``         in    32     reg_clk    write data
``reg_rdata``         out   32     reg_clk    read data, valid while ``reg_ack`` is high
``scan_en``           in    1      clk        scan shift enable
``test_mode``         in    1                 test mode, low in functional use
``scan_in``           in    6      clk        scan chain inputs
``scan_out``          out   6      clk        scan chain outputs
====================  ====  =====  =========  ============================================================

``test_mode`` and ``scan_en`` must be low in functional use. The scan chains
are stitched by the implementation flow, so in the RTL ``scan_out`` is tied low.

Detection stream
----------------

A transfer takes place in each cycle in which ``det_valid`` and ``det_ready``
are both high. ``det_data``, ``det_last`` and ``det_null`` must be stable while
``det_valid`` is high and ``det_ready`` is low, and ``det_valid`` may not fall
before the transfer. The record holds four 16-bit fields.

======  ============  ========  ==============================================
Bits    Field         Type      Meaning
======  ============  ========  ==============================================
15:0    range         unsigned  range code
31:16   Doppler       signed    radial velocity code, two's complement
47:32   azimuth       unsigned  azimuth code, offset binary
63:48   magnitude     unsigned  detection magnitude
======  ============  ========  ==============================================

A frame is the sequence of transfers up to and including the one with
``det_last`` high. A transfer with ``det_null`` high carries no detection and is
legal only together with ``det_last``, so an empty frame is a single null
transfer. ``det_null`` without ``det_last`` is ignored as a detection and counted
in ``DROPPED``. The first 512 detections of a frame are processed. Later ones
are accepted, dropped and counted in ``DROPPED``.

``det_ready`` is low:

* while ``rst_n`` is asserted and until the memory initialisation after it has
  ended (261 ``clk`` cycles after ``rst_n`` rises),
* from the cycle after a frame's last transfer until that frame's trailer has
  been accepted on the object stream and the grid has been cleared, and
* while an insert queue of the grid is full (a burst into one bank).

The shortest interval between the last transfers of two full frames is
therefore the frame time given in the specification (section Frame processing)
plus the length of the next frame.

Object stream
-------------

A transfer takes place in each cycle in which ``obj_valid`` and ``obj_ready``
are both high. ``obj_data`` and ``obj_last`` are stable while ``obj_valid`` is
high and ``obj_ready`` low. ``obj_ready`` may stay low for any time, and the
block then waits without losing a word. Each frame gives one object word for
each live track, in increasing track number, then one trailer with
``obj_last`` high.

Object word:

======  ===============  ===============================================
Bits    Field            Meaning
======  ===============  ===============================================
63:58   track            track number 0 to 63
57:56   status           1 tentative, 2 confirmed, 3 coasting (not updated this frame)
55:40   range            range position, detection range code
39:24   azimuth          azimuth position, detection azimuth code
23:12   range rate       range velocity, signed, range codes per frame
11:0    azimuth rate     azimuth velocity, signed, azimuth codes per frame
======  ===============  ===============================================

Trailer:

======  ===============  ===============================================
Bits    Field            Meaning
======  ===============  ===============================================
63      valid            1 when no parity or uncorrectable error was seen in the frame
62:56   zero
55:48   objects          number of object words before the trailer
47:32   frame            frame number, counts from 0 after ``rst_n``
31:22   zero
21:12   detections       detections processed (at most 512)
11:9    zero
8:0     clusters         clusters found (the first 128 go on to the tracker)
======  ===============  ===============================================

Safety flags
------------

``safety_error`` rises in the cycle after an uncorrectable track-memory error
or a parity error in a per-frame memory is detected, and stays high until
software writes 1 to ``STATUS.error`` or ``rst_n`` is asserted. The trailer of the
frame in which the error was detected has its valid bit clear. After a parity
error the rest of that frame coasts every track: no measurement updates, no
births and no deletions for a miss, so a bad measurement never reaches a track
that a later valid frame reports. A track whose words show an uncorrectable
error is deleted, and its three words are rewritten as a free track with good
check bits. ``safety_corrected`` is a one-cycle pulse for each corrected
single-bit error. Both are counted in ``ERRORS``.

Register port
-------------

The port is a four-phase handshake in the ``reg_clk`` domain:

1. The master drives ``reg_addr``, ``reg_we`` and ``reg_wdata`` and raises
   ``reg_req``. They stay stable while ``reg_req`` is high.
2. The block performs the access in the ``clk`` domain, drives ``reg_rdata``
   (zero for a write) and raises ``reg_ack``.
3. The master lowers ``reg_req``. ``reg_rdata`` is valid while ``reg_ack`` is high.
4. The block lowers ``reg_ack``. The master may raise ``reg_req`` again in the
   cycle after it sees ``reg_ack`` low.

An access takes about three ``reg_clk`` cycles and three ``clk`` cycles each way.
Addresses that are not in the map read as zero and ignore writes. Reserved bits
read as zero.

Register map
~~~~~~~~~~~~

=======  ================  ======  ============================================================
Address  Name              Access  Fields
=======  ================  ======  ============================================================
0x000    ``ID``            RO      0x50444354
0x004    ``CAPABILITY``    RO      1:0 gating lanes, 14:8 tracks (64), 23:16 cluster list (128)
0x008    ``STATUS``        mixed   0 error (W1C), 1 init done (RO), 2 busy (RO), 7:4 phase (RO)
0x00C    ``FRAMES``        RO      15:0 frames completed
0x010    ``BINNING``       RW      3:0 range shift, 11:8 azimuth shift; reset 0x0909
0x014    ``EPSILON``       RW      6:0 range, 14:8 azimuth, 22:16 Doppler; reset 0x00101010
0x018    ``CORE_MIN``      RW      4:0 neighbours for a core detection; reset 3
0x01C    ``GATE``          RW      14:0 gate threshold on the normalised innovation; reset 0x0400
0x020    ``NOISE``         RW      7:0 process noise, 15:8 measurement noise; reset 0x1004
0x024    ``TRACK_RULES``   RW      3:0 misses before deletion, 7:4 hits to confirm; reset 0x23
0x030    ``DROPPED``       RO      15:0 detections dropped (beyond 512, or null without last)
0x034    ``QUERY_ONLY``    RO      15:0 detections not inserted into the grid (full bin or outside it)
0x038    ``CLUSTER_DROP``  RO      15:0 clusters beyond the 128 that go to the tracker
0x03C    ``ERRORS``        RO      7:0 corrected, 15:8 uncorrectable, 23:16 parity
0x040    ``INJECT``        RW      3:0 memory, 13:8 first bit, 21:16 second bit, 24 flip first,
                                   25 flip second, 31 armed (cleared when applied)
0x044    ``INJECT_WHERE``  RW      9:0 word address, 12 match the address, 19:16 matching
                                   writes to let pass before the one that is changed
=======  ================  ======  ============================================================

Counters saturate and are cleared by ``rst_n``. ``FRAMES`` is the exception: it
wraps at 65,536 together with the frame number in the trailer. The shifts take
values 7 to 15, and smaller values act as 7. ``CORE_MIN`` of 0 acts as 1. The
registers read back as written, and the clamps apply to the working copies.

``STATUS.busy`` is high from the first transfer of a frame until ingest opens
for the next one. ``STATUS.phase`` gives the step of the frame control:

=====  ====================================================
Code   Phase
=====  ====================================================
0      ingest open (idle while ``busy`` is low)
1      last transfer taken, grid inserts finishing
2      count
3      label
4      resolve
5      centroid, then waiting for the prediction
6      gate
7      assign
8      update
9      trailer, then waiting for the grid clear; the object stream ends in a
       two-entry buffer, so this phase can begin while the last two object
       words still wait at the port
15     memory initialisation after ``rst_n``
=====  ====================================================

Memory numbers for ``INJECT``: 0 to 8 grid banks, 9 detection list, 10 parent
table, 11 accumulator sums, 12 accumulator extents, 13 track state, 14 track
covariance, 15 track gate terms. The chosen bits are inverted in the next word
written to that memory after ``armed`` is set, and ``armed`` then clears. With
``INJECT_WHERE.match`` set only writes to the given word address count, and the
first ``INJECT_WHERE`` writes that count are let pass unchanged, so a test can
reach one chosen write of one chosen word (for example the second write of
parent entry 5 in a frame). The count applies with ``match`` clear too, to every
write of the chosen memory. The detection list is written once for each
stored detection, when it is taken in. An injection that meets no matching
write stays armed. Word addresses beyond a memory never match, and neither do
words 128 to 255 of memories 11 and 12, since only their accumulator and
cluster-list writes count and those reach words 0 to 127. Write
``INJECT_WHERE`` before ``INJECT``. The count
in ``INJECT_WHERE`` reads back as the number of writes still to be let pass. Bit
positions count in the 64-bit word (16-bit for the parent table, bit positions
above 15 then have no effect). A bit named twice is inverted once.

When settings take effect
~~~~~~~~~~~~~~~~~~~~~~~~~

``BINNING``, ``EPSILON``, ``CORE_MIN``, ``GATE``, ``NOISE`` and ``TRACK_RULES``
are copied into working registers in the cycle in which the first transfer of a
frame is accepted, and the whole frame uses those copies. A write during a frame
takes effect from the next frame. A write in the same ``clk`` cycle as the first
transfer of a frame takes effect from that frame. An ``INJECT`` write during a
frame is applied at the next write to the chosen memory, whichever frame that is.

Requests that meet
~~~~~~~~~~~~~~~~~~

* A write of 1 to ``STATUS.error`` in the same cycle as a new error: the error wins,
  and the flag stays set.
* A counter read while it counts: the value before or after the increment is
  returned, both are correct. ``DROPPED`` counts at the transfer, ``QUERY_ONLY``
  one a cycle as detections are binned and inserted, ``CLUSTER_DROP`` in
  resolve, ``ERRORS`` when the error is detected, and ``FRAMES`` when ingest
  opens for the next frame.
* Two errors in one cycle are counted as one.
* A write of ``INJECT`` or ``INJECT_WHERE`` in the same ``clk`` cycle in which
  ``armed`` would clear after a landing, or the count would step down after a
  write let pass: the written value is kept. The landed injection has flipped
  its word either way.
* A register access while ``rst_n`` is asserted is not acknowledged until
  ``rst_n`` has been released and its synchroniser has let the ``clk`` domain
  run. The access then completes normally.
* ``reg_rst_n`` asserted during an access ends it. A write may or may not have
  taken effect, and takes effect whole if at all. ``reg_ack`` is low during and
  after the reset, and the master must lower ``reg_req``.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchroniser in its own domain.

``rst_n`` clears the whole ``clk`` domain: the frame in progress is abandoned,
the object stream and both safety flags go low at once, the registers and
counters return to their reset values, and ``INJECT`` is disarmed. After its
release the block clears the grid and writes the three track memories as free
tracks with good check bits. ``det_ready`` rises when that is done and
``STATUS.init done`` reads 1. The ``reg_clk`` front end keeps running, and a
request that is pending is served after the release.

``reg_rst_n`` clears only the register-port front end. The ``clk`` domain,
including the registers, is unaffected. A request being served is ended as
above, and ``reg_ack`` stays low until the reset is released.

Both resets must be held low for at least 100 ns, which is five ``reg_clk``
periods and about twelve ``clk`` periods. Assertion acts at once whatever its
length, so a shorter pulse still clears the flip-flops it reaches and still
holds ``reg_ack`` low for two ``reg_clk`` edges after its release, but only the
minimum length guarantees that both handshakes have returned to idle. No port accepts a transfer while the
logic behind it is in reset: ``det_ready`` and ``obj_valid`` are low while the
``clk`` domain is in reset, and ``reg_ack`` is low while either domain is. For
the last point the ``reg_ack`` flip-flop is also cleared by a copy of ``rst_n``
that has its own synchroniser in the ``reg_clk`` domain, so it falls as soon as
either reset is asserted.

The 100 ns are set by the two paths that must be idle before the other side of
the register port leaves its reset. Assertion needs no minimum, since every
reset flip-flop is cleared asynchronously, and every release takes at least two
edges of the domain's clock after the pin rises.

==========================================  ===============================  ========================
Path                                        Idle after assertion, at most    Reset ends after
==========================================  ===============================  ========================
``clk`` side of an access cut by            6 ``clk`` periods (52 ns)        100 ns + 2 ``reg_clk``
``reg_rst_n``: request seen low, access                                      edges
finished, acknowledge lowered
acknowledge synchroniser in ``reg_clk``     3 ``reg_clk`` periods (60 ns)    100 ns + 2 ``reg_clk``
after ``rst_n`` has cleared the ``clk``                                      edges
side's acknowledge
==========================================  ===============================  ========================

In the first case the ``clk`` side may still see the request for up to three
periods (one for the edge and two stages), take it, and answer it two periods
later. The held address and write data stop loading as soon as the front end
enters reset, so such a late access still uses one whole request, and a cut
write takes effect whole or not at all. The ``clk`` side then lowers its
acknowledge because the request is gone, and the front end's acknowledge
synchroniser, which is held in reset, starts from a settled low level. In the
second case the acknowledge synchroniser has seen the low level before the
``reg_clk`` copy of ``rst_n`` lets ``reg_ack`` follow it again, so no stale
acknowledge reaches the pin. A request that the master holds through an
``rst_n`` reset stays registered in the front end, whose reset is separate, and
the ``clk`` side takes it two periods after its own reset has been released.

In ``test_mode`` the register-port flip-flops take ``clk`` through the test
clock mux, and both synchronised resets are bypassed by the ``rst_n`` pin.
