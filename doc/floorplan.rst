Pianette-DCT floorplan
======================

Pianette-DCT is placed as one flat block. Its 16 single-port SRAMs stand in
two columns against the west and east edges of the core, and the logic fills
the corridor between them and the channels that the macros' pin edges face.
The detection stream enters on the west edge, the object stream and the
safety flags leave on the east edge, the register port and the clocks come in
from the north and the scan ports sit on the south edge. Figures are given
with the run that produced them (see the run records).

Outline
-------

The core was sized at the first RTL freeze from its synthesized netlist,
before scan replacement, so that standard cells and macros fill 56% of it, at
an aspect ratio of 1.6 with the long edge east-west::

    core area = (macro area + cell area) / 0.56
    width = sqrt(1.6 x core area),  height = core area / width

The cell area counts every standard cell except buffers and tie cells, since
the synthesis buffers are removed at the start of the floorplan. Width and
height are rounded up to the site (0.48 um) and the row (3.78 um), and the die
adds 7.68 um east and west and 7.56 um north and south, so that the core
corner falls on the routing tracks. That core (2682.72 x 1678.32 um) is now
fixed in the plan script, because the outline is fixed at the freeze and a
synthesis of the same RTL on another machine gave a core one site narrower
(run 033). The floorplan hook script takes it from there and stops when the
netlist's utilization of it is more than 0.01 from 0.56, when its aspect is
off 1.6, or when a macro column no longer fits its height. The current
freeze fills 0.561 of it (run 035).

=====================================  ======================  =====
Quantity                               Value                   Run
=====================================  ======================  =====
logic cells (no buffers, no ties)      75,967                  011
of which flip-flops / clock gates      11,485 / 104            011
cell area                              1,146,400 um2           011
macro area (16 SRAMs)                  1,371,865 um2           011
core                                   2682.72 x 1678.32 um    011
core area                              4,502,463 um2           011
utilization at the floorplan           0.559                   011
die                                    2698.08 x 1693.44 um    011
die area                               4,569,037 um2           011
=====================================  ======================  =====

The netlist is more than twice the first estimate of 33,000 cells, so the
planned size is corrected to about 75,500 logic cells, the flow's count of
the frozen RTL once register arrays are mapped word by word (run 016). It
stays well under the size limit. The Size section of the specification splits
the cells by unit and gives the reason for each unit's growth. The
outline grew with the netlist at the first freeze, so the corridor is 1,114
um wide instead of about 800 um.

Macro columns
-------------

Every SRAM has all its signal pins on one long edge: the south edge in R0 and
the north edge in MX. The macros of a column are paired so that both pin
edges of a pair face one horizontal channel, and the pairs stand back to back.
Back-to-back macros are kept at least 1.8 um apart, because the kit's GDS
has Metal2 line ends 0.025 um from the edge opposite the pins, which the LEF
outline does not show, and the Metal2 and NWell spacing across the gap must
hold. Each macro is then moved down, by less than one 0.42 um track pitch,
until the centres of its pins (0.26 um squares 0.13 um inside the pin edge)
lie on a horizontal track; the last macro of a column moves up instead if
that would take it off the core. This widens the back-to-back gaps to about
2.1 um (run 017); in run 013 the pins of grid banks 0, 3, 6 and 7 and the
parent table missed the tracks. Rows are cut 2 um clear of every macro at
its sides and 2.5 um above and below it, so no cell lands in the gaps: a
macro's NWell reaches 0.225 um past its outline on the pin edge and a cell's
NWell 0.39 um past its row, and a row 2.35 um under track memory 1 left 1.74
um of PWell, under the 1.8 um of NW.b1 (run 013).

The west column holds seven macros. The last, grid bank 5, faces a channel
along the south edge of the core. The east column holds eight. The parent
table stands in the corridor, 26.88 um west of its middle since run 032: the
core grid's TopMetal1 straps come in VSS and VDD pairs that take 12 um of
every 60 um pitch, and their via stacks reach Metal1 at every row. Centred,
the table had a strap's via stacks 0.48 um from its west edge and another
strap across its east edge, so no vertical track ran beside it where the
router's last violations sat (runs 025 and 031). ``flow/scripts/macros.tcl``
moves it by whole vertical track pitches to the place within one strap pitch
whose nearer edge is farthest from a strap: both edges 22.40 um clear.

