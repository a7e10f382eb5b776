023 Clock tree trials
=====================

Sign-off holds the register clock pins to 150 ps of slew at the typical
corner. Run 013 missed that by 290 ps. Run 018 met it on placement estimates
by buffering the clock wires over 300 um after the tree, and its register
arrivals spread over 1.236 ns against run 017's 0.928 ns. This record
measures run 018's tree at the typical corner, finds where the long clock
wires and the spread come from, and tries replacements for the wire repair.

Every trial ran only the tree stage (``do-4_1_cts``) on run 018's placed
database, on two threads, with a copy of the tree hook ``cts_post.tcl`` in
place of the committed one. The committed scripts were not changed. Clock
pins were timed in ``func`` with the typical Liberty of the cells and SRAMs,
on either placement estimates or a global route of the trial database made
in the same session with the flow's layer settings. Arrivals are taken
midway between early and late, as in the project's clock report, which gave
the port registers.

Estimates against routing
-------------------------

The flow judges the tree on placement estimates, which draw each clock net as
a Steiner tree straight over the macros. To see how far that is from the
routed slew, run 013's databases were timed three ways at the typical corner.
With the SPEF of the routed database the report finds the same worst pin and
the same 20 pins over the limit as the sign-off run, so it serves for the
trials.

============================  =========================  ============  ==================
Run 013, typical corner       Worst register clock pin   Over 150 ps   ``cfg_gate[9]``
============================  =========================  ============  ==================
Placement estimates           183.9 ps                   1             99.1 ps
Global route                  559.4 ps                   31            559.4 ps
Extracted after routing       439.9 ps                   20            439.9 ps
============================  =========================  ============  ==================

The leaf that drives ``cfg_gate[9]`` spans 696 um, and the router laid
1,601 um of wire for it, mostly on Metal3. A capture-clock leaf of the
tracker spanning 238 um took 1,028 um. Slew on a leaf grows with the square
of its wire, so a detour of two to four times turns 100 ps into 400 ps. The
global route sees the detours and reads about 1.3 times high, so the trials
are judged on it, with the placement figure beside it.

Run 018's tree
--------------

======================================  ===================  ======================
Run 018 after the tree, typical corner  Placement estimates  Run 018's global route
======================================  ===================  ======================
Register clock pins, worst              104.9 ps             271.3 ps
Register clock pins over 150 ps         0                    8
SRAM clock pins, worst                  411.8 ps             592.0 ps
SRAM clock pins over 150 ps             4                    11
======================================  ===================  ======================

All eight misses after global route are ``u_tracker.captured_state``
registers. The tracker's capture clock gate sits between track memories 1
and 2, its 64 registers sit above track memory 0, and the tree builder
legalized some of their leaf buffers below the memories::

    Slew:    271.3 ps u_tracker.captured_state[46]$_DFF_P_/CLK net clknet_5_29__leaf_u_tracker.capture_clk,
             4 sinks, span 230 um, driver clkbuf_5_29__f_u_tracker.capture_clk (sg13g2_buf_16)
    [INFO GRT-0237] Net clknet_5_29__leaf_u_tracker.capture_clk global route wire length: 1339.20um

The 300 um repair cannot see this, because the net spans only 230 um. The
tree builder's wire repair (``-repair_clock_nets``) splits only wires over
the buffer's maximum length, which is 1,471 um here (RSZ-0065 in the tree
stage's log).

Sign-off's clock slew item counts 11,487 pins, 16 fewer than its tree item,
so the SRAM clock pins are left to the electrical check, which holds them to
the macro's limit of 0.476 ns at the typical corner and 0.595 ns at the slow
one. Each branch buffer (``sg13g2_buf_8``) drives four SRAMs spread over 577
to 1,502 um, which gives 487 ps at the slow corner before routing. Run 013
missed that limit at grid banks 6 and 7 (0.63 ns).

Cost of the wire repair
-----------------------

Trial 0 is the committed hook without ``repair_clock_nets``, on the same
placement, so a register-by-register comparison with run 018 isolates the
repair. Of its 84 buffers, 18 went on leaves and 66 on branch and trunk nets
above 9 to 5,140 registers. All 439 registers that arrive after 3.8 ns at
the slow corner sit behind ``wire51347``, a buffer on a trunk net.
The registers behind a repair buffer came 0.103 ns later on average and
0.688 ns at most, while the others came 0.22 ns earlier. Without the repair,
the flow's hold repair inserted 1,151 buffers where run 018 inserted 1,503.
Only about 350 of the rise from run 017's 680 therefore come from the wire
repair, and the rest comes with run 018's placement.

Trial 0 also shows that the long leaves are not limited to gated clocks. The
main tree has them too (``clknet_8_170_0_clk_regs``, four registers over
762 um, 273 ps on placement estimates and 453 ps after global route). The
sink clustering (``CTS_CLUSTER_SIZE`` 8, ``CTS_CLUSTER_DIAMETER`` 60) does
not reach these registers, since they lie outside every cluster and hang
directly on a leaf of the H-tree.

Trials
------

Trial 1 replaces the post-tree wire repair with a repair of leaf nets only.
A sink is far when it lies over 250 um from its leaf driver, or when both
L-shaped routes between them cross a macro. A leaf buffer whose sinks are
all far is moved to their centre, and any other far sinks get an
``sg13g2_buf_8`` placed among them. Branch and trunk nets are left as the
tree builder balanced them. On run 018's placement that moved 6 leaf buffers
and added 18. The bound comes from run 013. A routed leaf reaches 150 ps at
about 850 um, and its leaves routed 2.3 times their span, so a span of
370 um would just pass and 250 um leaves a margin.

