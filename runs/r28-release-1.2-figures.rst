R28: release 1.2's database built again, for the integration notes
==================================================================

R28 builds release 1.2's hand-off database (``build/scu_eco1/final.odb``,
Functional ECO 1) again from the repository and reads from it the figures
that *SCU integration notes* gives for the 1 GHz grade: the clock arrivals,
the scan chains, the worst places of the static drop and the endpoints that
the hand-off check leaves unconstrained in the shift mode. It is a
measurement run on the working checkout at 8e98fe4, with an empty build
folder at the start, not a release run. No RTL, constraint, flow, test or
layout script changed for it.

Build
-----

``make eco1 build/scu_eco1/final.v`` started at 14:08 UTC on 2026-12-27 and
ended at 18:09:43 UTC. It built release 1.0's closed block on 8 threads, its
Vt recovery ECO and Functional ECO 1 on 14 threads, as in R25. The stage
times from the ``times.txt`` files:

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
   * - synthesis (patched tree, then ``scu``), floorplan, power grid
     - 61 and 55, 28, 18
   * - global placement, placement
     - 288, 412
   * - scan, clock tree, global route
     - 93, 341, 420
   * - detailed route (8 threads)
     - 6,797
   * - closure ECO, finish
     - 294, 142
   * - Vt recovery ECO
     - 750
   * - ECO patch, scan, route
     - 67, 26, 1,008
   * - ECO repair, hold, close, finish
     - 1,629, 953, 1,004, 118

``make eco1-gds`` then wrote ``final.gds``. For a later comparison, the md5
sums of the outputs:

.. code-block:: text

   13a91b9dee8d54bfd110797a15353039  build/scu_eco1/final.def
   60561132321f28e2c78e5d40e2ac84a1  build/scu_eco1/final.v
   40a877aa8ee2aff47c008a373c7ac13c  build/scu_eco1/final.odb

Same database as R25's
~~~~~~~~~~~~~~~~~~~~~~

R25's database was not at hand, so it was not compared byte for byte. Two
readings tie R28's to it:

- ``make eco1-picture`` drew ``build/scu_eco1/reports/final.png`` from R28's
  ``final.def``, and ``cmp`` finds it equal to ``runs/scu_eco1.png``, which
  R25 drew from its own ``final.def`` (the picture marks every placed cell
  by its flavour and the ECO's cells by name).
- ``signoff run signoff/scu_eco1.toml --release -j 12 --out
  build/r28-signoff`` printed
  ``SIGNOFF PASS scu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults``.
  ``record`` passed 17 of 17 items against R25's rows of
  ``runs/signoff.csv``, and each of the 15 figures in ``report.json`` equals
  its row at the file's precision (setup 0.005101 ns, hold 0.007037 ns,
  power 82.6071 mW, 52,542 synthesis cells, 49,420 timed endpoints, wire
  480,114 um and so on). ``lock`` passed here, where R25's clone had no lock
  to compare (29 passed there).

Clock arrivals
--------------

The table of *SCU integration notes*, Clocks, is read from that sign-off
run: the mean, earliest and latest are taken over the ``sink`` lines of
``timing/func/<corner>/sta.tsv`` (one per register clock pin, macros and
clock gates left out), and the last column is the ``clocks`` check's
``port_skew/func/<corner>/<clock>`` item. The lines were summed with this
command, run in ``build/r28-signoff/timing/func``:

.. code-block:: sh

   for c in SS TT FF; do awk -F'\t' -v c=$c '$1=="sink"{n[$2]++; s[$2]+=$4;
     if(!($2 in mn)||$4<mn[$2])mn[$2]=$4; if(!($2 in mx)||$4>mx[$2])mx[$2]=$4}
     END{for(k in n) printf "%s %s n=%d mean=%.1f min=%.1f max=%.1f skew=%.1f\n",
     c,k,n[k],1000*s[k]/n[k],1000*mn[k],1000*mx[k],1000*(mx[k]-mn[k])}' $c/sta.tsv; done

.. list-table::
   :header-rows: 1

   * - clock, corner
     - registers
     - mean (ps)
     - earliest (ps)
     - latest (ps)
     - skew (ps)
     - port registers from the mean (ps)
   * - ``clk`` SS
     - 11,639
     - 322.3
     - 297.6
     - 421.4
     - 123.9
     - 17.4 of 756, at ``u_pair_in.spare_out_row[12]``
   * - ``clk`` TT
     - 11,639
     - 241.3
     - 223.5
     - 314.2
     - 90.7
     - 22.1, the same register
   * - ``clk`` FF
     - 11,639
     - 197.1
     - 179.8
     - 255.5
     - 75.7
     - 25.5, the same register
   * - ``ring_clk`` SS
     - 102
     - 166.6
     - 162.3
     - 171.0
     - 8.7
     - 4.4 of 96
   * - ``ring_clk`` TT
     - 102
     - 120.1
     - 116.5
     - 122.1
     - 5.5
     - 2.2
   * - ``ring_clk`` FF
     - 102
     - 95.7
     - 92.6
     - 97.1
     - 4.5
     - 1.5

