006 Grid, supplies, shift constraints and pin channels
======================================================

This run fixed four faults that run 003 left in the flow, each on the
databases of run 003, before the whole flow was run again on the new RTL
(run 007).

Core straps on Metal5
---------------------

With Metal5 straps over the whole core the grid stopped at the floorplan, as
it had in run 001::

    [WARNING PDN-0178] Remaining channel (7.6800, 67.8200) - (2692.8000, 87.1600) on Metal1 for nets: VSS, VDD
    [ERROR PDN-0179] Unable to repair all channels.

Metal5 runs east-west, parallel to the Metal1 followpins, so it never crosses
them and cannot take a via from them. Every followpin reaches TopMetal1
through a via stack, and that stack has a Metal5 landing. Where a strap lies
over a followpin or close beside it, the stack is blocked at every
TopMetal1 strap along the row, so the followpin is left with no connection
and pdngen tries to repair the row as a channel. Each channel reported was
19.34 um tall, the followpins at one strap pair widened by two rows on
either side.
pdngen also counts a horizontal strap's offset to its centre, not to its
edge, which put one trial's straps 0.07 um from a followpin.

The straps are now centred half a row off the followpins (offset 9.45 um),
VDD and VSS one row apart and the pitch 16 rows (60.48 um). pdngen builds the
grid in 4 s with no channel, and 31 straps per net (about 50 mm of
strap each) run outside the SRAMs, where there were none.

Rebuilding the grid of run 003 under its placement, with every cell
connected, showed a second fault. The static drop of VDD was 4.31%, on the
first row above grid bank 2, whose followpin had no via stack over the west
column. The SRAM grid's 2 um halo reached the followpin's stacks there, since
the rows are cut back by the same 2 um. With the halo at 1 um the row gets
its stacks over the column and the drop is back under 1%.

Supplies of added cells
-----------------------

The project's placed check found 30,790 supply pins on no net in run 003,
those of the timing-driven placement buffers, the repair buffers and the two
lockup latches::

    CHECK FAIL supply pin wire55952/VDD is not on a supply net
    CHECK 30790 unconnected supply pins

global_connect now follows scan stitching, global placement, resizing, the
clock tree's timing repair and both routing steps. On the placed database of
run 003 it leaves no supply pin open.

Shift mode
----------

The placed check reads func.sdc and then shift.sdc in one session, and shift
reported 76 unclocked pins, the register-port front end and
scan_lockup_1/GATE_N::

    CHECK FAIL flow/constraints/shift.sdc: Warning: There are 76 unclocked register/latch pins.

shift.sdc alone is clean. The func constraints had disabled the clk input of
the test clock mux, and shift then disabled its reg_clk input, so both
inputs were cut and nothing reached the front end. Each mode now lifts the
other mode's cut before it sets its own. The check gives no line in either
mode.

Pin channels
------------

Global route of the placement of run 003 with the flow's layer adjustments
(two congestion iterations, clk not yet buffered) ended with overflow
throughout::

    Metal2          259506        157534           60.71%             1 /  4 / 5681
    Metal4          634065        251585           39.68%             1 /  8 / 23391
    Total          2223255       1108151           49.84%            21 / 14 / 33631

Most of it lies over the macro pairs, where global route gives no vertical
capacity, and along the corridor's edge at the west column. The nets that
crossed the west pairs most often were two-pin nets from the det_* pins in
front of the three lower channels to the ingest logic, 1,240 um further north
beside the detection list. The detection pins now sit in front of the
detection list's channel, and the object and safety pins in front of the two
channels of the track memories, which is where their logic was placed. The
placement density was lowered from 0.62 to 0.55, against 0.50 of the free
area taken by cells, which leaves the placer less room to crowd cells at the
channel mouths and along the column edge.

The same global route on a placement of the same netlist with both changes
gave 29,739, 12% less. The two changes were not tried apart. Most of what remains are broadcast nets, a buffer
driving the same input of the bank logic in three or four channels, which
still run straight across the macro pairs.

=================================  =============  ==============
Figure                             Run 003        Run 006
=================================  =============  ==============
core Metal5 straps, VDD / VSS      0 / 0          31 / 31
pdngen at the floorplan            stops          4 s, no channel
static drop VDD / VSS, all cells   4.31% / 0.94%  0.99% / 0.94%
supply pins on no net              30,790         0
unclocked pins in shift            76             0
global-route overflow, 2 passes    33,631         29,739
=================================  =============  ==============

Not settled here: whether the remaining overflow clears with the full
congestion iterations of the flow, and the drop of the final grid on the new
placement (run 007). The early sign-off on the placed database of run 003
passed lock, sdc, constrained and exceptions, with the scan ports, the
functional ports in shift, the lockup latches and the inserted scan now
listed in the sign-off configuration.