Trials 2 and 3 keep trial 1 and change the SRAM branch. Trial 2 puts an
``sg13g2_buf_8`` at each SRAM clock pin, driven by an ``sg13g2_buf_16`` for
each group of four. Trial 3 gives each SRAM a branch buffer of its own at
its clock pin, fed from the nearest suitable tap. Trial 4 is trial 1 with the
leaf repair written into the hook as proposed below, and it reproduced trial 1
in all figures.

=======================================  ============  ============  ============  ============  ============
Typical corner unless marked             Run 018       Trial 0       Trial 1       Trial 2       Trial 3
=======================================  ============  ============  ============  ============  ============
Clock-wire buffers added                 84            0             18            18            18
Leaf buffers moved                       0             0             6             6             6
SRAM branch buffers                      4             4             4             20            16
Register pins, worst, placement (ps)     104.9         273.1         95.5          95.5          95.5
Register pins over 150 ps, placement     0             1             0             0             0
Register pins, worst, global route (ps)  538.7         453.0         81.6          80.3          86.8
Register pins over 150 ps, global route  11            10            0             0             0
SRAM pins, worst, global route (ps)      668.6         562.5         573.0         52.8          48.6
SRAM pins, worst, slow, placement (ps)   487.4         487.4         487.4         54.6          62.8
Spread, slow, placement (ns)             1.236         0.564         0.614         0.614         0.614
99% of registers, slow, placement (ns)   4.148         3.665         3.666         3.667         3.669
Spread, global route (ns)                0.861         0.569         0.495         0.836         0.860
SRAMs ahead, slow, placement (ns)        0.353 to      0.407 to      0.407 to      0.361 to      0.453 to
                                         0.546         0.616         0.616         0.524         0.727
SRAMs ahead, global route (ns)           0.137 to      0.142 to      0.155 to      -0.049 to     0.101 to
                                         0.383         0.514         0.435         0.430         0.525
Setup endpoints before repair            220           64            64            70            77
Setup after repair (ns)                  +0.001        +0.005        +0.005        +0.009        -0.099
Hold buffers                             1,503         1,151         1,160         1,159         1,170
=======================================  ============  ============  ============  ============  ============

Run 018's global-route column is a global route of its tree database made in
the same way as the trials'. The flow's global route of run 018, after pin
access and repair, gave 271.3 ps and 8 pins. Hold ended at +0.050 ns in all
trials. The port registers of trial 4 lie within -0.125 to +0.162 ns of the
mean arrival at the slow corner and within -0.094 to +0.097 ns at the fast
one, against a limit of 0.5 ns (run 018 had -0.244 to +0.006 ns at the slow
corner).

Trial 1 meets the clock slew with 68 ps to spare on the pessimistic global
route, and costs 0.05 ns of spread and 9 hold buffers against trial 0.
Without the trunk repair the mean register arrival moves, and three SRAMs of
the third branch group end up to 0.016 ns over the 0.6 ns advance, since the
branch loop holds only each group's average. Run 018 had the parent table
0.047 ns under 0.4 ns instead.

The two SRAM trials fix the SRAM pins, but each breaks something else. In
trial 2 grid banks 1 and 2 fall behind the mean register arrival after global
route (-0.047 and -0.049 ns), because the extra buffer stage is tuned on
placement estimates and its input slew grows with the routed wire. In trial 3
the parent table moves 0.09 ns earlier, which takes setup on its enable input
``A_MEN`` to -0.099 ns, and grid bank 2 ends 0.727 ns ahead.

Spread after global route
-------------------------

The spread after global route in trials 2 and 3 (0.84 and 0.86 ns) comes from
the tracker capture clock at branch level. Its level-3 nets cross track
memories 0 and 1 too, so the leaf buffer inputs see up to 800 ps, and in
trial 3 the 64 ``captured_state`` registers arrive up to 0.67 ns after the
mean. How far that goes depends on each global route (516 ps at the worst
leaf buffer input of that clock in trial 1, 798 ps in trial 3). The leaf
repair does not reach branch nets, by design.

Proposed change
---------------

For the next full run, the section ``Long clock wires`` of ``cts_post.tcl``
is replaced by the leaf repair of trials 1 and 4 (a far bound of 250 um, the
macro test and ``sg13g2_buf_8`` for far sinks), and ``repair_clock_nets`` is
dropped. The change is kept beside this record as ``023-leaf-repair.patch``
(``git apply`` from the project root) and is not in the flow yet, because the
base database of run 021 was built with the tree of run 018. The SRAM branch stays as it is until a version is found that keeps
the parent table's advance.

Open after this run:

- SRAM clock pins still reach 487 ps at the slow corner on placement
  estimates, which is over their limit once routed.
- The tracker capture clock crosses the track memories at branch level,
  which widens the spread after global route. Moving branch buffers to their
  sinks' side of a macro, or placing the capture clock gate above the
  memories, would remove it.

What was not run
----------------

No trial was routed in detail or extracted, so the routed slew is inferred
from global route, which read about 1.3 times high on run 013 and moved by up
to 0.3 ns of slew on one net between trials. The repair after global route,
``shift`` mode and sign-off were not run on any trial, and the fast corner
only on trial 4, with placement estimates. All trials used run 018's
placement, made on the four threads that the flow is pinned to there.
Other tree settings (``CTS_CLUSTER_DIAMETER``, ``CTS_BUF_DISTANCE``,
``-clustering_unbalance_ratio``) were not tried, because neither failing case
lies inside a sink cluster.
