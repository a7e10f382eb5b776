040 Where the area goes, and whether a bounded assignment and label can fit
===========================================================================

Run 039's greedy assignment with a bounded phase fills 0.616 of the core that
the first freeze's outline fixes, and the flow's floorplan step allows
0.56 +/- 0.01. Run 040 measures where main's logic area is, and how much of
it can be saved without changing any function or cycle count.

Method
------

The flow's own synthesis scripts were run flat, as CI runs them, and with
``SYNTH_HIERARCHICAL=1`` for a split by unit. Cells are counted the way
``flow/scripts/outline.tcl`` counts them (buffers and ties aside); the flat
figures reproduce its line for main (76,333 cells, 0.5622). The hierarchical
netlist is 8.5% larger than the flat one, so unit figures compare units with
each other. Flip-flops are 49% of main's logic area; the smallest flip-flop
is 48.99 um2, about seven NAND2 cells.

Main by unit
------------

=================================  =======  ==========  =========  ========
Unit (hierarchical)                Cells    Flip-flops  um2        Of core
=================================  =======  ==========  =========  ========
neighbour search                   26,068   3,355       366,594    0.081
label                              9,841    1,467       142,461    0.032
accumulator                        8,095    970         115,488    0.026
tracker filter                     18,824   2,750       278,117    0.062
tracker gate (lane 51,716 um2)     6,384    598         77,181     0.017
tracker assign                     9,712    1,394       141,160    0.031
tracker coding and top             4,508    281         54,436     0.012
ingest, registers, output, frame   4,883    940         81,918     0.018
total                              88,327   11,755      1,257,463  0.279
=================================  =======  ==========  =========  ========

In the label unit the union engine takes 61,563 um2, the result queue 55,470
(71% of it flip-flops) and resolve 21,854. The total also holds the top
level's few cells.

The lean assignment adds 147,382 um2 in the lane (its 63-entry sorted list
about 71k of flip-flops, the insertion logic 59k, the write-out select 17k)
and 112,685 in the assign unit (the per-track heads 1,728 flip-flops, about
85k, and the head loading, digit minimum and taken lookups 134k of logic).
Both must stay in flip-flops, because every cycle compares or takes a
minimum over all their entries. Flat, the lean RTL fills 0.6145 and grows
main by 240,542 um2 (0.053 of the core).

Savings that keep every cycle
-----------------------------

Five were built and measured; the bench passes 16 of 16 with each, with the
same frame cycles. The grouped reciprocal equals the original on every count
from 0 to 1,023 and about 37,000 random ones; the filter changes were run in
lockstep with the original for 400 predict and update phases with no output
differing in any cycle. Each of these checks was seen to fail on a mutant.

===  ======================================================  ========  =====================
No.  Change                                                  um2       Risk
===  ======================================================  ========  =====================
1    centroid reciprocal with one register set per three     13,920    low
     stages (a count enters at most every third cycle)
2    neighbour windows formed one stage later from the       3,920     low
     offsets
3    filter phase-4 and phase-5 results share registers      8,300     sum paths 1.5 to 1.9
                                                                       ns slower unplaced
4    filter pack registers dropped                           8,800     +3.10 to +2.04 ns
                                                                       unplaced at the track
                                                                       memories' data pins
5    birth candidate in one register stage                   8,400     rests on the held
                                                                       flags being steady two
                                                                       cycles before update
===  ======================================================  ========  =====================

Together they take main from 0.5622 to 0.5524 (flat, 43,838 um2), and the
lean RTL with 1 to 4 to 0.6063. Five more candidates were estimated, not
built, at about 40,000 um2 together (a shared binning unit, one injection
flip per grid bank, the gate control's delay lines, the centroid multiply on
a filter multiplier). Registers cannot move into an existing SRAM, because
the memories are full or busy in the phases that need them.

Conclusion
----------

About 0.02 of the core can be found this way. The lean assignment alone
needs 0.053, and with run 038's estimate for a label bound (about 10,500
cells, 0.030 to 0.035) the two need 0.076 to 0.081 to reach 0.57. Within the
fixed outline both cannot fit; main alone cannot take the savings either,
since below 0.55 the same floorplan check stops the flow. The changes are
kept as ``runs/040-area-savings.patch`` (1 to 5, applies at 41af6ce, bench
16 of 16 there) for the freeze that will need them.

Not run: placement, repaired timing or a floorplan run of any prototype,
coverage, mutants, equivalence and the gate-level bench. Slack figures above
are unplaced and unrepaired, where the whole design's worst is -32.4 ns, so
only the change per register group means anything.
