Integration notes
=================

Pianette-DCT is hardened as one flat block and placed in the SoC as a macro.
This page gives what the SoC must provide at the block's boundary and what it
can rely on. Pins and registers are specified in the interface document.

Revisions
---------

Two revisions of the block are handed over. They share the RTL, the outline,
the pins and the supply grid, so the SoC floorplan does not change between
them.

==========  ===============  ==================================================
Revision    ``clk``          Made by
==========  ===============  ==================================================
base        115.2 MHz        the flow, from the frozen RTL
eco         120 MHz          timing ECO on the routed base database
==========  ===============  ==================================================

Neither revision is signed off yet. The project's status summary lists every
open item with the run that measured it.

Clocks
------

=========== ========== =========================================================
Clock       Period     Source
=========== ========== =========================================================
``clk``     8.68 ns    three times the ADC sample rate (38.4 MSa/s), 8.333 ns
                       in the 120 MHz revision (40 MSa/s)
``reg_clk`` 20 ns      register bus clock, asynchronous to ``clk``
``clk``     40 ns      scan shift
=========== ========== =========================================================

The SDC uses 8.68 ns for 115.2 MHz (8.6806 ns), which is 0.01% tighter. Setup
uncertainty is 3% of the period and hold uncertainty 50 ps, at the slow corner
(1.08 V, 125 C) and the fast corner (1.32 V, -40 C), with 5% on-chip variation.

Port budgets
------------

The budgets are shares of the period of each port's own clock, so those of
the ``clk`` ports shrink with the clock raise and those of the register port
do not. A budget is the delay outside the block, counted from the mean clock
arrival at the block's registers. The minimum outside delay is 0 ns on every
port, so hold is checked as if the neighbouring register sat at the pin.

=================================  =====  ===========  ======  =========  ==========
Ports                              Edge   Direction    Share   8.68 ns    8.333 ns
=================================  =====  ===========  ======  =========  ==========
``det_valid``, ``det_data``,       west   in           40%     3.472 ns   3.333 ns
``det_last``, ``det_null``
``det_ready``                      west   out          40%     3.472 ns   3.333 ns
``obj_ready``                      east   in           50%     4.340 ns   4.167 ns
``obj_valid``, ``obj_data``,       east   out          50%     4.340 ns   4.167 ns
``obj_last``
``safety_error``,                  east   out          55%     4.774 ns   4.583 ns
``safety_corrected``
``reg_req``, ``reg_we``,           north  in           45%     9.000 ns   9.000 ns
``reg_addr``, ``reg_wdata``
``reg_ack``, ``reg_rdata``         north  out          45%     9.000 ns   9.000 ns
=================================  =====  ===========  ======  =========  ==========

The detection ports face the abutting angle-estimation block, the object
ports the SoC interconnect, and the safety flags the safety monitor across
the die. ``clk``, ``reg_clk``, ``rst_n`` and ``reg_rst_n`` enter on the
north edge.

In shift every port keeps its share, taken of the 40 ns shift clock. The scan
ports (``scan_en``, ``scan_in`` and ``scan_out``, south edge) are driven and
strobed at 40% of that period, 16 ns.

Every port, clocks included, is modelled as driven by ``sg13g2_buf_2`` and
loaded with 20 fF. A larger load or a weaker driver than that must be
buffered by the SoC.

Resets
------

Both resets are asserted asynchronously and released inside the block through
two-stage synchronisers, so the SoC may drive them from any domain and release
them at any time. The constraints take each reset at the pin with no outside
delay. The minimum pulse length, the effect of each reset alone or together
and the end of a register access cut by a reset are given in the interface
document (section Resets). The block's ``det_ready`` stays low after ``rst_n``
until its memories are initialised, so the angle-estimation block needs no
separate start signal.

Test
----

``test_mode`` and ``scan_en`` must be tied low in functional use. In
``test_mode`` the register-port flip-flops are clocked by ``clk`` and both
synchronised resets follow the ``rst_n`` pin, so the whole block shifts on one
clock through six chains from ``scan_in`` to ``scan_out``.

