R14: release 1.0, both levels from a clean clone
=================================================

R14 is one uninterrupted ``make signoff RECORD=1`` in a fresh clone of
401db95, on 8 threads, started at 19:49 UTC. It built the closed block from
the RTL to GDS, ran the Vt recovery ECO on it, ran
``signoff run signoff/scu.toml`` and ``signoff run signoff/scu_vt.toml`` side
by side (7 cores each), then the own checks of both levels, ``make handoff``
and ``make handoff-check``. It was not restarted, and make ended with status
0 at 00:00 UTC, 15,060 s after the start. 401db95 is release 1.0.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS scu: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
   levels, faults, record
   SIGNOFF PASS scu_vt: 28 passed; not applicable: lock, antenna, rebuilt,
   levels, faults, record

``signoff/pending`` no longer exists: nothing is open. ``lock`` is not
applicable in a clone that stands alone; ``signoff lock`` passes in the
working tree. ``record`` wrote 15 figures for each level to
``runs/signoff.csv``, the first row set for ``scu_vt``; the ``scu`` figures
equal R11's and R12's.

What changed since R12
----------------------

One attribute. The RTL registers the 64-bit MAC row once per band
(``u_mac_array.g_band[b].band_row``), and the ``rtl`` check's own RTL read
had merged the four copies into one register, so its random runs failed at
cycle 0 (``runs/r12-closure.rst``). 401db95 puts ``(* keep *)`` on each
copy's ``always_ff``, so that the RTL holds the four registers that the
netlist has. Synthesis wrote the same ``1_synth.v`` byte for byte, and the
``rtl`` check of signoff 1.6d then passed all 7 items, random included
("0 differences from the RTL in 64 random runs of 20000 cycles"). The two
``rtl:random`` rows were removed from ``signoff/pending`` in the same commit.

Repeatability
-------------

Every stage report of the closed block, ``final.v``, ``final.def`` and
``final.spef`` (but its date line) equal R11's byte for byte, so R11's and
R12's records hold for this database. ``reports/final.txt`` differs from
R11's only because ``flow/finish.tcl`` reads the extracted parasitics back
at each corner since a68117b, as in R12. The ECO repeated the first three
rounds of R13's trial exactly (``reports/vt_rounds.txt``).

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
   * - synthesis
     - 45
   * - floorplan
     - 21
   * - power grid
     - 15
   * - global placement
     - 235
   * - placement
     - 432
   * - scan
     - 94
   * - clock tree
     - 390
   * - global route
     - 429
   * - detailed route
     - 8,632
   * - closure ECO
     - 378
   * - finish
     - 159
   * - Vt recovery ECO, 3 threads
     - 902
   * - both sign-off runs, side by side
     - 1,260
   * - both GDS writes, own checks of both levels, hand-off views and their check
     - about 2,070 (the rest of the run)
   * - whole run, start to exit status 0
     - 15,060

Figures
-------

All from this run. "signoff" marks the signoff command's figures; the rest
come from the named script.

.. list-table::
   :header-rows: 1

   * - figure
     - ``scu``, closed block
     - ``scu_vt``, after the ECO
   * - setup, func, SS (signoff)
     - +3.6 ps
     - +3.9 ps
   * - hold, FF (signoff)
     - +1.2 ps
     - +2.0 ps
   * - setup, shift, SS (signoff)
     - +6.40 ns
     - +6.28 ns
   * - worst slew (signoff)
     - 319.5 ps at ``u_ocache.g_tag[121].u_tag_gate/SE``
     - 319.5 ps, the same pin
   * - static IR drop, VDD and VSS (signoff)
     - 1.75%, 1.86%
     - 1.75%, 1.86%
   * - power on the workload, TT (signoff)
     - 82.68 mW
     - 82.57 mW
   * - leakage at TT with the macros (signoff)
     - 1.226 mW
     - 1.201 mW
   * - logic cell leakage at SS, hot idle (``reports/vt_leakage.txt``)
     - 522.5 uW
     - 359.1 uW, 31.3% recovered
   * - logic cell leakage at FF (``reports/vt_leakage.txt``)
     - 39.8 uW
     - 24.8 uW
   * - cells resized, added, moved, nets rerouted (signoff ``frozen``)
     -
     - 11,780, 0, 0, 0
   * - SLVT, LVT, RVT of 62,358 cells (``tests/measure``)
     - 5.4%, 20.3%, 74.3%
     - 2.3%, 5.7%, 92.0%
   * - utilization, placed (``tests/measure``)
     - 55.9%
     - 55.9%
   * - port registers from the mean at SS (``tests/measure``)
     - within 12.8 ps
     - within 12.8 ps
   * - scan chains shifted (``tests/scan_shift``)
     - 17 of 17
     - 17 of 17
   * - lockstep, RTL against the final netlist (``tests/lockstep``)
     - pass, 4 x 100,000 cycles
     - pass, 4 x 100,000 cycles
   * - hand-off views (``tests/handoff``)
     -
     - 55 of 55 pass; the self-test fails a moved and a missing pin, as it must

