R6: scan stitching and the clock tree (stopped in repair)
=========================================================

``make cts`` at commit 28db9f9 rebuilt the flow through placement, stitched
the chains and built the clock tree. The run was stopped during the tree's
timing repair, so no ``7_cts.odb`` was written and the figures below are from
the stage reports before repair.

Stitching gave 16 chains of 715 or 716 flops on clk and one of 100 flops on
ring_clk, about 1.3 to 1.4 mm of chain wire each, in 96 s.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - TNS SS
     - hold FF
     - cells
   * - 6_scan
     - -50.0 ps
     - -2,346 ps
     - -13.6 ps
     - 57,040
   * - 7_cts, tree built
     - -92.5 ps
     - -16,494 ps
     - -63.7 ps (TNS -34.7 ns)
     - 59,833

The nine macros were taken off the clock nets and hung on leaf buffers of the
register tree. Register arrivals spread from 373.7 to 479.3 ps; the balancing
pass added 764 delay buffers to bring the early registers to 434.1 ps, so the
tree inserts about 0.45 ns, and 2,793 cells are in the tree. That insertion is
large against the plan, and the early registers are what limits hold. The
worst setup path is again the output tag loop of R2.

Not done: setup and hold repair after the tree, routing, and the port
register skew measurement (``tests/measure``) on this database.
