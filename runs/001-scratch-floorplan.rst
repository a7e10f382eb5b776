001 Scratch floorplan and placement
===================================

The floorplan, macro, pin, grid and scan scripts were first run on a scratch
top with the block's ports, the 16 SRAM wrappers under the same unit names and
about 22,000 logic cells, while the RTL was still being written. The scratch
design is not part of the project.

The first power grid carried Metal5 straps over the whole core as well as over
the SRAMs. pdngen stopped on it::

    [WARNING PDN-0178] Remaining channel (794.4000, 150.9800) - (2202.2400, 170.3200) on Metal1 for nets: VSS, VDD
    [ERROR PDN-0179] Unable to repair all channels.

The core straps were dropped. The followpins now meet the TopMetal1 straps
through via stacks, and Metal5 straps are kept only over the SRAMs, where they
cross the macros' Metal4 supply pins. This also leaves Metal5 to signals in
the corridor and the channels, where it is the only horizontal layer above
Metal3.

The first placement had the global-route layer adjustments (0.65 on Metal2,
0.5 on Metal3, 0.15 above) set at the floorplan, where the placer reads them.
It was stopped during routability-driven placement and the adjustments were
moved to the global-route hook, with a flat 0.05 left for the placer. The
second placement finished in 6.4 minutes. The placer's congestion estimate
still reports about 42% of its tiles overflowed, which matches the share of
the core under macros, where the estimate spreads each net's demand over its
whole bounding box and only Metal5 is free.

=========================  ==============
Figure (scratch design)    Value
=========================  ==============
core                       2194.56 x 1372.14 um
utilization                0.560
scan chains                452 to 453 flip-flops
placed WNS at 8.68 ns      -0.447 ns
placed WNS at 8.333 ns     -0.784 ns
static drop, VDD / VSS     0.72% / 0.69% (106 mW, slow corner)
=========================  ==============

The floorplan check passed on this database and failed, as it should, on a
copy with grid bank 0 turned from MX to R0 (orientation, pairing of both
channels around it, and an overlap with bank 1).