What stops further recovery
---------------------------

``make vt-residue`` (``eco/vt_residue.tcl``, added after the release and run
by hand on this run's ECO database; it changes nothing) sorts the cells that
are still SLVT or LVT by unit and by the worst setup slack through their
outputs at SS. A logic cell's unit is that of the endpoint of its worst path,
since synthesis names logic cells by number. Its report:

.. code-block:: text

   SLVT and LVT cells left after the Vt recovery ECO, of 62358 standard cells
   (fill, taps and decaps left out). 'rule': flops, clock gates and cells on clock nets,
   which keep their flavor. Other columns: worst setup slack through the cell's outputs at
   SS, functional mode, scan shift held off, in ps. Generated by eco/vt_residue.tcl.

   SL   unit                      rule      <5    5-10   10-20   20-50    >=50   total
   SL   clock_tree                 201       0       0       0       0       0     201
   SL   u_axi                        0       0       2       9       8       0      19
   SL   u_mac_array                  0       0      36      73      42       0     151
   SL   u_ocache                     0      17     272     448     171       8     916
   SL   u_sched                      0       1      26      59      33       1     120
   SL   u_weights                    0       0       0       0       1       0       1
   SL   total                      201      18     336     589     255       9    1408

   L    unit                      rule      <5    5-10   10-20   20-50    >=50   total
   L    clock_tree                1922       0       0       0       0       0    1922
   L    u_axi                        0       0       4      12      33       3      52
   L    u_cfg                        0       0       0       0       0       1       1
   L    u_fcache                     0       0       0       0       8       4      12
   L    u_mac_array                  1       0      38     118      95       7     259
   L    u_ocache                     0       7     144     359     383      46     939
   L    u_pair_in                    0       0       0       0       0       1       1
   L    u_sched                      0       3      47     141     173      23     387
   L    u_weights                    0       0       0       5       3       0       8
   L    untimed                      0       0       0       0       0       3       3
   L    total                     1923      10     233     635     695      88    3584

Three things hold the rest:

- The rule. Flops, clock gates and cells on clock nets keep their flavor:
  the ``rule`` column, 201 SLVT and 1,923 LVT cells, all but one of them in
  the clock tree (its LVT buffers, and 154 SLVT inverters that the tree
  builder placed as dummy loads).
- Slack. Of the 1,207 SLVT logic cells left, 943 have under 20 ps of setup
  slack through their outputs and only 9 have 50 ps or more. The ECO tries a
  cell only where its slack covers 5 ps plus three times its own swap cost,
  because cells of one path share the slack, and the cells above that bar
  were tried and undone because a path through them, or through a side load,
  fell under 5 ps (201 of 324 tries undone in round 3).
- Where they are. 916 of the SLVT logic cells lie on paths into the output
  cache, whose accumulate starts at the row macros' read data about 240 ps
  into the cycle, 151 in the MAC array and 120 on paths into the scheduler.
  These are the tight paths of the closed block (``doc/spec.rst``, Vt mix).
  The 1,661 LVT logic cells follow the same units.
