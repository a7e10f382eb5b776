013 Wider channel mouths
========================

Run 012's detailed routing made little headway on Metal2 (88,773 violations
after the first pass, 54,891 after the second), and its placement packed a
third of the corridor above 70% in 50 um bins. The channel keep-outs, which
the global placer treats as fixed area, were the reason: they took 0.80 mm2 of
the free area, so the placer raised its target density from 0.55 to 0.67 and
then to 0.72.

The netlist of run 011 (RTL 630f4a7) was placed again from the floorplan with
the keep-outs cut back from the outer 485 um of each channel to the outer
285 um (500 um mouths, 0.47 mm2 of blockage), on seven threads beside run 014
(680 um mouths) and run 015 (run 012 routed again with more of Metal2 held
back).

Placement
---------

The placer's target density fell to 0.59 (0.68 after its timing-driven
passes), and 621 branch buffers split 406 nets that join two or more channels
of a column (262 on 147 nets in run 012).

==========================================  ===========  ===========
50 um bins of the placed database           Run 012      Run 013
==========================================  ===========  ===========
above 70%                                   443          110
above 60%                                   641          526
densest bin                                 0.94         0.92
==========================================  ===========  ===========

Placed timing is worse, because the logic that reads the east banks now sits
further from the ingest unit::

    Timing: 3_place.odb at clk 8.680 ns, slow corner, WNS -1.032 ns, TNS -9.94 ns
    Timing: u_neighbor -> u_ingest                        6 endpoints, worst -1.032 ns
    Timing: u_label -> u_label                            7 endpoints, worst -0.481 ns

The worst path runs from a grid bank 8 request register to the ingest unit's
query-only flags. Two weak cells on it drive about 0.09 pF of wire each with
slews over 1 ns, which repair at placement leaves alone because no limit is
broken.

Clock tree
----------

After the tree, repair met setup (+0.006 ns) and hold (+0.050 ns, 981 hold
buffers). The SRAM branches are now all inside the target::

    Clock: clk slow 11410 registers, insertion delay min 3.058 mean 3.392 1% 3.186 99% 3.747 max 3.864 ns, spread 0.806 ns
    Clock: 16 SRAMs ahead by 0.425 to 0.546 ns, mean 0.502 ns
    Clock: verdict pass, slow corner, every SRAM ahead of the mean

The tree and repair bring the cell area from 1.52 to 1.70 mm2, and the bins
above 70% rise to 401 on the database at global route (579 in run 012).

Global route
------------

Global route with the shares of run 012 (0.30, 0.10, 0.05 and 0.05 held back on
Metal2 to Metal5) converged with no overflow after 22 extra passes (12 in run
012), in 22 minutes::

    Metal2          524824        248649           47.38%             0 /  0 /  0
    Metal3          906858        492434           54.30%             0 /  0 /  0
    Metal4          729129        173004           23.73%             0 /  0 /  0
    Metal5          877159        198155           22.59%             0 /  0 /  0
    Total          3037970       1112242           36.61%             0 /  0 /  0

Antenna repair inserted 779 diodes in five rounds, after which check_antennas
found no violation.

Detailed route
--------------

The first pass ran on seven threads and was stopped at 70%, then run again
alone on 14 threads. It took 22.6 minutes and left as many violations as in
run 012, and the second pass too ended where run 012's did, so the density of
the corridor is not what the router stumbles on::

    [INFO DRT-0199]   Number of violations = 88569.
    Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
    Metal Spacing        0      0  16817      0    865      0    790      0    725
    Recheck            162      0   7515      0   5609      0   2399      0   1288
    Short                0    171  28721    220  18252     19   1984    174   2673

The whole route was then run again from global route with the router
limited to four passes (DETAILED_ROUTE_END_ITERATION=3) and without antenna
repair after it (SKIP_ANTENNA_REPAIR_POST_DRT=1), both on the command line, so
that a GDS could be signed off in the time left. The passes repeated the
counts of the stopped run exactly. The fourth pass, where the router widens
its rip-up, took the count down by a factor of five:

=====  ===============  ===============  ===========
Pass   Violations       Metal2 of them   Minutes
=====  ===============  ===============  ===========
0      88,569           53,058           22.6
1      53,276           41,945           21.1
2      51,318           40,008           22.0
3      10,128           7,665            22.0
=====  ===============  ===============  ===========

The stop after pass 3 was forced, not reached: the router was still
converging. Started again on the routed database (four threads, beside the
sign-off run), it held at 10,668 for three passes and reached 7,078 in its
fourth, when it was stopped; each new start of the router repeats its gentle
first passes before the rip-up widens again. The database after the fourth pass has 226 nets and 244 pins
over the antenna rule, because the repair after detailed routing was left
out. Fill cells were inserted, the final report ran, and the GDS was
written. The flow's own drop analysis, fed over every TopMetal1 strap, read
0.96% on VDD and 0.89% on VSS at the slow corner.

Sign-off run
------------

The full sign-off run (signoff/pianette.toml, both modes, every corner) read
run 013's GDS, database and synthesized netlist, on ten cores:

=============  ========  ===================================================================
Check          Outcome   Figure or first miss
=============  ========  ===================================================================
lock, design   pass
bench          pass      16 of 16
coverage       pass
mutants        pass
gatesim        pass      every run from three random starts and all ones, synthesized and
                         final netlists
size           pass
equiv          pass      final netlist against the synthesized one
rtl            miss      805 RTL registers without a partner (synthesized before register
                         arrays were mapped word by word), 4,005 registers and 1,061 macro
                         inputs unmatched
