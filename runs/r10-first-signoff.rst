R10: the frozen netlist routed, and the first whole sign-off run
================================================================

``make gds`` at commit 695563e (R9 with the ports kept as buses), then
``flow/finish.tcl`` and ``flow/gds.py`` by hand at f091457, and
``signoff run signoff/scu.toml --record``. The stages up to global routing
gave R9's figures to the picosecond, because only the port names changed.

Detailed routing took 100 minutes on eight threads and ended with two
markers after 64 iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 18313.    (first pass)
   [INFO DRT-0199]   Number of violations = 2114.
   [INFO DRT-0199]   Number of violations = 1332.
   [INFO DRT-0199]   Number of violations = 43.
   [INFO DRT-0199]   Number of violations = 2.        (passes 6 to 64)
   violation type: Metal Spacing
     srcs: inst:u_fcache.g_bank\[2\].u_bank.u_macro net:u_fcache.bank_data\[0\]
     bbox = (47.1360, 67.4400) - (47.1600, 67.4880) on Layer M4

Both markers sit where a feature bank's pins meet the bank stacked right on
top of it: banks 0 and 2 (and 1 and 3) abut at y = 67.15 um. The stage stopped
on them and make deleted ``9_route.odb``, so the database was kept by a hard
link, and the stage now leaves the markers to sign-off (8752114). The first
sign-off run also showed that ``global_connect`` passes over the tree's
dont_touch cells (fixed in ``flow/finish.tcl``, f091457) and that the bench
judged ``pair_ready`` before the first reset had acted (3317702).

First whole run (``SIGNOFF FAIL``, 20 checks passed):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack, func
     - setup +1.1 ps at SS, hold +6.1 ps at FF
   * - slack, shift
     - setup +6.32 ns; hold -85.4 ps at SS on 116 ring_clk to clk paths
   * - clocks
     - pass; insertion 304 ps at SS, skew 54 ps, port registers within 31.6 ps, slew 58 ps
   * - electrical
     - 8 pins over the 320 ps slew limit at SS, worst ``scan_out_buffer_6/A`` 360 ps
   * - sdc
     - no ``[[timing.port]]`` gave the scan ports' functional budgets
   * - gatesim, equiv, crossings, structure, lvs, power
     - pass; 82.5 mW on the workload
   * - rtl
     - 1,392 differences in band 1's partial products, all that are shown at cycle 0
   * - routing
     - the two M4 markers above
   * - drc
     - 98 of M6.W.2 and 14 of V7.M7.EN.1, at the power stacks
   * - ir
     - 3.00% on VDD and 4.62% on VSS, at the output row macros

The shift SDC then took the functional mode's treatment of the crossings
between clk and ring_clk, and the configuration the scan ports' functional
budgets. The whole run was repeated with ``--record`` (slack then passes in
both modes, hold +6.1 ps at FF in shift too), and once more with the misses
in ``signoff/pending``:

.. code-block:: text

   SIGNOFF OPEN scu (not signed off): 24 passed; open: rtl, routing, ir, drc, electrical

The own checks on this database: ``tests/scan_shift`` 17 chains of 11,591
flops pass (and fail on a chain cut at one SI pin), ``tests/four_state``
passes, and ``tests/measure`` passes utilization (55.9% placed), the Vt mix
(5.4% SLVT, 74.5% RVT of 62,620 cells) and the port-register skew at three
corners (within 10.6 ps of the mean).