=================================  ==========================================  =====
Item                               Value                                       Run
=================================  ==========================================  =====
chains                             6, ``scan_in[k]`` to ``scan_out[k]``
flip-flops a chain                 1,914 or 1,915 (11,486 in all)              017
lockup latches                     2, around the register port's flip-flops    017
shift clock                        ``clk``, 40 ns
=================================  ==========================================  =====

The chains are stitched after placement, so their order and lengths belong to
each database, and the final netlist of a revision gives its own. The last
flip-flop of each chain has a reset, so ``scan_out`` is known after reset in
functional use. The chains are checked by a scan flush through every chain
(run 013's final netlist, and run 017's after the tree). No test patterns are
generated for the block yet.

Power
-----

The block's supply pins are its TopMetal1 straps, 4 um wide, which run
north-south over the core height. VDD and VSS alternate 4 um apart at a 60 um
pitch, the first VSS strap centred 27.68 um and the first VDD strap 35.68 um
from the die's west edge, 45 straps of each net.

The SoC joins them from its own TopMetal2 straps, which run east-west across
the block. TopMetal2 belongs to the SoC over the whole block. The block draws
no TopMetal2 shape, its signals stay on Metal2 to Metal5 and its grid ends at
TopMetal1, so the SoC must not route over the block on TopMetal1 or below.

The static IR-drop analysis of the block assumes the SoC's TopMetal2 straps in
VDD and VSS pairs every 120 um, so that the block is fed at every crossing of
a TopMetal2 strap with a TopMetal1 strap of the same net, and counts the drop
from those crossings inward. The VDD strap of each pair is taken at 60 um plus
a multiple of 120 um from the die's south edge and the VSS strap 10 um above
it, which gives 14 rows of crossings and 630 feed points on each net
(generated into the sign-off configuration by ``make feed-points``). The
crossings are taken as ideal sources. An SoC grid at a coarser pitch than
this feeds the block at fewer points and must be analysed again.

The specification's limit of 3% per rail covers the block alone. The SoC's
own drop down to those crossings adds to it, so the SoC's budget for its grid
must leave that 3% to the block. The grid is frozen with the base revision
and judged again at 120 MHz, where the power is about 4% higher. It is
therefore sized for at most 2.8% at 115.2 MHz. Run 013's sign-off run found
0.07% on VDD and 0.06% on VSS (static, workload activity).

Memories
--------

The 16 SRAMs are the kit's single-port macros. Their BIST ports are tied
inactive inside the block, and ``A_DLY`` is tied high.

Hand-off views
--------------

``make views`` writes the views of each revision into a folder of its own,
``build/views/base`` and ``build/views/eco``. The ECO changes cells and
wires, so every view belongs to its own revision, although the LEF keeps the
base revision's outline and pins.

=================  ======================================================
View               Contents
=================  ======================================================
GDS                full layout, the SRAMs and standard cells merged in
LEF                abstract: outline, pins, and every layer the block
                   uses blocked over the whole block
Liberty            timing model at slow (1.08 V, 125 C), typical
                   (1.20 V, 25 C) and fast (1.32 V, -40 C)
netlist            final Verilog netlist, scan chains included
SPEF               extracted parasitics at slow, typical and fast
SDC                constraints of each mode (``func`` and ``shift``), at
                   the revision's ``clk`` period
=================  ======================================================

Each Liberty view is written from the SPEF of its own corner, and from the
revision's final constraints without their port driving cells. Sign-off
drives every input through a ``sg13g2_buf_2``, the clock ports included, and a
timing model written with that driver would carry its delay in every arc from
``clk`` and ``reg_clk``, a buffer that does not exist in the SoC. The kit has
one extraction model, which gives the typical SPEF, and the slow and fast
SPEF are that extraction scaled by 1.11 and 0.89 to match the sign-off's RC
corners. The kit characterizes the SRAMs' fast corner at -55 C, so the
fast views use SRAM timing at -55 C with cells at -40 C.

Until a revision is signed off, its views are written from the best routed
database there is for it and carry that database's open items. They serve
for SoC floorplanning and early timing, and no figure should be read from
them as the block's signed-off timing.
