010 Keep-outs to the core edge, SRAM ties at their pins
=======================================================

Run 009's two fixes were placed with the RTL of the divider change: the
channel keep-outs now reach the core edge, and after global placement each
tie cell that feeds one SRAM is put in front of its pin. All 3,148 ties moved,
and the divider stayed together (no tracker group among the misses).

Placed timing got worse in u_neighbor, because the grid banks' logic now sits
in a 300 um mouth and its error-injection path became longer::

    Timing: 3_place.odb at clk 8.680 ns, slow corner, WNS -0.997 ns, TNS -104.59 ns
    Timing: u_neighbor -> u_regs                          2 endpoints, worst -0.997 ns
    Timing: u_neighbor -> u_neighbor                    402 endpoints, worst -0.702 ns

The worst path runs from u_neighbor.tracker_select[0] through each bank's port
select, the 8-bit compare of the injection address with the selected address,
the injection hit and the 64 XORs of the write word, 25 cells in all. The nine
per-bank copies of tracker_select were merged by synthesis into one register.

After the tree, repair brought setup to +0.003 ns, and hold repair added 952
buffers but stopped at -0.068 ns (with the 0.05 ns margin) on a shift path into
u_tracker.u_assign.g_target[35].entry[0]. The SRAM groups came out 0.400 to
0.470 ns ahead.

Global route with the flow's adjustments (0.65, 0.50, 0.15, 0.15) ran its 30
passes without converging, and again with 0.45, 0.35, 0.10, 0.10 on the same
database; both were stopped in the next round, so no final figure was
written. The run was not taken further.

=========================================  ===================  ===================
Figure                                     Run 009              Run 010
=========================================  ===================  ===================
placed WNS / TNS at 8.68 ns                -1.508 / -16.00 ns   -0.997 / -104.6 ns
worst group                                u_tracker divider    u_neighbor -> u_regs
setup / hold after the tree (slow / fast)                       +0.003 / -0.068 ns
=========================================  ===================  ===================