The SS row gives the figures that R25's probe read (mean 322.3 ps, earliest
297.6, latest 421.4 at ``u_cfg.g_counter[0].count[17]``, skew 123.9, and 75.7
at FF), and the sign-off's ``clock_latency_ns`` and ``clock_skew_ns`` are
0.32234 and 0.12385 ns. 11,639 registers on ``clk`` are the 11,635 scan
flops of the 16 core chains and the four flops of the core reset
synchronizer; 102 on ``ring_clk`` are the ring chain's 100 and the two of
the ring reset synchronizer.

The reading was checked against the table that it replaces.
``signoff run signoff/scu_vt.toml --only clocks -j 2 --out
build/probe-vt-clocks`` on R28's ``scu_vt`` database (release 1.0's hand-off)
passed 16 of 16 items, and the same sums of its ``sta.tsv`` give 11,495 and
102 registers, ``clk`` 308.4 / 281.9 / 338.5 / 56.6 ps at SS, 230.7 / 207.0 /
255.2 / 48.3 at TT and 188.4 / 166.2 / 216.3 / 50.1 at FF, ``ring_clk``
156.7 / 153.8 / 159.5 / 5.7, 113.3 / 112.0 / 116.5 / 4.6 and 90.6 / 87.8 /
94.0 / 6.2, with port registers 20.0, 24.5 and 27.9 ps (753 of them) and
2.9, 3.2 and 3.4 ps (96): the R11 figures of the old table, as rounded there.

Static drop, power, slack
-------------------------

From the same sign-off run:

- ``ir``: VDD 1.7473% (12.2 mV) at ``u_ocache.g_macro[1].u_rows.u_macro``
  (186.332, 81.216), VSS 1.854% (13.0 mV) at
  ``u_ocache.g_macro[3].u_rows.u_macro`` (186.332, 47.232): output macros 1
  and 3 at the east edge, as in R11. Both are estimates (macro powers from
  the specification).
- ``power``: 82.61 mW on the workload at TT.
- ``slack``: setup +5.101 ps at SS, ``product_q[3]`` to ``sum[18]`` in
  ``u_mac_array.g_band[2].g_column[1]``; hold +7.037 ps at FF,
  ``partial_sum_q[2]`` of ``u_mac_array.g_band[3].g_column[0]`` to the
  ``SI`` of ``u_ocache.g_tag[82].tag[15]``. Neither path touches a macro.

Scan chains
-----------

``make eco1-scan-shift`` (``tests/scan_shift`` on ``final.v``): 11,735 of
11,735 scan flops on chains; chains 2, 7 and 11 hold 728 flops and do not
invert, the other 13 core chains hold 727 and invert, and the ring chain
holds 100 and does not invert; 17 passed, 0 failed. Release 1.0's chains 2,
7 and 11 held 719 flops and inverted, and the others 718, so the 9 flops
that the ECO added to every core chain turned each chain's polarity. The
ECO's scan stage log prints the same lengths before and after
(``patch_scan: clk chains of ...``).

Hand-off views
--------------

``make handoff handoff-check`` on R28's database: 55 passed, 0 failed, and
the self-test passed, in 458 s. It ran without a reference abstract, so the
pin comparison with release 1.0 was not made in that run; ``scu_shift.sdc``
leaves 6,410 endpoints unconstrained behind the kit's clock gates (6,270 in
release 1.0), and ``no M7 drawn in the 9 channels (3676 M7 shapes in the
layout)``. A second run wrote release 1.0's abstract from R28's ``scu_vt``
(``make HANDOFF=build/reference-1.0 HANDOFF_SOURCE=build/scu_vt
build/reference-1.0/scu.lef``, 886 signal pins) and ran ``make handoff
handoff-check`` again with ``HANDOFF_REFERENCE_LEF`` set to it, as ``make
signoff`` does: 58 passed, 0 failed, 888 of 888 reference pins equal on
direction, use, layer and rectangle, the die 191.592 x 128.520 um at the
origin as the reference's, and the self-test passed, failing a moved pin
(``pair_valid``) and a missing pin (``m_axi_rdata[7]``) against the check
and against the reference (236 s).

Not run
-------

The lockstep, four-state, hit latency and ``tests/measure`` checks of
``make eco1-checks`` were not run in R28; R25 ran them on the same
database. The 8533 grade was not built.
