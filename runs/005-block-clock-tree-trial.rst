005 Clock tree trial on the block
=================================

The clock tree step was run on the placement of run 003 to see the SRAM
branch at the block's size. The tree builder found 6,695 register sinks on
the ungated tree of clk and 107 clock gates, and added 147 delay buffers to
balance the gated branches. The mean register arrival at the slow corner came
out at 3.545 ns. The four SRAM branches met the advance without help::

    Clock: sram_clock_buffer_0 feeds 4 SRAMs, 0.543 ns ahead on average
    Clock: sram_clock_buffer_1 feeds 4 SRAMs, 0.455 ns ahead on average
    Clock: sram_clock_buffer_2 feeds 4 SRAMs, 0.502 ns ahead on average
    Clock: sram_clock_buffer_3 feeds 4 SRAMs, 0.542 ns ahead on average

Every SRAM runs 0.437 to 0.571 ns ahead of the mean register arrival.

Timing repair after the tree started at -4.299 ns, with 7,628 violating
endpoints, and stalled at -3.106 ns on u_regs.inject_armed, the end of the
error-injection path of run 003. The run was stopped during setup repair, so
no database was kept and hold was not repaired. The earlier SRAM clock also
takes 0.5 ns from that path where it ends in an SRAM's write data (worst
start: u_accum.u_sums.u_macro/A_DIN[63]). The register that run 003 asks
for in the RTL removes that as well.

==============================  ==================
Figure                          Value
==============================  ==================
mean register arrival, slow     3.545 ns
SRAM advance, slow              0.437 to 0.571 ns
setup WNS after the tree        -4.299 ns
setup WNS when stopped          -3.106 ns
==============================  ==================
