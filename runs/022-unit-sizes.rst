022 Logic cells by unit
=======================

The flat netlist names its gates anonymously, so it cannot say which unit
the 75,502 logic cells belong to. The frozen RTL (630f4a7) was synthesized a
second time with the flow's own synthesis scripts and settings, but with every
module kept, on one thread in a scratch folder::

    make synth FLOW_WORK=<scratch> NUM_CORES=1 SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0

The cells of the resulting netlist were then counted under each instance of
the top level. As in the flat count, buffers (``sg13g2_buf_*`` and the
``sg13g2_dlygate*`` delay cells), tie cells and the SRAMs are left out.
Synthesis took four minutes, and the count gives::

    unit             logic  flops   bufs  ties
    u_tracker        38406   4813   3173    17
    u_neighbor       26713   3453   1481    29
    u_label           9233   1402    817     9
    u_accum           8133    970    540     8
    u_ingest          2339    320    154     4
    u_regs            1348    256     97     1
    u_output           682    142     50     1
    u_reg_cdc          637    164     38     3
    u_frame            206     42     38     0
    top level           12      0      6     1
    u_reset_sync         6      2      0     1
    total            87715  11564   6394    74

==========================  ==========================  =======  ==========  =====
Unit                        Instances                   Plan     Run 022     Ratio
==========================  ==========================  =======  ==========  =====
ingest                      ``u_ingest``                2,000    2,339       1.2
neighbour search            ``u_neighbor``              6,500    26,713      4.1
label                       ``u_label``                 2,500    9,233       3.7
accumulator                 ``u_accum``                 4,500    8,133       1.8
tracker                     ``u_tracker``               13,000   38,406      3.0
output                      ``u_output``                800      682         0.9
registers and crossing      ``u_regs``, ``u_reg_cdc``,  2,500    2,003       0.8
                            ``u_reset_sync``, top
frame control               ``u_frame``                 1,200    206         0.2
total                                                   33,000   87,715      2.7
==========================  ==========================  =======  ==========  =====

The largest modules inside the units (per instance, flip-flops second)::

    u_tracker.u_filter                            18797   2747
    u_tracker.u_filter.g_divider[k].u_divider      1358    163   x 2
    u_tracker.u_filter.g_multiplier[0]             1796    126
    u_tracker.u_filter.g_multiplier[1]             1803    126
    u_tracker.u_assign                             8753   1187
    u_tracker.u_gate                               6376    598
    u_tracker.u_gate.g_lane[0].u_lane              4025    410
    u_tracker.g_memory[k].u_decode                  588      0   x 3
    u_tracker.g_memory[k].u_encode                  299      0   x 3
    u_neighbor.g_bank[k].u_bank                    2706    327   x 9
    u_label.u_union                                5103    406
    u_label.u_queue                                2698    803
    u_label.u_resolve                              1122    174
    u_accum.u_multiplier                           2777    107
    u_accum.u_reciprocal                           1564    323
    u_ingest.u_binning                              556      0

The units add up to 87,715 logic cells, 16% more than the 75,502 of the flat
synthesis of the same RTL (run 016's netlist, which runs 017 and 018 also
use). Two things account for it. The flat synthesis optimises across unit
boundaries, so it drops constant and duplicate logic that a kept module has
to carry, including 78 flip-flops (11,486 against 11,564). ABC also handles
fanout differently. On the flat netlist it inserts buffers, which are not
counted (83,561 of them), while on the separate modules it more often
duplicates or upsizes gates, which are counted. The unit figures therefore
compare the units with each other and with the plan. The flat netlist cannot
be split to show that every unit shrinks by a similar share there, but the
check below points that way.

As a check on that, a plain Yosys synthesis of the same sources (``synth`` with
hierarchy kept, then ``dfflibmap`` and ``abc`` on the kit's slow Liberty,
without the flow's scripts) gives 67,792 logic cells in all. Every unit's
share of the total is within one percentage point of the table's (tracker
43.5% against 43.8%, neighbour search 29.8% against 30.5%).

The sign-off's size check on run 016's synthesized netlist confirms the flat
count and the bar::

    pass cells: 75502 cells (at most 99000), buffers and ties aside; 66000 planned

The floorplan's outline step reports 75,508 logic cells for the same
netlist, because it counts its six delay cells (``sg13g2_dlygate4sd2_1``) as
logic.

Not done: no placement or timing of the hierarchical netlist, and no unit
breakdown of cell area.
