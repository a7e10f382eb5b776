012 First routed pass
=====================

The netlist and placement of run 011 (RTL 630f4a7, the frozen RTL) were
placed again from global placement with the channel branch buffers, given a
clock tree and routed. This is the block's first full pass to GDS.

Channel branch buffers
----------------------

After global placement, 147 nets with loads in the mouths of two or more
channels of one column were split with 262 buffers on the corridor edge. Two
passes of global route on the placed database gave 15,318 tracks of overflow,
against 15,420 for run 011 without them, so the split does not explain the
overflow. The overflow lay mostly on Metal4, vertical, along the columns'
inner edges and over the columns, where the detours of the cross-channel nets
run.

Global-route shares
-------------------

The router's capacity was the limit. On the placed database, 30 passes with
the shares held back on Metal2 to Metal5 lowered from 0.65, 0.50, 0.15, 0.15
gave:

=============================  ===============================  ==========
Shares held back, Metal2 to 5  Overflow                         Time
=============================  ===============================  ==========
0.65, 0.50, 0.15, 0.15         about 7,000 after 30 passes      33 min
                               (run 009's netlist)
0.45, 0.35, 0.10, 0.10         not converged in 30 passes       stopped
0.30, 0.20, 0.05, 0.05         0                                1 min 42 s
0.05 on every layer            0                                1 min 13 s
=============================  ===============================  ==========

After the tree, 0.30 and 0.20 left about 80 tracks at the mouth of the
north-east channel (horizontal, between grid banks 6 and 7) through two rounds
of 30 passes, and 0.10 on Metal3 removed them. The flow's global route then
converged::

    Metal2          524824        244669           46.62%             0 /  0 /  0
    Metal3          906858        463001           51.06%             0 /  0 /  0
    Metal4          729129        171884           23.57%             0 /  0 /  0
    Metal5          877159        156678           17.86%             0 /  0 /  0
    Total          3037970       1036232           34.11%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 9538840 um

Antenna repair found 505 violations and inserted 661 diodes, after which
check_antennas found none at global route.

Placement and tree
------------------

Placed timing is that of run 011 within 0.03 ns (WNS -0.574 ns at 8.68 ns, all
in u_label). After the tree, repair brought setup to +0.001 ns and hold to
+0.050 ns with 859 hold buffers. The project's clock report on the database
after the tree, slow corner::

    Clock: clk slow 11410 registers, insertion delay min 2.903 mean 3.173 1% 2.928 99% 3.503 max 3.551 ns, spread 0.648 ns
    Clock: 16 SRAMs ahead by 0.370 to 0.570 ns, mean 0.471 ns
    Clock: verdict pass, slow corner, every SRAM ahead of the mean, 3 outside 0.4 to 0.6 ns

The parent table (0.370 ns) and grid banks 6 and 7 (0.381 and 0.390 ns) are
just short of the 0.4 ns target.

Detailed routing
----------------

The router's first pass took 52 minutes on eight threads and left 88,773
violations, nearly all on Metal2 and Metal3::

    Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
    Metal Spacing        0      0  18477      0    958      0    619      0    411
    Recheck            146      0   7382      0   5239      0   2178      0    827
    Short                0    150  31804    220  16988     20   1560     99   1569

Global route now leaves Metal4 and Metal5 at 24% and 18% of their capacity and
puts the wire on Metal2 and Metal3, which the router then has to spread. The
second pass took 50 minutes and left 54,891::

    Viol/Layer      Metal2   Via2 Metal3 Metal4   Via4 Metal5
    Metal Spacing    15376      0    485    515      0     46
    Short            29802      1   6407   1328      1    925

Metal3 cleared quickly, Metal2 hardly at all. Routing was still running when
this record was written; its outcome, the GDS and the full sign-off run belong
to the next record. If Metal2 does not clear, the next attempt holds back more
of Metal2 and lets global route use Metal4 and Metal5 fully. A global route of
the database after the tree with 0.45, 0.10, 0 and 0 held back converged with
no overflow in 14 passes and put 15% less wire on Metal2 (demand 207,049
against 244,669) and more on Metal4 (205,673 against 171,884).

Sign-off pre-run after the tree
-------------------------------

The logic checks were run on the database after the tree with a copy of the
configuration that names it (not committed):

=============  ======================================================================
Check          Outcome
=============  ======================================================================
size           pass
equiv          pass (compared with scan_en and test_mode at 0)
structure      fail: 10 unread inputs and 3 constant outputs not listed; pass once
               they were allowed with their reasons
crossings      fail: 73 crossings with no entry; pass once the register port's
               synchronisers, its held fields and both resets were listed
gatesim        20 of 24: reset_clk and reset_both fail from the all-ones start
               (and from seed 3 after the tree) with safety_error high while
               rst_n is asserted
rtl            fail: 787 registers of the RTL have no partner in the netlist, and
               reg_rdata[28], 3,791 registers and 1,001 macro inputs stay unmatched
=============  ======================================================================

A rerun of the failing gate-level case with a probe on the reset synchroniser
printed, at the one failing check::

    DBG t=503.44 rst_n=0 stage1=1 stage2=1 core=1 n223=0 n116050=1 test_mode=0

rst_n is asserted in the very time step of the falling clk edge on which the
bench samples its reset checks, so the netlist's reset path (synchroniser,
test mux, reset tree) has not yet acted; at the next edge safety_error is
clear. The RTL's shorter reset path wins the same race. The bench's reset
checks should sample after the assertion has settled.

Not run: the full sign-off run, the scan flush and the clock report on a final
netlist, DRC and LVS of a GDS.

Correction
----------

The gate-level reset failures were not a same-step race. rst_n fell 0.90 ns
(reset_clk) and 3.34 ns (reset_both) before the failing sample. A wait on the
release of rst_n that the bench began in the time step of its fall made
Verilator 5.046 miss that falling edge for every flip-flop on the reset, so
they cleared a clock later. The bench now starts that wait 1 ns after the
assertion, and all 24 gate-level items pass (run 013). Detailed routing of
this run was stopped in its third pass.
