015 More of Metal2 held back at global route
============================================

Run 012's database after the tree was routed again with 0.45 of Metal2, 0.10
of Metal3 and none of Metal4 and Metal5 held back at global route (0.30, 0.10,
0.05, 0.05 in run 012), to leave the detailed router more of Metal2 for pin
access. It ran on eight threads beside run 013.

Global route converged with no overflow and moved wire from Metal2 to Metal4::

    Metal2          419709        206340           49.16%             0 /  0 /  0
    Metal3          906858        454104           50.07%             0 /  0 /  0
    Metal4          790473        207602           26.26%             0 /  0 /  0
    Metal5          938259        171484           18.28%             0 /  0 /  0

The router's first pass counted fewer violations at each step than runs 012
and 013, which both keep the lower Metal2 share:

==============================  ==========  ==========  ==========
First pass, violations at       Run 012     Run 013     Run 015
==============================  ==========  ==========  ==========
30%                             17,313      17,140      15,253
60%                             35,922      35,414      30,468
==============================  ==========  ==========  ==========

About 15% fewer violations did not make the pass shorter (60% after 21
minutes on eight threads, against 28 for run 012). The run was stopped in its
first pass, so that run 013 could be routed on 14 threads. The higher Metal2
share is a candidate for the next run once the channel mouths of run 013 are
in, because it costs no overflow there either.
