Runs
====

Every run that decided something, with the commit of the scripts and RTL it
used. Timing is the flow's own report at SS (0.63 V, 100 C) for setup and FF
for hold, with ideal clocks before the clock tree, placement or global-route
parasitics, 5% derates on cells and nets, 10% on the macros and 28/8 ps
uncertainty. Figures from the signoff command are marked as such.

`Releases <releases.rst>`_ gives each release's release run, how it was made
and what it leaves, with one section for each release.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS clk (ps)
     - TNS clk (ps)
     - hold FF (ps)
     - overflow
     - DRC
     - area (um2)
   * - `R1 <r1-trial-snapshot.rst>`_
     - before b4fa476 (scratch)
     - placed
     - -1.5
     - -1.5
     - -3.8
     - not run
     - not run
     - 11,952 synth
   * - `R2 <r2-first-placement.rst>`_
     - 791d111
     - placed
     - -39.7
     - -1,101
     - -3.8
     - 0 (trial global route)
     - not run
     - 13,492 placed
   * - `R3 <r3-early-signoff.rst>`_
     - 7d0f9c4
     - early sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `R4 <r4-net-weights.rst>`_
     - 791d111 (scratch)
     - placed
     - -39.7
     - -1,117
     - -13.8
     - not run
     - not run
     - 13,492 placed
   * - `R5 <r5-placement.rst>`_
     - 8ec977d
     - placed
     - -39.7
     - -1,101
     - -13.8
     - not run
     - not run
     - 13,492 placed
   * - `R6 <r6-scan-and-tree.rst>`_
     - 28db9f9
     - clock tree built, repair stopped
     - -92.5
     - -16,494
     - -63.7
     - not run
     - not run
     - 9,719 cells
   * - `R7 <r7-skid-and-route.rst>`_
     - a2fb495 to 7c73c2f
     - global route, detailed route stopped
     - -26.1
     - -567
     - -0.5
     - 0
     - 18,071 after the first pass
     - 9,946 cells
   * - `R8 <r8-output-cache-mapping.rst>`_
     - 5572064 (side run)
     - placed
     - -10.9
     - -52.7
     - -13.8
     - not run
     - not run
     - n/a
   * - `R9 <r9-freeze-netlist.rst>`_
     - 5c67b03
     - global route, detailed route stopped
     - -2.9
     - -20.6
     - +9.9
     - 0
     - not run
     - 9,868 cells
   * - `R10 <r10-first-signoff.rst>`_
     - 695563e, finish at f091457
     - GDS and a whole sign-off run
     - +1.1 (signoff)
     - 0
     - +6.1 (signoff)
     - 0
     - 2 router markers, 112 DRC markers
     - 9,868 cells
   * - `R11 <r11-grid-and-eco.rst>`_
     - 62b5445, ECO and finish at 48bf200
     - GDS and a whole sign-off run, from a clean clone
     - +3.6 (signoff)
     - 0
     - +1.2 (signoff)
     - 0
     - 0 router markers, 0 DRC markers
     - 9,846 cells
   * - `R12 <r12-closure.rst>`_
     - a68117b
     - GDS and a whole sign-off run, one uninterrupted make signoff from a clean clone
     - +3.6 (signoff)
     - 0
     - +1.2 (signoff)
     - 0
     - 0 router markers, 0 DRC markers
     - 9,846 cells
   * - `R13 <r13-vt-recovery.rst>`_
     - 314ed21 (ECO script), on the closed database of R11 and R12
     - Vt recovery ECO and its sign-off run
     - +3.9 (signoff)
     - 0
     - +2.0 (signoff)
     - no new routing
     - 0 DRC markers
     - 9,846 cells
   * - `R14 <r14-release.rst>`_
     - 401db95 (release 1.0)
     - both levels to GDS and signed off, own checks and hand-off views, one uninterrupted make signoff from a clean clone
     - +3.6 closed, +3.9 after the Vt ECO (signoff)
     - 0
     - +1.2 closed, +2.0 after the Vt ECO (signoff)
     - 0
     - 0 router markers, 0 DRC markers
     - 9,846 cells
   * - `R15 <r15-grade-trial.rst>`_
     - 60a8448 (scratch, pins by the placer), grade 8533
     - global route
     - -51.8
     - -86
     - +11.9
     - 0
     - not run
     - 9,991 cells
   * - `R16 <r16-grade-first-run.rst>`_
     - 44a8910, grade 8533, clean clone
     - global route, stopped in detailed route
     - -26.5
     - -1,796
     - +18.4
     - 0
     - not run
     - 10,403 cells
   * - R17 (in the R16 record)
     - 3052cbd settings (scratch, from R16's scan database, 6 threads), grade 8533
     - global route
     - -13.9
     - -254
     - +19.8
     - 0
     - not run
     - 10,420 cells
   * - R18 (in the R19 record)
     - 3052cbd, grade 8533, clean clone
     - global route (equal to R17's), stopped in detailed route when the machine was shut down; nothing kept
     - -13.9
     - -254
     - +19.8
     - 0
     - not run
     - 10,420 cells
   * - `R19 <r19-grade-release.rst>`_
     - 3e01e50 (release 1.1; sign-off passes by 1301b01's target), grade 8533, clean clone
     - both levels to GDS and signed off with --release, own checks and hand-off views
     - +9.5 closed, +5.2 after the Vt ECO (signoff)
     - 0
     - +15.1 closed, +15.0 after the Vt ECO (signoff)
     - 0
     - 0 router markers, 0 DRC markers
     - 10,420 cells
   * - `R20 <r20-grade-skew-trial.rst>`_
     - 3e01e50 with a second skew buffer on two groups (scratch, from R19's scan database, 6 threads), grade 8533
     - global route
     - -35.4
     - -195
     - +20.5
     - 0
     - not run
     - 10,424 cells
   * - `R21 <r21-eco1-trial.rst>`_
     - 426fd2d and its working-tree successors (scratch, from R19's ``scu_vt`` database, 4 to 8 threads), Functional ECO 1 on grade 8533
     - patch, scan and global route; every detailed route stopped (DRT-1231, DRT-0222) or was killed
     - +38.5 at placement after the counter fix (1 GHz constraints)
     - 0
     - -45.0 at placement
     - 0
     - not run
     - 10,535 cells
   * - `R22 <r22-eco1-dev.rst>`_
     - abf99c9 then bb09d5f, Functional ECO 1 on a 1 GHz ``scu_vt`` database rebuilt by release 1.0's scripts, 8 then 12 threads
     - detailed route: stopped in iteration 4 at 1,139 router markers (M1 and M2 spacing beside new cells); a second route with a wider neighbourhood (bb09d5f) in progress
     - -48.9 at placement parasitics (start database +3.9 signoff)
     - -3,292
     - -78.0 at placement parasitics
     - 0
     - in progress
     - 9,962 cells
   * - `R23 <r23-eco1-route.rst>`_
     - 681bcf3 to 9569729, Functional ECO 1 route, repair and hold stages on R22's start database, 14 threads
     - two chains routed (0 router violations), repaired and finished; sign-off reads (not recorded): first 24 checks pass (981 open nets, hold, counter clock slew fail), second 27 pass (setup and slew fail after the repair stage's wide route)
     - -73.4 signoff (second chain)
     - -380.9 (second chain, final report)
     - +5.6 signoff (second chain)
     - 0
     - pass (signoff, 52 windows)
     - 9,979 cells
   * - `R24 <r24-eco1-close.rst>`_
     - 9d50c0a (close stage on R23's third chain's hold database, 7 threads), then 3c9de0c (the whole ECO chain, 14 threads)
     - finished and GDS; sign-off reads (not recorded) of both: 29 checks pass, only ``record`` fails (no ``--record``)
     - +5.1 signoff (3c9de0c; +0.35 at 9d50c0a)
     - 0.0 (stage report)
     - +7.0 signoff
     - 0
     - pass (signoff)
     - 9,983 um2, 63,379 cells
   * - `R25 <r25-release-1.2.rst>`_
     - 51fe5d3 (release 1.2), clean clone, 8 threads for release 1.0's levels, 14 for the ECO and sign-off
     - ``scu``, ``scu_vt`` and ``scu_eco1`` to GDS, each signed off with --record and then --release, own checks and hand-off views
     - +3.6, +3.9 and +5.1 (signoff)
     - 0
     - +1.2, +2.0 and +7.0 (signoff)
     - 0
     - 0 router markers, 0 DRC markers on all three
     - 9,983 um2, 63,379 cells (``scu_eco1``)
   * - `R26 <r26-hold-recovery-dev.rst>`_
     - 0866b8b, working checkout on R19's grade databases, 14 threads
     - hold buffer recovery ``scu_8533_rec`` to GDS, signoff without --record, own checks
     - +5.2 (signoff)
     - 0
     - +5.1 signoff
     - 0
     - 0 router markers, 0 DRC markers (signoff)
     - 9,833 um2, 61,636 cells
   * - `R27 <r27-release-1.3.rst>`_
     - 19eeb15 (release 1.3), clean clone, two makes, 8 threads for the grade's levels, 14 for the recovery and sign-off
     - ``scu_8533``, ``scu_8533_vt`` and ``scu_8533_rec`` to GDS, each signed off with --record and then --release, own checks and hand-off views
     - +9.5, +5.2 and +5.2 (signoff)
     - 0
     - +15.1, +15.0 and +5.1 (signoff)
     - 0
     - 0 router markers, 0 DRC markers on all three
     - 9,833 um2, 61,636 cells (``scu_8533_rec``)
   * - `R28 <r28-release-1.2-figures.rst>`_
     - 8e98fe4, working checkout, empty build folder, 8 threads for the closed block, 14 for the ECOs
     - release 1.2's ``scu_eco1`` built again to GDS and signed off with --release; its clock, scan, drop and hand-off figures for the integration notes
     - +5.1 (signoff)
     - 0
     - +7.0 (signoff)
     - 0
     - 0 router markers, 0 DRC markers
     - 9,983 um2, 63,379 cells
   * - `F1 <f1-function-checks.rst>`_
     - 77009bd
     - sign-off function group
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

``scu_eco1.png`` is the routed ECO block of R25 (release 1.2), drawn by
``make eco1-picture``: the same colors, with the ECO's 1,137 new cells in
magenta. R24's 14-thread chain (3c9de0c) drew the same file from the same
``final.def``. ``scu_8533_vt.png`` is the 8533 grade's routed block of R19 after its Vt
recovery ECO, and ``scu_8533_rec_r26.png`` the same block after R26's hold
buffer recovery (``make 8533-rec-picture``, the repairs' 8 buffers in
magenta); R27's ``final.def`` equals R26's, so it draws release 1.3 too. ``scu_final.png`` is the routed block of R12 (the same as R11's and R14's),
``scu_vt.png`` the same block after the Vt recovery ECO of R14, and
``scu_place.png`` the placed
block of R5 (blue RVT, orange LVT, red SLVT, grey macros, green hatching the
nine M7 channels kept for the SoC's buses).
