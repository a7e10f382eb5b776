011 Injection compare beside the port select
============================================

Each grid bank now compares the injection address with the address of every
write source apart (port, clear and insert) and takes the hit through the same
priority as the port select. A yosys equivalence run (equiv_make,
equiv_simple, equiv_induct) proved the new grid_bank equal to the old one,
1,204 equivalence points with none unproven. Synthesis, floorplan and placement
were run again in a folder of their own.

The u_neighbor misses are gone::

    Timing: 3_place.odb at clk 8.680 ns, slow corner, WNS -0.548 ns, TNS -1.49 ns
    Timing: u_label -> u_label                            4 endpoints, worst -0.548 ns
    Timing: u_accum -> u_label                            6 endpoints, worst -0.172 ns
    Timing: 3_place.odb at clk 8.333 ns, slow corner, WNS -0.885 ns, TNS -19.79 ns

The worst path is 35 cells deep inside the label unit, from
u_label.u_union.started to the parent table's A_MEN, a chain of nor2b and
nand2b cells through the union engine's table enable. It misses the -0.43 ns
bound by 0.12 ns and is the only group that does.

After the tree, setup is +0.012 ns and hold +0.050 ns (799 hold buffers), and
the SRAM groups are 0.427 to 0.480 ns ahead on average. Global route with the
flow's adjustments and two passes left 15,420 tracks of overflow on the placed
database and 18,981 on the database after the tree.

=========================================  ===================  ===================
Figure                                     Run 010              Run 011
=========================================  ===================  ===================
placed WNS / TNS at 8.68 ns                -0.997 / -104.6 ns   -0.548 / -1.49 ns
placed WNS / TNS at 8.333 ns               -1.334 / -290.5 ns   -0.885 / -19.79 ns
setup / hold after the tree                +0.003 / -0.068 ns   +0.012 / +0.050 ns
=========================================  ===================  ===================
