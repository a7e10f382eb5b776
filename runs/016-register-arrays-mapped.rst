016 Register arrays mapped word by word
=======================================

The flow as it stands after run 013 was run from synthesis in a folder of its
own: register arrays mapped word by word before synthesis (for the RTL
match), 500 um channel mouths, and every stage on eight threads. It ran beside
run 013's sign-off run, through global route.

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

After the tree, repair left one setup miss of -0.016 ns (the parent table's
enable) and met hold with 810 buffers. Global route converged with no
overflow::

    Metal2          524379        245801           46.87%             0 /  0 /  0
    Metal3          906858        498052           54.92%             0 /  0 /  0
    Metal4          728663        176672           24.25%             0 /  0 /  0
    Metal5          876892        211128           24.08%             0 /  0 /  0
    Total          3036792       1131653           37.26%             0 /  0 /  0

Detailed routing and the sign-off run of this netlist were not started.