structure      pass
crossings      pass
placement      pass
macros         pass
grid           pass
routing        miss      9,381 checker markers (4,531 Metal2 shorts, 2,488 Metal2 spacing)
antenna        miss      226 nets, worst ratio 276 (at most 200)
power          pass
ir             pass      0.07% on VDD, 0.06% on VSS at the 630 feed points a rail
corners        pass
parasitics     pass
slack          miss      func setup -5.078 ns slow; func hold -0.309 ns slow to -0.210 ns
                         fast; shift hold -2.903 ns slow at reg_req
clocks         miss      clock slew 440 ps typical (at most 150 ps); shift port skew
                         2.861 ns slow (at most 1.2 ns)
electrical     miss      448 pins over slew and 236 over capacitance at the slow corner
sdc            pass
constrained    pass
exceptions     pass
lvs            miss      444 shorts, one of them VDD to VSS; the other items pass
drc            miss      first run: 3,097 NW.b1 markers read from the well rules' report
                         (see below) and 1,896 metal markers; the second run, which
                         completed, counts 1,891: 1,488 M2.b, 228 M4.b, 120 M3.b, 31 M2.a,
                         14 M5.b, 4 M5.e, 3 V2.b, 2 M3.a and one NW.b1
=============  ========  ===================================================================

"Pass" here means every item passed apart from the note that the pending row
for the check is no longer needed; those rows were removed.

The setup and electrical misses have one cause in the flow. Timing repair ran
last after the tree, on placement estimates, and the flow skips repair at
global route (SKIP_INCREMENTAL_REPAIR), so nothing resized or buffered the
nets that routing lengthened. Repair buffers of drive 1 and 2 now drive up to
0.63 pF with slews over 1 ns, and the worst path, from the injection register
to an accumulator SRAM input, misses by 5.1 ns. The worst hold miss in func is at
an input of track memory 2, whose clock branch is below the 0.4 ns advance
after routing. In shift, the register-port flip-flops, which take clk
through the test clock mux, are clocked 2.9 ns after the mean, so their port
skew and their input hold fail there.

Project checks on the final database
------------------------------------

=====================================  ==========================================================
Check                                  Outcome
=====================================  ==========================================================
Scan flush, six chains                 pass, 1,914 or 1,915 flip-flops a chain (two lockup
                                       latches in chain 1), each flushed in its length; the
                                       copy with two chains broken is rejected
Clock report, slow, extracted          16 SRAMs 0.351 to 0.545 ns ahead; 4 below 0.4 ns (grid
                                       banks 6 and 7, track memories 1 and 2); spread 1.281 ns
Clock report, fast, extracted          16 SRAMs 0.126 to 0.271 ns ahead, all ahead of the mean
TopMetal2 spacing (TM2.bR)             pass, no TopMetal2 drawn
Floorplan, scan and layer targets      pass on the final database
Four-state reset check                 fail: every scan_out is unknown for all 2,000 cycles,
                                       because each chain ends on a datapath flip-flop without
                                       reset (scan_out[0] is driven by a divider register)
=====================================  ==========================================================

The clock report now reads the extracted parasitics of the sign-off run
(CLOCK_SPEF). With the estimates from global route it had put grid banks 6 and
7 behind the mean at the fast corner; with extraction they are ahead.

Completed sign-off run
----------------------

The first sign-off run did not complete: two of the kit's extra rule sets
(the maximal deck, split in six and run flat on one thread each) had not ended
after three hours. signoff leaves the extra rule sets out of a release of a
design over 10,000 cells, and the configuration now does the same in every
run (``[decks] extra_rules = false``, which signoff prints as a note). A
second full sign-off run of every check in both modes was then made on the
same GDS, at six cores, and completed in 74 minutes::

    SIGNOFF OPEN pianette (not signed off): 21 passed; open: rtl, routing,
    antenna, drc, lvs, slack, clocks, electrical, record; not applicable:
    frozen, rebuilt, levels, faults

Every check outside drc gave the figures of the first run. The drc check ran
590 rules of the main deck and counts 1,891 markers: 1,888 of the metal and
via rules where the router stopped (1,488 M2.b, 228 M4.b, 120 M3.b, 31 M2.a,
14 M5.b, 4 M5.e, 3 V2.b, 2 M3.a) and one NW.b1 at (2298.04, 292.32) um. Of
the extra rule sets that ended in the first run, three found nothing and one
found two M2.d areas; the NWell and latch-up tie sets (LU.c, LU.c1) never
ended.

The 3,097 NW.b1 markers of the first reading were counted from the well
rules' marker file, not from signoff's items, and signoff does not count
them: 3,096 of them lie inside the twelve paired SRAMs (258 in each), between
the macros' own NWell stripes 1.66 um apart, and the kit's macros are black
boxes that signoff does not check inside. They are not in the gaps between
the pairs. The same rules, run on a copy of one pair and everything above it
cut from the GDS and flattened, and on the project's placed pair, find none;
why the full layout reports them was not found. The project's pair check had
run the well rules all along (the main table with the front-end rules on
includes NW.b1), so the earlier reading that it left them out was wrong.

The one NW.b1 that counts is a tie cell (sg13g2_tielo) in the row under
track memory 1, whose pins face south: that row's top lies 2.35 um under the
macro, the macro's NWell reaches 0.225 um past its outline on that edge and
the cell's NWell 0.39 um past its row, which leaves 1.74 um of PWell. Rows
are now cut 2.5 um above and below each macro (1.885 um of PWell at worst).

What was not run
----------------

make signoff was not run as a whole: the stages above ran one by one, with the
router limited on the command line, and the sign-off runs and the project's
checks were started by hand on the result. The kit's extra rule sets did not
complete on this GDS and are left out of the completed run. No ECO was made.
