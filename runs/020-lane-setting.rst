020 Gating lanes from the first synthesis
=========================================

The whole RTL was synthesized by the flow (ABC area script, buffers from
synthesis left out of the count, tie cells too) once for each accepted lane
setting, with ``VERILOG_TOP_PARAMS`` choosing ``GATING_LANES``::

    lanes 1: logic 69,951  flip-flops 11,076
    lanes 2: logic 74,412  flip-flops 11,460
    lanes 3: logic 79,024  flip-flops 11,880

=====  ============  ==========  ===========================
Lanes  Logic cells   Flip-flops  Full frame, model (budget)
=====  ============  ==========  ===========================
1      69,951        11,076      11,931 (13,192)
2      74,412        11,460      7,838 (9,096)
3      79,024        11,880      6,559 (7,730)
=====  ============  ==========  ===========================

Every setting is more than twice the planned 33,000 cells. The tracker came
out at about 29,000 to 36,000 cells against 13,000 planned, and the clustering
units at about 31,000 against 15,500, mostly in the nine grid-bank insert
engines and compare units and in the label unit's result queue and union
engine. Nothing was cut to reach a size. One lane is the setting nearest
33,000, so ``GATING_LANES`` is 1, and a full frame then meets its budget with
1,261 cycles to spare.

The frame figures are the model's from before the timing changes that
followed placement run 003. After them the label phase takes longer and the
workload's worst frame is 12,187 cycles (bench ``workload``).

Each lane adds about 4,000 to 4,600 logic cells, of which about 3,000 are the
lane's own pipeline and the rest the wider grid-port selects.