=====================  ===========================  ======  ====  ==================
Role                   Instance                     Column  Orn.  Origin (um), 011
=====================  ===========================  ======  ====  ==================
detection list         u_ingest.u_list              west    R0    (7.68, 1494.54)
grid bank 0            u_neighbor.g_bank[0]         west    MX    (7.68, 1183.54)
grid bank 1            u_neighbor.g_bank[1]         west    R0    (7.68, 1062.96)
grid bank 2            u_neighbor.g_bank[2]         west    MX    (7.68, 751.95)
grid bank 3            u_neighbor.g_bank[3]         west    R0    (7.68, 631.37)
grid bank 4            u_neighbor.g_bank[4]         west    MX    (7.68, 320.37)
grid bank 5            u_neighbor.g_bank[5]         west    R0    (7.68, 199.79)
grid bank 6            u_neighbor.g_bank[6]         east    R0    (1905.92, 1567.10)
grid bank 7            u_neighbor.g_bank[7]         east    MX    (1905.92, 1226.84)
grid bank 8            u_neighbor.g_bank[8]         east    R0    (1905.92, 1106.26)
accumulator sums       u_accum.u_sums               east    MX    (1905.92, 765.99)
accumulator extents    u_accum.u_extents            east    R0    (1905.92, 645.41)
track state            u_tracker.g_memory[0]        east    MX    (1905.92, 359.57)
track covariance       u_tracker.g_memory[1]        east    R0    (1905.92, 293.41)
track gate terms       u_tracker.g_memory[2]        east    MX    (1905.92, 7.56)
parent table           u_label.u_table              middle  R0    (1230.64, 751.05)
=====================  ===========================  ======  ====  ==================

The origins are those of run 011. Since run 032 the parent table's is
(1203.28, 750.83) um.

The macros are found in the database by master and owning unit, and the grid
banks and track memories by their index in natural order of the instance
names, so the script holds no full instance names.

Channels
--------

A channel carries the functional nets of the two macros that face it out
through its open end towards the corridor, and the edge pins placed in front
of it. The tied inputs (byte masks, BIST inputs and A_DLY, about 206 a macro)
end at tie cells next to their pins and do not cross the channel.

=====================================  =============================
Item                                   Value
=====================================  =============================
functional nets, 256x64 pair           2 x 140
edge pins, detection list channel      68
edge pins, each track memory channel   35
horizontal tracks, Metal3 and Metal5   2.38 per um each (0.42 um pitch)
usable after route adjustments         0.50 (Metal3), 0.85 (Metal5)
routing height, west                   348 / 3.21 = 108 um
routing height, east                   315 / 3.21 = 98 um
cell rows at each pin edge             3 rows and a 2 um halo, 13.3 um
smallest channel, west                 108 + 2 x 13.3 = 135 um
smallest channel, east                 98 + 2 x 13.3 = 125 um
=====================================  =============================

The cell rows hold the tie cells (206 of 1.9 um) and the 64 capture registers
(16.8 um each as scan flip-flops) of each macro, which must sit next to the
pins. Every channel of a column is held to the column's smallest channel, so
the columns need 1,449.4 um (west) and 1,292.4 um (east) of core height. The
floorplan script checks both against the outline, and the macro script
spreads the rest of the height evenly over each column's four channels:
192.23 um in the west and 221.49 um in the east (run 011). The smallest
channels were derived with the global router's earlier layer shares. With the
present ones (0.90 of Metal3 and 0.95 of Metal5 usable, see Placement) the
routing heights fall to 79 and 72 um, so the minimums are on the safe side.
Rows are now cut 2.5 um from a macro's pin edge instead of 2 um (see Macro
columns), which makes each pin edge 13.8 um and the smallest channels 136
and 126 um by the table; the plan keeps 135 and 125 um, which the present
layer shares still cover, and the channels are 192.23 and 221.49 um.

Pins
----

=======================================  =====  =========================================
Ports                                    Edge   Place
=======================================  =====  =========================================
det_*                                    west   channel of the detection list
obj_*, safety_error, safety_corrected    east   the two channels of the track memories
clk                                      north  middle of the edge, at the clock root
rst_n, reg_clk, reg_rst_n, reg_*         north  over the corridor
scan_en, test_mode, scan_in, scan_out    south  over the corridor
=======================================  =====  =========================================

West and east pins sit in front of channels, because the macros block Metal1
to Metal4 and leave only Metal5 over them. A stream's pins go to the channels
where its logic sits: the detection input is written to the detection list,
and the object words and safety flags come from the tracker. A port in front
of any other channel has its net cross the column to reach that logic, and
over a macro pair no vertical layer is free. In run 003 the detection pins
were spread over all four west channels, and such nets were the ones most
often found in the global-route overflow over the west column (run 006). Pins use Metal3 on the
west and east edges and Metal2 on the north and south edges.

Power grid
----------

