016 Register arrays mapped word by word
=======================================

The flow as it stands after run 013 was run from synthesis in a folder of its
own: register arrays mapped word by word before synthesis (for the RTL
match), 500 um channel mouths, and every stage on eight threads. It ran beside
run 013's sign-off run and was still running when this record was written.

Synthesis gives 75,502 logic cells (75,967 before), and placement packs the
corridor much as run 013 did (123 of the 50 um bins above 70%, against 110).
808 branch buffers split 511 nets that join two or more channels of a column.
Placed timing is better than in run 013 and worse than in run 011, on the
label unit's table-enable path again::

    Timing: 3_place.odb at clk 8.680 ns, slow corner, WNS -0.795 ns, TNS -5.00 ns
    Timing: u_label -> u_label                            6 endpoints, worst -0.795 ns
    Timing: u_accum -> u_accum                            9 endpoints, worst -0.482 ns

==========================  ===========  ===========  ===========
Figure                      Run 011      Run 013      Run 016
==========================  ===========  ===========  ===========
channel mouths              300 um       500 um       500 um
logic cells                 75,967       75,967       75,502
placed WNS at 8.68 ns       -0.548 ns    -1.032 ns    -0.795 ns
placed TNS                  -1.49 ns     -9.94 ns     -5.00 ns
==========================  ===========  ===========  ===========

Not reached when this record was written: the clock tree, routing and the
sign-off run of this netlist.
