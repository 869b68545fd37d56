R8: the output cache mapped for 550 ps
======================================

A side run of the R7 netlist through placement, with ``flow/synth.tcl``
mapping ``scu_ocache`` at a 550 ps target and the rest at 900 ps
(committed as 5572064). At the block-wide target ABC had built the
accumulate's 32-bit adders as carry chains: the path from the row macros'
read data (240 ps after the clock at SS) through the add to their write data
held 16 two-level carry gates.

.. list-table::
   :header-rows: 1

   * - run
     - setup SS, placed
     - TNS SS
     - cell area at synthesis
   * - R7
     - -39.4 ps
     - -2,434 ps
     - 11,976 um2
   * - R8
     - -10.9 ps
     - -52.7 ps
     - 11,981 um2

The worst path of R8 is again the accumulate, now from ``result_last`` of the
MAC array through the add (-10.9 ps with ideal clocks).