The grid has Metal1 followpins under the rows and TopMetal1 straps running
north-south, 4 um wide, VDD and VSS 4 um apart at a 60 um pitch, which are the
block's supply pins. Stacked vias join the followpins to the straps. Metal5
straps 2 um wide run east-west over the whole core, VDD and VSS one row
(3.78 um) apart at a pitch of 16 rows (60.48 um), and meet the TopMetal1
straps. TopMetal2 is not used.

Metal5 runs parallel to the followpins, so the via stacks from a followpin to
TopMetal1 have to pass beside the Metal5 straps. Each strap is centred half a
row off the followpins, which leaves about 0.6 um between a strap and the Metal5
landing of the nearest stack. A strap laid over or next to a followpin blocks
every stack along that row, and pdngen then stops with "Unable to repair all
channels" (runs 001 and 006). For the same reason the SRAM grid's halo is 1 um, half
the 2 um by which rows are cut back from the macros. At 2 um the followpin of
the first row beside a macro lost all its stacks over the column and fed its
cells along Metal1 from the corridor.

Over each SRAM, Metal5 straps 2 um wide run east-west at a 12 um pitch, cross
the macro's VDD!, VDDARRAY! and VSS! pins on Metal4 and meet the TopMetal1
straps. The 12 um pitch is below the shortest supply pin span, 19 um of
VDDARRAY! on the 64x64 macro, so every pin is crossed in either orientation.

Cells added after the floorplan (lockup latches and their ties, port buffers,
repair and hold buffers, antenna diodes) come without supply connections. The
flow runs global_connect after scan stitching, after global placement and
resizing, after the clock tree's timing repair and after both routing steps.

The limit is a static drop of 3% on each rail at 120 MHz, so the grid is held
to 2.8% at 115.2 MHz. The drop is computed with the top layer as the source
and a fifth of the inputs toggling each cycle. Run 003 left about 15,000
buffers off the supply nets, so its figure counted neither their current nor
the unconnected rows beside the macros. The figures of run 006 are taken on
the placement of run 003 with every cell connected and the grid rebuilt.

==============================  ==============  =====
Figure                          Value           Run
==============================  ==============  =====
power, slow corner              249 mW          003
static drop VDD / VSS           1.01% / 0.83%   003
same, every cell connected      4.31% / 0.94%   006
new grid, every cell connected  0.99% / 0.94%   006
power, slow corner              246 mW          007
static drop VDD / VSS, placed   0.87% / 0.62%   007
==============================  ==============  =====

Clock plan
----------

The clk pin sits at the middle of the north edge, and the tree's root is in
the corridor below it. Leaves drive at most eight sinks, the Liberty fanout
limit, and the root is buffered every 100 um. The SRAM clock pins are held
back from the tree builder and hung afterwards on buffers, one for each group
of four macros, fed from the tree net whose arrival puts the macros 0.4 to
0.6 ns ahead of the mean register arrival at the slow corner. An SRAM read
binds more than its address and write data, which have time to spare. Each
group's tap is moved by its measured error until the group is within 0.05 ns
of 0.5 ns. Every SRAM came out 0.448 to 0.561 ns ahead on the scratch
design (run 004) and 0.437 to 0.571 ns ahead on the block (run 005). In run
007 the group of the detection list and grid banks 0 to 2 averaged 0.400 ns,
inside the group tolerance, while banks 1 and 2 alone were 0.389 and 0.382 ns
ahead. The constraints are read again once the tree exists, so that port
budgets count from the mean clock arrival, and timing repair follows.

The register port's flip-flops take clk through the test clock mux in shift.
The flow times them on reg_clk with the mux's clk input cut, so the tree
builder finds no register behind that input and balanced it as a sink of its
own, with a chain of about 30 delay buffers ahead of it: the flip-flops came
2.9 ns after the mean in shift (run 013). After the tree the mux's clk input
is moved to the tap whose slow-corner arrival, plus the mux and the port's
own tree measured on reg_clk, lands them on the mean register arrival, and
the delay buffers left without a load are removed. In run 017 the input
moved from 5.18 ns to 2.46 ns, 0.02 ns from the wanted 2.44 ns, and 27 delay
buffers went.

Placement
---------

The channels are dead ends for routing. A net with cells in two channels of
one column has no vertical layer over the macro pair between them, so it has
to leave one channel by its mouth and enter the other, and global route counts
every such net that it takes straight across the pair as overflow. With the
placer free to use the whole channel, run 007 had about 490 such nets in each
column, and up to 284 of them crossed one height of the west column.

