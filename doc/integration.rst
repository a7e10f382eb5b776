Integration notes
=================

Pianette-DCT is hardened as one flat block and placed in the SoC as a macro.
This page gives what the SoC must provide at the block's boundary and what it
can rely on. Pins and registers are specified in the interface document.

Clocks
------

=========== ========== =========================================================
Clock       Period     Source
=========== ========== =========================================================
``clk``     8.68 ns    three times the ADC sample rate (38.4 MSa/s); 8.333 ns
                       in the 120 MHz revision (40 MSa/s)
``reg_clk`` 20 ns      register bus clock, asynchronous to ``clk``
``clk``     40 ns      scan shift
=========== ========== =========================================================

The SDC uses 8.68 ns for 115.2 MHz (8.6806 ns), which is 0.01% tighter. Setup
uncertainty is 3% of the period and hold uncertainty 50 ps, at the slow corner
(1.08 V, 125 C) and the fast corner (1.32 V, -40 C), with 5% on-chip variation.

Port budgets
------------

The budgets are shares of the period of each port's own clock, so they tighten
with the clock raise. A budget is the delay outside the block, counted from the
mean clock arrival at the block's registers.

================================  ======  ========  =====================================
Ports                             Edge    Clock     Outside delay
================================  ======  ========  =====================================
``det_*``                         west    clk       40% in and out (abutting angle-estimation block)
``obj_*``                         east    clk       50% in and out (SoC interconnect)
``safety_error``,                 east    clk       55% out (safety monitor across the die)
``safety_corrected``
``reg_req``, ``reg_ack``,         north   reg_clk   45% in and out
``reg_we``, ``reg_addr``,
``reg_wdata``, ``reg_rdata``
``clk``, ``reg_clk``, ``rst_n``,  north             resets are asynchronous
``reg_rst_n``
``scan_en``, ``test_mode``,       south   clk       shift mode only, see the constraints
``scan_in``, ``scan_out``
================================  ======  ========  =====================================

Every port is modelled as driven by ``sg13g2_buf_2`` and loaded with 20 fF. A
larger load or a weaker driver than that must be buffered by the SoC.

Resets
------

Both resets are asserted asynchronously and released inside the block through
two-stage synchronisers, so the SoC may release them at any time. Each must be
held low for at least 100 ns. ``rst_n`` and ``reg_rst_n`` may be asserted alone
or together, with the effects given in the interface document. The block's
``det_ready`` stays low after ``rst_n`` until its memories are initialised, so
the angle-estimation block needs no separate start signal.

Test
----

``test_mode`` and ``scan_en`` must be tied low in functional use. In
``test_mode`` the register-port flip-flops are clocked by ``clk`` and both
synchronised resets follow the ``rst_n`` pin, so the whole block shifts on one
clock through six chains from ``scan_in`` to ``scan_out``.

Power
-----

The block's supply pins are its TopMetal1 straps, which run north-south. The
SoC joins them from its own TopMetal2 straps, which run east-west across the
block. TopMetal2 is left free inside the block. The static IR-drop analysis of
the block assumes the SoC's TopMetal2 straps in VDD and VSS pairs every 120 um,
so that the block is fed at every crossing of a TopMetal2 strap with a
TopMetal1 strap of the same net, and counts the drop from those crossings
inward. The VDD strap of each pair is taken at 60 um plus a multiple of 120 um
from the die's south edge and the VSS strap 10 um above it, which gives 630
feed points on each net (generated into the sign-off configuration by
scripts/feed_points.py). The specification's limit of 3% per rail covers the block alone. The
SoC's own drop down to those crossings adds to it, so the SoC's budget for its
grid must leave that 3% to the block.

The grid is frozen with the base revision and judged again at 120 MHz, where
the power is about 4% higher. It is therefore sized for at most 2.8% at
115.2 MHz.

Memories
--------

The 16 SRAMs are the kit's single-port macros. Their BIST ports are tied
inactive inside the block, and ``A_DLY`` is tied high.
