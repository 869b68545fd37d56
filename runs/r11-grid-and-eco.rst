R11: stronger grid, bank gap and closure ECO, from a clean clone
================================================================

``make signoff SIGNOFF_JOBS=8`` in a fresh clone of commit 62b5445, on eight
threads. It stopped twice and was restarted in the same clone after a fix
was pulled, so stages whose inputs had not changed were kept by their input
hashes:

- The tree stage crashed in a ``repair_design`` added after the scan chains
  are reordered (signal 11 in ``dbNetwork::findFlatDbNet``, on a pin of a net
  that the reorder had removed). The repair moved to global route, now with
  15% slew and capacitance margins (0770714).
- The ECO stage was changed four times before and while the run reached it
  (a192a3d to 48bf200), as told below. The last run took the stage, finish,
  GDS, sign-off (``RECORD=1``) and the own checks at 48bf200.

The RTL is the frozen one. The scripts changed in three places, each for an
R10 miss.

Bank gap
--------

The two feature banks of each stack now stand 3 um apart (two halos). The
two M4 spacing markers of R10, between the facing end pins of abutted banks,
are gone.

Power grid
----------

The R10 stacks from M5 to M8 had 20 rows of cuts under each 1.6 um M8 strap,
so their M6 pads were 0.054 x 1.536 um, against the 640 nm that M6.W.2 allows
across M6. Every stack broke it, and the deck found the 98 markers in the 52
windows that it drew. ``add_pdn_connect -max_rows 8`` gives 0.6 um pads. The
kit's deck on a 30 x 20 um window of the new grid alone found no M6.W.2 and
no V7.M7.EN.1 (its other markers there were cuts split by the window's edge).

Fewer cuts raise the drop, which was already over the limit. Each variant
below was probed on the R10 database with its signal wires removed and the
grid rebuilt, by OpenROAD's ``analyze_power_grid`` with the R10 sign-off
run's instance powers and feed points (one on each M9 strap at y = 1.5,
64.26 and 127.0 um). The probe gave 4.62% and 3.02% for the R10 grid itself,
where sign-off read 4.62% and 3.00%.

.. list-table::
   :header-rows: 1

   * - grid
     - stack rows
     - M5 width (um)
     - M9 pitch of a net (um)
     - VSS drop
     - VDD drop
   * - R10
     - 20
     - 0.12
     - 21.6
     - 4.62%
     - 3.02%
   * - a
     - 8
     - 0.12
     - 21.6
     - 5.07%
     - 3.88%
   * - b
     - 8
     - 0.12
     - 10.8
     - 3.31%
     - 3.34%
   * - c, b with 0.12 um M5 every 1.08 um over the macros
     - 8
     - 0.12
     - 10.8
     - 9.17%
     - 9.22%
   * - d
     - 8
     - 0.216
     - 10.8
     - 2.52%
     - 2.10%
   * - e
     - 8
     - 0.12
     - 5.4
     - 2.62%
     - 2.96%
   * - f (taken)
     - 8
     - 0.216
     - 5.4
     - 1.86%
     - 1.75%

Fed over the whole length of every M9 strap, grid b still dropped 1.86%, so
about half of the drop lay between the feed points and M8. The worst cells
sat in the east third, where the output cache logic is densest and an M7
channel over the east macro column keeps stacks away. The dense macro straps
of grid c cut the core straps in the 12 um channel between the feature
stacks, which left cells there 64 mV from the supply. Grid f adds M5 width,
which global routing barely used (11.5% of M5 in R10, 12.8% in R11), and M9 straps, which
carry nothing else.

Closure ECO
-----------

``flow/eco.tcl`` runs between detailed routing and finish. It extracts the
routed database, swaps to a faster flavor the driver of each slew or
capacitance violator and then the cells of every setup path under the
target, and only for what still fails runs ``repair_design`` and
``repair_timing`` with margins. Vt swaps keep footprint and pins, so they
need no new wire. Anything that changes a wire sends the whole block through
global and detailed routing again.

Three trials on the R10 and R11 databases shaped it:

- An incremental reroute of the 16 nets that four slew buffers touched on
  the R10 database (``global_route -start_incremental``, ``-end_incremental``,
  ``detailed_route``) rerouted every net and had 1,296,221 markers at 60% of
  its first pass. It was stopped.
- ``repair_timing -sequence vt_swap`` stopped with signal 11 in
  ``repairSetup_Legacy``. The swaps are a short loop in the script instead.
