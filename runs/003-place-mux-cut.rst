003 Placement with the clock mux cut by mode
============================================

This run placed the RTL as it then stood, with design.json's complete file
list and with the constraints of run 002 corrected: the deselected input of
the test clock mux is disabled by mode, and in the flow scan_en is no
crossing into reg_clk. A trial of the clock tree step on the scratch design
had shown the second point, where the scan_en input delay, counted as a
crossing into the register port, left 0.9 ns for the scan_en tree::

    0* | ... | -3.515 | -94.9 | -1470.9 | 1710 | u_regport.reg_rdata\[14\]$_DFFE_PN0P_/SCE

The stock stage metrics were switched off, and placement took 24 minutes
instead of 32. Floorplan and placement passed the floorplan check, and the altered
copy with grid bank 0 turned to R0 was rejected.

The newer RTL brought the tracker paths from -7.1 ns to -1.0 ns. The worst
paths now run from the parity checks of the accumulator and parent-table
read data, and from u_label.u_union.started, through the error-injection
logic into inject_armed in u_regs and into the write data of the sums
memory and the parent table, 11.5 ns over about 40 stages::

    Timing: u_label -> u_regs         1 endpoints, worst -3.453 ns
    Timing: u_accum -> u_accum      107 endpoints, worst -3.228 ns
    Timing: u_accum -> u_regs         4 endpoints, worst -3.032 ns
    Timing: u_label -> u_accum       64 endpoints, worst -3.031 ns
    Timing: u_accum -> u_label      211 endpoints, worst -2.656 ns
    Timing: u_label -> u_label      444 endpoints, worst -1.240 ns
    Timing: u_tracker -> u_neighbor 185 endpoints, worst -1.043 ns

These need a register between the error detection and the injection in the
RTL. Placement has no slack of its own to give: the paths are 3.5 ns over
with ideal clocks, against a bound of 0.43 ns.

==========================  ==============  ==============
Figure                      Run 002         Run 003
==========================  ==============  ==============
logic cells                 74,921          74,429
core                        2674 x 1675     2685 x 1678
WNS at 8.68 ns              -7.125 ns       -3.453 ns
TNS at 8.68 ns              -7,538.5 ns     -918.1 ns
WNS at 8.333 ns             -7.461 ns       -3.790 ns
TNS at 8.333 ns             -8,164.2 ns     -1,365.1 ns
static drop VDD / VSS                       1.01% / 0.83%
placement time              32 min          24 min
==========================  ==============  ==============

Not checked in this run: clock tree, routing and hold, which wait for the RTL
paths above.
