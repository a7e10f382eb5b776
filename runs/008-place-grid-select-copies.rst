008 Placement with per-bank copies of the grid hand-over
========================================================

Run 007 placed the timing-fixed RTL at WNS -0.546 ns, and its worst paths all
started at u_frame.grid_to_tracker. That one flip-flop fed over 600 mux
selects in the nine grid banks through three sg13g2_buf_1 stages with slews up
to 1.38 ns, 2.9 ns before the first gate::

    ^ u_frame.grid_to_tracker$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)   0.546
    ^ place48612/X (sg13g2_buf_1)                                1.223
    ^ place48609/X (sg13g2_buf_1)                                2.378
    ^ place48608/X (sg13g2_buf_1)                                3.403
    -0.546 slack (VIOLATED)   u_regs.skipped_held$_DFF_PN0_/D

Frame control now gives the next value of the hand-over, and u_neighbor keeps
one register for each bank. The bench, coverage and mutants passed on that RTL.
The flow of run 007 was run again from synthesis to placement in a folder of
its own.

The hand-over paths are gone, but the new synthesis mapped a stage of one of
the tracker's two gain dividers as a chain of about 35 cells with two badly
buffered nets, and that path alone misses by 8 ns::

    Startpoint: u_tracker.u_filter.g_divider[1].u_divider.divisor[0][30]$_DFF_P_
    Endpoint:   u_tracker.u_filter.g_divider[1].u_divider.remainder[0][44]$_DFF_P_
    ^ _200769_/Y (sg13g2_o21ai_1)   slew 2.204   15.762 data arrival
    -8.054 slack (VIOLATED)

Run 007's netlist had the same divider RTL and mapped it within the clock
(u_tracker paths at -0.29 ns at 8.333 ns), so the divider stage, which does
two compare-and-subtract steps of 10 bits in series, is close enough to the
edge that the area-oriented mapping can lose it. The stage needs to be split
(one quotient bit a stage, or a faster compare) before the next placement.

==================================  ======================  ===================
Figure, placed, slow corner         Run 007                 Run 008
==================================  ======================  ===================
WNS / TNS at 8.68 ns                -0.546 / -7.29 ns       -8.054 / -395.6 ns
worst group at 8.68 ns              u_frame -> u_regs       u_tracker divider
next group at 8.68 ns               u_frame -> u_neighbor,  u_neighbor -0.521
                                    -0.429
WNS / TNS at 8.333 ns               -0.883 / -81.5 ns       -8.391 / -502.5 ns
==================================  ======================  ===================

Apart from the divider, the worst path at 8.68 ns is -0.521 ns inside
u_neighbor. Not run: the clock tree and routing on this placement.