The logic is kept near the mouths instead. A soft placement blockage covers
the outer part of each channel, from the core edge to 500 um short of the
corridor, so the global placer leaves it empty, while repair buffers and tie
cells may still be put there. The blockages take 0.47 mm2. The mouth is a
balance between two limits. With 300 um mouths (0.80 mm2 of blockage) the
cells filled about 72% of what was left, and a third of the corridor stood
above 70% in 50 um bins (run 012). With 680 um mouths global route did not
converge after the tree (run 014), because more of the cross-channel nets
then run over the columns. At 500 um, the 50 um bins above 70% fall from 443
to 110 on the placed database and global route converges with no overflow
(run 013). The detailed router's first passes leave the same count either
way, and its remaining violations gather in the corridor beside the parent
table, where the cells are sparse and the wires crowd (run 013). An open strip at the
core edge was tried and dropped, because the placer filled it with unrelated
logic (run 009 spread one tracker divider stage from the west edge to the
corridor).

A net with loads in the mouths of two or more channels of one column is
split after global placement: each channel's loads get a buffer on the
corridor edge at that channel's mouth, so that the net runs in the corridor
and each branch stays in its channel. In run 012 this split 147 nets with 262
buffers. It made no measurable difference to global route with the earlier
layer shares (15,318 tracks of overflow after two passes against 15,420), and
it is kept because it costs little and keeps the branches out of the columns.

The global router's capacity was the real limit. With 0.65 of Metal2, 0.50 of
Metal3 and 0.15 of Metal4 and Metal5 held back, it left about 7,000 tracks of
overflow after 30 passes (runs 009 and 010). Holding back 0.30, 0.20, 0.05 and
0.05 routes the placement with none in under two minutes, and after the tree
the same shares left about 80 tracks at the mouth of the north-east channel,
which 0.10 on Metal3 removes (run 012).

The SRAMs' fixed inputs (byte masks, BIST inputs and A_DLY) are driven by tie
cells. The placer pulls them to the edge of the keep-out, up to 800 um from
their pins, so after global placement each tie that feeds one macro is put
back in front of its pin and legalized there.

The label unit's union-find engine decides from the parent entries it has
just read whether its result queue's head is done, and the queue's pop,
count and entry clock-gate enables follow in the same cycle, from the
accumulator's copy registers by the east memories. Left alone, the placer
spread the queue's registers along the north edge, where the die had room,
though nothing north of them connects to them, and that path crossed the
die twice (-2.134 ns at global route, run 035). Before the first global
placement the queue's 807 registers and clock gates are set as a block at
half density, 640 x 160 um, 258 um north of the parent table, one bit of the
four entries side by side; the placer builds the engine and the rest round
them, and the block is released to the later stages after global placement.
The global placer also times each clock gate's clock pin early by the delay
of the subtree it drives (0.45 + 0.12 log2(sinks / 8) ns, fitted on run 035's
tree), which its ideal clocks otherwise hide. With both, the tree's repair
ends at -0.011 ns on one endpoint and global route at -0.732 ns on 20 (run
037). Fences for the engine and the queue were tried first: an inclusive
region was ignored, and exclusive ones made global placement diverge (run
036).

Scan
----

Every flip-flop is replaced by its scan twin before the power grid is built.
After the first global placement the flip-flops are split by position into
six slabs of equal count, west to east, and each slab is stitched north on its
west half and back south on its east half, in serpentine bands of eight rows,
so that each chain starts at its scan_in pin and ends at its scan_out pin on
the south edge. The register port's flip-flops, which take clk through the
test clock mux in shift, form one run at the north end of the chain whose
slab holds them, with a lockup latch on each side. No chain ends on a
synchroniser's first stage. The last flip-flop of each chain drives scan_out
in functional use, so it must be one that reset sets: about one flip-flop in
seven has a reset, and the nearest to the chain's end whose name is a control
state's (state, phase, valid, busy, count) among the last 500, or else the
nearest with a reset, is moved to the end. In run 013 every chain ended on a
datapath flip-flop without reset and the four-state check saw all six
scan_out pins unknown after reset; in run 017 the chains end on such
flip-flops as the output unit's object count and the tracker's phase flag,
and the check passes on the netlist after the tree.

=============================  ===================  =====
Figure                         Value                Run
=============================  ===================  =====
scan flip-flops                11,396               007
chain lengths                  1,899 to 1,900       007
behind the test clock mux      75                   007
=============================  ===================  =====

Checks
------

The floorplan check (scripts/check_floorplan.py) reads the placed database,
the synthesized database and the flow settings, and fails on any departure
from this page: utilization and aspect from the synthesized netlist, macro
orientation, column, order and pairing, channel heights and back-to-back
keep-outs, the parent table in the corridor, pin edges and layers, supply
pins on TopMetal1 only, no signal above Metal5, no TopMetal2, and, once scan
exists, six chains from scan_in to scan_out within 5% of each other. The
test case floorplan_bad turns grid bank 0 to R0 in a copy of the placed
database and expects the check to fail.
