017 Repair after global route and the full router
==================================================

Run 013's sign-off run traced most of its misses to the flow, not the
design: nothing was repaired after the tree, the router was stopped after
four passes and the antenna repair left out, the register port was clocked
2.9 ns late in shift, and every scan chain ended on a flip-flop without
reset. Run 017 takes the netlist of run 016 (register arrays mapped word by
word, 75,502 logic cells) from the floorplan with these changes:

- repair of design and timing after global route (SKIP_INCREMENTAL_REPAIR =
  0), with the antenna repair after global and detailed route;
- the router's full 64 passes, on eight threads;
- 0.45 of Metal2 and none of Metal4 and Metal5 held back at global route
  (run 015);
- every SRAM's pins on a horizontal track, which widens the back-to-back gaps
  from 1.8 to 2.1 um;
- each scan chain ending on a flip-flop with a reset;
- the test clock mux's clk input on a tap of its own after the tree, with the
  tree builder's delay buffers ahead of it removed.

Rows were still cut 2 um from the macros (the 2.5 um cut came after this run
started), and the clock wires over 300 um were not yet buffered after the
tree; run 018 has both.

Floorplan and placement
-----------------------

The macros moved down by up to 1.2 um onto the track grid; the last macro of
the east column moved up onto the core. The floorplan check passes, with
2.10 um between back-to-back macros. Placed timing at 8.68 ns is worse than
in run 016 on one path and better everywhere else::

    Timing: 3_place.odb at clk 8.680 ns, slow corner, WNS -0.903 ns, TNS -0.98 ns
    Timing: u_tracker -> u_tracker                        1 endpoints, worst -0.903 ns
    Timing: u_accum -> u_accum                            1 endpoints, worst -0.056 ns
    Timing: u_label -> u_label                            1 endpoints, worst -0.018 ns

The worst endpoint is one remainder bit of a tracker divider stage; three
endpoints miss in all.

Scan
----

Chains of 1,914 or 1,915 flip-flops, two lockup latches in chain 1. The
chains now end on flip-flops with a reset::

    Scan: chain ends on u_neighbor.g_bank\[0\].u_bank.read_pointer$_DFFE_PN0P_
    Scan: chain ends on u_regs.corrected_count\[0\]$_DFFE_PN0P_
    Scan: chain ends on u_tracker.u_filter.phase_last$_DFFE_PN0P_
    Scan: chain ends on u_output.object_count\[0\]$_DFFE_PN0P_
    Scan: chain ends on u_accum.u_reciprocal.valid\[8\]$_DFF_PN0_
    Scan: chain ends on u_neighbor.g_bank\[6\].u_bank.read_last$_DFF_PN0_

On the netlist after the tree, the scan flush traces all 11,486 flip-flops
on six chains within 0.1% of each other, and the four-state check passes
(no control output unknown in the 2,000 cycles after reset), where run 013's
final netlist failed it.

Clock tree
----------

::

    Clock: mean register arrival 3.088 ns at the slow corner
    Clock: sram_clock_buffer_0 feeds 4 SRAMs, 0.452 ns ahead on average
    Clock: sram_clock_buffer_1 feeds 4 SRAMs, 0.443 ns ahead on average
    Clock: sram_clock_buffer_2 feeds 4 SRAMs, 0.564 ns ahead on average
    Clock: sram_clock_buffer_3 feeds 4 SRAMs, 0.523 ns ahead on average
    Clock: register port, 75 flip-flops 0.653 ns behind the mux input; clk wanted there at 2.436 ns (now 5.181 ns)
    Clock: test clock mux input on clknet_4_7_1_clk_regs, clk there at 2.566 ns (+0.130 ns)
    Clock: test clock mux input on clknet_4_6_0_clk_regs, clk there at 2.459 ns (+0.023 ns)
    Clock: 27 delay buffers without a load removed

Repair after the tree met setup (+0.001 ns) and hold (+0.050 ns, 680
buffers). The project's clock report on this database (slow corner,
placement estimates, func) puts the 11,411 clk registers at 2.635 to 3.563
ns (mean 3.028 ns), every port register group within -0.101 to +0.231 ns of
the mean, and the 16 SRAMs 0.395 to 0.585 ns ahead, the parent table alone
below 0.4 ns. In shift the same 11,486 registers, the register port's
included, span 2.635 to 3.563 ns, where run 013 clocked the register port at
6.4 ns; the report's shift run then stops, because it expects registers on
reg_clk, which shift has none of.

Global route
------------

Global route converged with no overflow after 11 extra passes::

    Metal2          419565        212370           50.62%             0 /  0 /  0
    Metal3          906122        495212           54.65%             0 /  0 /  0
    Metal4          793974        203673           25.65%             0 /  0 /  0
    Metal5          937562        215010           22.93%             0 /  0 /  0
    Total          3057223       1126265           36.84%             0 /  0 /  0

The repair that followed found 28 slew and 40 capacitance misses on the
global-route parasitics and mended them with 78 buffers. Setup on the same
parasitics was -1.258 ns on 335 endpoints; repair took it to -0.251 ns on one
endpoint (u_accum.u_multiplier.low_product[20]), and hold ended at +0.033
ns. The antenna repair cleared 648 violations in three rounds (253 jumpers
and 814 diodes).

Detailed route
--------------

The router ran its full schedule on eight threads from 17:56. Its pin access
took 6 minutes, each of the first three passes about 35 minutes, and the
later passes 10 to 27 minutes. It converged faster than run 013 at every
pass, and kept converging:

=======  =============  =============
Pass     Run 013        Run 017
=======  =============  =============
0        88,569         76,628
1        53,276         39,318
2        51,318         38,622
3        10,128         8,141
4        (stopped)      3,770
5                       2,349
6                       1,420
7                       1,196
=======  =============  =============

After pass 7 the violations were 874 on Metal2 (569 shorts, 305 spacing),
148 on Metal3, 135 on Metal4 and 38 on Metal5. The run was still routing
(pass 8) when this record was written; the router reports where its
violations lie only when it ends.

.. image:: ../doc/figures/layout_run017.png

Database of run 017 after global route, drawn by scripts/layout_picture.py:
SRAMs in colour by unit, standard-cell density in grey, ports in yellow.

What was not run
----------------

The detailed route had not ended at this revision, so run 017 has no GDS, no
antenna repair after detailed routing, no fill and no sign-off run; its
timing after routing and its DRC are unknown. The stages were run one by one
from run 016's synthesized netlist (``make signoff`` was not run), and the
rows were still cut 2 um from the macros.