- Extraction in the ECO's own session dropped the router's patches from the
  database that it then wrote. Sign-off found 15,473 M2 minimum-area faults,
  12,894 V1.M2.EN.2 markers, corner-spacing faults on M2 to M6 and seven
  wires missing from the GDS, none of which the router had left.
  ``flow/extract.tcl`` now extracts in a child session.

On R11 the route ended clean after 7 passes and 132 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 18246.
   [INFO DRT-0199]   Number of violations = 2434.
   [INFO DRT-0199]   Number of violations = 1695.
   [INFO DRT-0199]   Number of violations = 79.
   [INFO DRT-0199]   Number of violations = 21.
   [INFO DRT-0199]   Number of violations = 21.
   [INFO DRT-0199]   Number of violations = 0.

and the ECO changed 31 cells' flavor and no wire:

.. code-block:: text

   eco: before repair, 1 electrical violations at slow, 0 at fast
   eco: 1 drivers of electrical violators swapped, 0 violators left at slow
   eco: swap round 0, 59 endpoints under 0.0 ps, 30 swaps, WNS 3.6 ps
   eco: 0 cells added or resized, 31 Vt swaps
   eco: 0 nets changed
   eco: setup WNS at slow -8.9 -> 3.6 ps, hold WNS at fast 1.2 -> 1.2 ps

The worst path before the swaps ran from ``u_sched.issue_out_row[0]`` to
``u_ocache.dirty_q[125]`` through about 20 gates, with the launching clock
44 ps later than the capturing one at global route.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - cells
   * - scan (placement parasitics)
     - -14.0
     - -13.8
     - 55,684
   * - tree
     - -9.0
     - +13.3
     - 62,115
   * - global route
     - -16.6
     - +11.4
     - 62,358
   * - routed, extracted
     - -8.9
     - +1.2
     - 62,358
   * - ECO
     - +3.6
     - +1.2
     - 62,358

Sign-off
--------

``signoff run signoff/scu.toml -j 8 --record`` on the result gave every
check a pass but ``rtl``, and failed only on the R10 rows of
``signoff/pending`` under which nothing failed any more. With those rows
removed and the ``rtl`` row restated (below), the same run gives
``SIGNOFF OPEN`` with ``rtl`` the one open check.

.. list-table::
   :header-rows: 1

   * - check
     - R10
     - R11
   * - setup, func, SS
     - +1.1 ps
     - +3.6 ps
   * - hold, FF (both modes)
     - +6.1 ps
     - +1.2 ps
   * - slew at SS
     - 8 pins over 320 ps, worst 360 ps
     - none over, worst 319.5 ps
   * - routing
     - 2 M4 spacing markers
     - clean
   * - DRC (beyond stock blocks' rules)
     - 98 M6.W.2, 14 V7.M7.EN.1
     - clean
   * - IR drop, VDD / VSS
     - 3.00% / 4.62%
     - 1.75% / 1.86%
   * - port registers from the mean arrival
     - 31.6 ps
     - 27.9 ps (FF)
   * - clock slew at TT
     - 58 ps
     - 37.5 ps
   * - power on the workload
     - 82.5 mW
     - 82.7 mW
   * - cells, area, utilization
     - 62,620, 9,868 um2, 59.6%
     - 62,358, 9,846 um2, 59.5%
   * - LVS, gatesim, equiv, crossings
     - pass
     - pass
   * - rtl random runs
     - 1,392 differences at cycle 0
     - the same 1,392

The ``rtl`` row now starts with ``tool:``. The check proves every register's
next state equal to the RTL except 136 multiplier sum bits, the
partial-product registers that its random runs name among them, so a
difference in their first cycle can only come from start values that differ
between the two sides. The new own check ``tests/lockstep`` simulates the RTL
and the final netlist from reset on the same random stimulus and compares
every output but ``scan_out`` each cycle. It passes on the R10 and R11
netlists (4 x 100,000 cycles, 8,000 to 15,000 pairs issued a seed, half the
seeds from random flop values) and fails at the first write-back once one
NAND2 of a MAC column is made a NOR2.

The own checks: ``tests/scan_shift`` 17 chains of 11,591 flops pass,
``tests/four_state`` passes, ``tests/lockstep`` passes, and ``tests/measure``
passes utilization (55.9% placed), the Vt mix (5.4% SLVT and 74.3% RVT of
62,358 cells, before the Vt recovery ECO) and the port-register skew at three
corners (within 12.8 ps of the mean).

The report of ``flow/finish.tcl`` in this run extracted but did not read its
parasitics back, so its setup +46.5 ps and hold -30.0 ps were times on
estimated wires, not figures of the block. Sign-off and the ECO's report read
+3.6 and +1.2 ps. The report reads the parasitics since R12, and gives +3.6
and +1.2 ps on this database.
