009 Radix-4 divider stages and channel keep-outs
================================================

Two changes came out of runs 007 and 008, and each was placed in a folder of
its own.

Divider
-------

Each stage of the tracker's gain divider now takes its two quotient bits at
once. It subtracts one, two and three divisors from four times the remainder
in parallel and keeps the largest difference that is not negative, so the
stage has one subtraction and a select in depth where it had two
compare-and-subtract steps in series. Latency and results are unchanged. A
unit testbench compares every 11-bit numerator with every 10-bit denominator
against floor(1024 a / d) saturated at 1023 and passes on both the old and
the new divider (2,097,152 divisions), and it fails with one quotient digit
changed. The netlist has 75,320 logic cells, 491 more than run 008.

Placed at 8.68 ns the divider path went from -8.054 ns to -1.508 ns. It is no
longer deep, but its cells were spread from the west core edge to the
corridor, 900 um apart, so that single-drive cells carry 0.12 to 0.17 pF::

    ^ _202014_/Y (sg13g2_xnor2_1)   cap 0.123   delay 1.334   at (722, 136)
    v _202046_/Y (sg13g2_nand2_1)   cap 0.160   delay 1.142   at (63, 79)
    ^ _202294_/Y (sg13g2_a22oi_1)   cap 0.154   delay 1.596   at (901, 83)
    -1.508 slack (VIOLATED)

The cells at x = 50 to 63 um sit in the open strip that the keep-outs below
left along the core edge of the south channel of the west column.

Channel keep-outs
-----------------

On the netlist of run 008, soft blockages covered each channel from 60 um
inside the core edge to 300 um short of the corridor. The global placer kept
out of them, and global route with two congestion passes ended at 13,739
tracks of overflow, against 31,391 for run 007::

    Metal2          257873        143946           55.82%             1 /  4 / 2363
    Metal3          489656        320079           65.37%             7 /  1 / 1114
    Metal4          633807        246592           38.91%             1 /  9 / 9057
    Metal5          763421        319745           41.88%             9 /  1 / 1205
    Total          2144757       1030362           48.04%            18 / 15 / 13739

Of the 11,428 vertical overflow, 7,258 still lie over the columns, from nets
that join cells in the mouths of two channels of one column, and 1,837 over
the parent table. The nets over the columns are the repair buffer trees of
signals that reach every grid bank. The tie cells of the SRAMs' fixed inputs
were pulled to the keep-out edges, 79 um from their pins on average and up to
807 um.

Fixes for run 010: the keep-outs reach the core edge, and after global
placement each SRAM tie cell is put back in front of its pin (in a trial on
this placement, 6.7 um from its pin on average and 15 um at most after
legalization).

=======================================  ===================  ===================
Figure                                   before               after
=======================================  ===================  ===================
placed WNS / TNS at 8.68 ns              -8.054 / -395.6 ns   -1.508 / -16.00 ns
  (run 008 against the divider change)
placed WNS at 8.333 ns                   -8.391 ns            -1.845 ns
next worst group at 8.68 ns              u_neighbor -0.521    u_accum -0.443
global-route overflow, two passes        31,391 (run 007)     13,739 (keep-outs)
=======================================  ===================  ===================

Not run: the clock tree and routing on either placement.
