R5: placement of record
=======================

``make place`` from a clean build at commit 8ec977d gives the same setup
figures as R2, and two clean builds gave identical setup figures at 8 threads.

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - FF
   * - clk setup, func
     - -39.7 ps (TNS -1,101 ps)
     - +303 ps
   * - hold, func
     - +37.2 ps
     - -13.8 ps (TNS -2,531 ps), before the clock tree
   * - ring_clk setup
     - +1,454 ps
     -
   * - shift setup
     - +6,456 ps
     - +6,699 ps
   * - hold, shift
     - +37.4 ps
     - -13.6 ps, before the clock tree

Placed utilization is 56.6% (cells, taps and macros over the core). The
floorplan and scan target check passes on this database, and the chain check
reports that the chains are not stitched yet. On a copy with one feature bank
turned to MY it failed as it should::

  FAIL  feature-banks  stacked 1, channel 12.00 um, pins away from the channel: u_fcache.g_bank\[1\].u_bank.u_macro (MY)
  [ERROR FLW-0020] check_floorplan: 1 checks failed

Hold is repaired after the clock tree. The output tag loop of R2 is the open
timing item for closure.
