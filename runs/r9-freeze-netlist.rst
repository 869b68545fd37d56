R9: the frozen netlist to global route
======================================

``make gds`` at commit 5c67b03: the frozen RTL (the registered feature bank
grant of review row T1 on top of the skid), the output cache mapped for
550 ps, and the outline fixed at 189.432 x 126.360 um. It reached global
routing and was stopped in detailed routing, because a draft sign-off run on
``8_grt.odb`` showed that the split port bits of the netlists kept the
gate-level simulation from building (run R10).

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - TNS SS
     - hold FF
     - cells
     - cell area
   * - 5_place
     - -0.3 ps
     - -0.3 ps
     - -13.8 ps
     - n/a
     - n/a
   * - 7_cts, tree built
     - -55.1 ps
     - -7,140 ps
     - -46.9 ps
     - 58,129
     - 9,522 um2
   * - 7_cts, repaired
     - -2.2 ps
     - -6.4 ps
     - +14.1 ps
     - 62,159
     - 9,828 um2
   * - 8_grt, before repair
     - -43.2 ps
     - -6,796 ps
     - -24.3 ps
     - 62,159
     - 9,828 um2
   * - 8_grt, repaired
     - -2.9 ps
     - -20.6 ps
     - +9.9 ps
     - 62,620
     - 9,868 um2

The tree put the registers between 329 and 377 ps after balancing (482 delay
buffers), and hold repair took 4,010 buffers after the tree and 435 at global
route. Global routing had no overflow (M2 52%, M7 1.2%).

The draft sign-off run on ``8_grt.odb`` passed structure, crossings (once the
ring handshake, the resets and the unread inputs were listed) and equiv. gatesim
could not build either netlist (``the synth netlist lacks the RTL's ports
pair_data, m_axi_awid, ...``) and rtl reported 1,392 differences in the
partial products of band 1 (see R10).
