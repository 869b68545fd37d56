R4: stronger timing-driven net weights (not adopted)
====================================================

Global placement was repeated from R2's power grid database with
``-timing_driven_net_weight_max 5`` and ``-timing_driven_nets_percentage 20``
to see whether the output tag loop of R2 could be pulled together.

.. list-table::
   :header-rows: 1

   * - figure
     - R2
     - R4
   * - WNS at 4_gpl
     - -487 ps
     - -487 ps
   * - WNS placed
     - -39.7 ps
     - -39.7 ps
   * - TNS placed
     - -1,101 ps
     - -1,117 ps

The loop's length is set by the logic depth and the two macro groups it joins,
not by net weights, so the stock weights stay.
