R1: trial placement on an RTL snapshot
======================================

The flow was first run on a copy of the RTL taken while the last units were
being finished, in a scratch folder. It reached detailed placement with a
setup WNS of -1.5 ps at SS.

Two faults of the flow showed in the placed netlist. ``repair_timing`` had
swapped flops to SLVT and to ``SDFHx4_ASAP7_75t_SL``, although flops must stay
RVT, and the scan swap had turned the reset synchronizers' flops into scan
flops, which have no asynchronous reset. LVT and SLVT flops, scan flops and
clock gates are now kept out of every stage, and the swap skips
``u_core_reset`` and ``u_ring_reset``.

A trial static IR analysis on this placement (OpenROAD ``analyze_power_grid``
at SS, fed on the M9 straps, macros at 3 and 2 mW, cells at 10% activity,
39.7 mW) gave a worst drop of 1.60% on VDD and 1.85% on VSS against the 3%
limit, at the east output macros and the weight clock gates, both under an M7
channel where no M5 to M8 via stack may stand. This is the flow's own estimate,
not signoff's ``ir`` check.
