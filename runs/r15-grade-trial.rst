R15: first trial of the 8533 grade to global route
===================================================

R15 ran the grade's settings of 60a8448 (``grade/8533.patch``: the 937.5 ps
clock and what follows from it in the functional SDC, synthesis targets of
840 and 500 ps, a 20 ps setup margin and LVT scan flops) in a scratch copy of
the tree, with the pins still placed by the placer, through global route on
8 threads. It was a trial to judge the settings before a route was started,
so it was not routed.

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, SS (ps)
     - setup TNS, SS (ps)
     - hold WNS, FF (ps)
     - R14 at 1 GHz, setup WNS (ps)
   * - placement
     - +11.3
     - 0
     - -13.8 (before the tree)
     - +0.2
   * - tree built, before repair
     - -59.5
     - -8,912
     - -55.9
     - -66.8
   * - tree, after repair
     - -13.1
     - -23
     - +14.6
     - -9.0
   * - global route, before repair
     - -57.1
     - -2,764
     - +2.0
     - -45.3
   * - global route
     - -51.8
     - -86
     - +11.9
     - -16.6

Placement met the 20 ps margin but on 23 endpoints, with 72.9% RVT, 20.7%
LVT and 6.4% SLVT cells, and repair gave 285 flops the LVT flavor. Synthesis
with the tighter targets gave nearly the same netlist (11,985.8 against
11,985.3 um2), so the slack came from repair and placement at the grade's
clock.

Global route repaired to +20.0 ps and then lost it in the hold repair and the
reroute that follows it. Four endpoints failed at the end of the stage:

.. code-block:: text

   fail: -52.1 u_sched.miss_reserved[7]/QN -> u_axi.fill_hold_line[10]/D
   fail: -17.7 u_mac_array.result_last/QN -> u_ocache.g_macro[3].u_rows.u_macro/wdata_in[26]
   fail: -13.3 u_ocache.wb_valid/QN -> u_ocache.g_macro[1].u_rows.u_macro/wdata_in[62]
   fail:  -1.9 u_mac_array.result_last/QN -> u_ocache.g_macro[3].u_rows.u_macro/wdata_in[31]

The worst is one net: an RVT ``NOR2x1`` drives 19.5 fF at 311 ps of slew,
and the ``AO21`` behind it takes 101.5 ps. The closure ECO swaps such a
driver first. Hold at FF stood at +11.9 ps, and R14 lost 10 ps of hold from
global to detailed route, which would have left the grade's routed block
near zero. A hold repair in the closure ECO inserts buffers, and inserted
cells mean that the ECO routes the whole block again (over two hours).

Fix
---

44a8910 raises the hold margin of the tree and global route stages from 15
to 25 ps for the grade, and R16 runs the grade from a clean clone with pins
from ``flow/pin_places.tcl``.

Not checked
-----------

R15 placed its pins with the placer, so its pins differ from release 1.0's.
No detailed route, extraction or sign-off ran on it.
