R22: Functional ECO 1 on a 1 GHz database (development run)
=============================================================

R22 runs the Functional ECO 1 stages of abf99c9 on 8 threads on a database
built in the working checkout by release 1.0's scripts: ``make
build/scu_vt/final.v`` rebuilt the closed block and its Vt recovery ECO, and
its closure ECO reported the same +3.6 ps of setup and +1.2 ps of hold as
R14. It is a development run, not the release run that release 1.2 needs.

Compare and patch
-----------------

.. code-block:: text

   compare: 3969 endpoints mapped differently but equal on 8192 random vectors
   compare: 25168 endpoints released, 25468 patched
   compare: 34 endpoints changed on 34 cells, 148 cells added, 0 removed
   compare: 888 cells and 153 leaves in build/scu_eco1/patch.tcl
   patch_apply: 116 cells removed
   patch_apply: 17093 fill and decap cells removed within 10 um of the new cells, 1186.5 um2 for 126.4 um2 of new cells
   patch_apply: legalisation moved the new cells 12.51 um on average, 48.37 um at most
   patch_scan: clk chains of 718 718 719 718 718 718 718 719 718 718 718 719 718 718 718 718 flops before
   patch_scan: clk chains of 727 727 728 727 727 727 727 728 727 727 727 728 727 727 727 727 flops after
   patch_scan: output tag scan_en net net11958 split, 32 of 64 SE pins moved to eco1_scan_en_tag

The changed endpoints are the 32 bits of ``u_cfg.resp_data`` and two of
``u_cfg.resp_op``; the 148 new cells are the 128 counter flops, the 12
all-ones flags, the 4 event flops and the 4 counter clock gates. Units other
than ``scu_cfg`` were mapped differently by synthesis (cell numbering runs
across the design) but every one of their endpoints simulated equal.

Route
-----

The route stage repaired slew on 4 of the changed nets and hold on them with
109 buffers (on placement parasitics for every net, which read setup
-48.9 ps and hold -78.0 ps against the start database's +3.9 and +2.0 ps
extracted), then routed 3,969 nets again: the 1,248 whose pins changed,
2,320 nets of cells beside the 1,016 new cells and 401 of the ``scan_en``
tree. No DRT-1231 stopped it. The detailed
router's iterations take as long as in a full route of the block (about 20
minutes each), because its work follows the die, not the net count:

.. list-table::
   :header-rows: 1

   * - iteration
     - R22 violations
     - R14's full route
   * - 0
     - 15,928
     - 18,246
   * - 1
     - 2,560
     - 2,434
   * - 2
     - 1,827
     - 1,695
   * - 3
     - 1,139
     - 79

The faults left after iteration 3 sat on M1 and M2 and barely moved: M1
metal spacing 152, 152 and 151 after iterations 1 to 3, M2 metal spacing 538
and then 526, with 109 M2 shorts. They lie where new cells stand among kept
wires of nearby pins, which the router may not move. The route was stopped in
its fourth iteration, and the stage was changed (bb09d5f) to route again the
nets of every cell within 2 um of a new cell, in its row and the rows next to
it, instead of only the cells that abut one. R22's second route ran that
stage on 12 threads, routing 6,225 nets again (4,605 of them beside new
cells), and gave the same picture:

.. list-table::
   :header-rows: 1

   * - iteration
     - second route
     - M1 metal spacing
     - M2 metal spacing
     - M2 shorts
   * - 0
     - 16,773
     -
     -
     -
   * - 1
     - 2,560
     - 152
     - 547
     - 107

It was stopped in its third iteration. So the M1 and M2 faults are not held
in place by the kept wires of nearby nets. Their places were not known when this record was written, because the
router writes its report only at the end; the stage now writes it after
every iteration (``-drc_report_iter_step 1``), so that the next run shows
where they are.

Where the faults lie
--------------------

A third route of the same database, stopped after three iterations (the
router's report after each), left 1,811 faults after iteration 2: M2 metal
spacing 534, M2 and M3 rechecks 360, M3 metal spacing 164, M1 metal spacing
158, M2 end-of-line keep-out 132, M3 shorts 95. By place, 672 lie along the
south edge (the output tags, where the tag gates' ``scan_en`` net was split),
617 in the configuration registers' region (the new cells), 166 in the
scheduler's column at the west edge and 356 elsewhere. By net, 488 pair a
clock net with a supply rail, 213 involve a clock net, 196 a supply rail
alone and 365 one of the patch's own nets:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:u_sched.g_entry\[12\].entry_clock net:VSS
   	bbox = (14.4720, 31.3290) - (14.5080, 31.3470) on Layer M1
   violation type: Metal Spacing
   	srcs: net:VDD net:clknet_0_u_sched.g_entry\[22\].entry_clock
   	bbox = (13.6210, 29.9340) - (13.6670, 29.9610) on Layer M2

The clock nets keep their wires, and the rails are not routed, so the
router can mend neither side of those 700 faults. Why it reports them at
the scheduler's entry gates, far from any new cell, is not known yet: the
``scan_en`` tree, which the stage routes again in full to avoid DRT-1231,
passes every entry gate's ``SE`` pin, so the next trial routes only the
changed nets and takes each DRT-1231 pin's net as it comes.

Status
------

When this record was last written the second route had started; nothing
after the route (repair, finish, GDS, sign-off, own checks) had run on any
R22 database. Later sections, if any, add what those stages gave.
