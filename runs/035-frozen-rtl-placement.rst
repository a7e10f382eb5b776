035 Placement of the frozen RTL: the label engine apart from its queue
=======================================================================

Runs 034 to 036 take the RTL of the new freeze into the stamped base build.
Run 034 built 21e0eb7 (assign phase bounded at 881 cycles) and was stopped in
its clock-tree stage when the frame deadline replaced that bound. Run 035
built 3fb3511, the frozen RTL, to global route. Run 036 tried to keep the
label engine beside its queue at placement.

Outline
-------

Run 034's floorplan showed that the outline was not fixed at all: the
outline script sized the core at 56% utilization of each netlist it was
given. The frozen RTL's netlist gave a core of 2683.68 x 1678.32 um and a die
of 2699.04 x 1693.44 um, whose 4,570,662 um2 break the specification's
4,569,037 um2, and run 033's synthesis of the first freeze on this machine
gave a core one site narrower (2681.76 um) than the one declared. The core
declared at the first freeze (2682.72 x 1678.32 um) is now held in
``plan.tcl``, and the script stops if the netlist's utilization of it is more
than 0.01 from 0.56 (seen to stop on a netlist of 0.573 against a target of
0.50: ``FLW-0902 utilization 0.573 of the fixed core is more than 0.01 from
0.50``).

=======================  =================  =================
Synthesis                run 034 (21e0eb7)  run 035 (3fb3511)
=======================  =================  =================
logic cells              75,445             76,112
cell area                1,148,519 um2      1,152,970 um2
utilization of the core  0.5598             0.5608
=======================  =================  =================

A version of the assign unit that read all eight cost banks a cycle gave
80,081 logic cells and 0.5731 in a synthesis of a copy of the tree, over the
0.57 that the floorplan check allows; the frozen RTL reads four.

Run 035
-------

Floorplan, placement and the tree took their usual course, but the repair
after the tree started from a worst slack of -4.592 ns (1,058 endpoints),
against -1.522 ns on run 033's first-freeze placement, at the same endpoint:
the clock-gate enable of an entry of the label unit's result queue. It ended
at -1.190 ns (TNS -26.5 ns at the endpoints), after stringing up to 50
``rebuffer`` cells of ``buf_1`` in series on the worst paths::

    0*  |  0 |   0 |   0 | 0 |  0 | +0.0% | -4.592 | -895.5 | -360.2 | 1058 | u_label.u_queue.g_entry\[3\].u_gate.u_cell/GATE
    final | 38 | 154 | 141 | 0 | 36 | +0.1% | -1.190 | -181.0 | -26.5 | 48 | u_label.u_queue.g_entry\[3\].u_gate.u_cell/GATE

Timed on the tree's database with the fitted wire RC, the worst path runs
from a copy entry register in the accumulator (``cl_rd_extents``) through the
union-find engine's decision and the queue's pop to the queue's count
register: 6.5 ns of logic and wire, then 2.9 ns of ``rebuffer`` cells, -1.707
ns with the propagated clock. The engine decides from the entries it has just
read whether the queue's head is done, and the pop and the entry clock-gate
enables follow in the same cycle, so the engine and the queue must stand
close together. They did not:

==========================  ======================  =====================
Mean cell position (um)     run 033 (first freeze)  run 035 (3fb3511)
==========================  ======================  =====================
label queue                 1,230, 1,564            1,350, 1,570
union-find engine           1,709, 1,508            1,620, 945
==========================  ======================  =====================

Run 035's placer pulled the engine 560 um south, toward the parent table and
the accumulator memories that it reads, and left the queue at the north
edge. Global route had no overflow (10,347 mm of wire, 29 extra iterations)
and its repair ended at -2.134 ns on 812 endpoints (TNS -413.3 ns at the
endpoints), with the same worst endpoint. The run was stopped there.

Run 036
-------

Three placements tried to keep the engine and the queue together, each as a
region over their cells (2,378 at global placement) set before it:

=========================================  =================================
Region                                     Result
=========================================  =================================
inclusive, 1,100 x 594 um north of the     ignored: the engine stayed at a
table                                      mean y of 945 um
exclusive fence at 0.5 of the members'     global placement diverged
area (584 x 292 um), just north of the     (GPL-0305)
table
the same fence at 0.3                      global placement diverged
                                           (GPL-0305)
=========================================  =================================

None is kept. The placement of the frozen RTL stays open: the next step is
either a placement that holds the two together without a fence, or a
register between the engine's decision and the queue's pop, which costs the
label phase a cycle for each detection and so needs the frame-time figures
made again first.

The frozen RTL's netlists
-------------------------

Run 035's placement, made again from its stamped floorplan after the fence
trials (the same cell positions), was judged by ``signoff run --only
equiv,rtl,gatesim -D final=3_place``::

    PASS  equiv        6 of 6 items passed, 33 s
    PASS  gatesim      24 of 24 items passed, 276 s
    PASS  rtl          7 of 7 items passed, 621 s
    note: not a full proof: 368 of 39524 compare points rest on 20000 random cycles

So the synthesized and placed netlists of the frozen RTL pass all twelve
bench runs from four starts each, and the placed netlist is equivalent to
the synthesized one; against the RTL, 368 compare points (track memory data
inputs among them) rest on random simulation. A first try with the
floorplan's database as the final netlist failed the equivalence and the
gate-level runs on the final side, since scan is not stitched there; it is
not a result.

Not run: the router, sign-off's layout checks and the project's own layout
checks on the frozen RTL.
