R20: a second useful-skew buffer on the miss rows and write-back tags (trial)
=============================================================================

R20 is a trial of the 8533 grade's tree and global route, run beside R19 on
6 threads from R19's scan database (``6_scan.odb`` of a clean clone of
3e01e50). It is not a release run and was not routed: its scripts are the
grade's tree of 3e01e50 with one change to the useful-skew list in the
grade's settings,

.. code-block:: text

   u_ocache.miss_row*           1  ->  2
   u_ocache.wb_tag*             1  ->  2

because at R17's global route these two groups were the worst (-15.1 ps on
9 miss-row and -13.8 ps on 17 write-back-tag endpoints), and the paths that
they launch had 92.6 and 326.3 ps of setup slack and their inputs 41 and
51 ps of hold slack at FF (``runs/r16-grade-first-run.rst``), enough for one
more tree buffer of about 20 ps.

Result
------

The flow's own report after global route and its repair, beside R19's (which
equals R17's and R18's):

.. list-table::
   :header-rows: 1

   * - run
     - useful-skew buffers
     - setup WNS, SS (ps)
     - setup TNS, SS (ps)
     - hold WNS, FF (ps)
     - cells
   * - R19 (release candidate)
     - 56
     - -13.9
     - -254.0
     - +19.8
     - 69,687
   * - R20 (trial)
     - 65
     - -35.4
     - -195.2
     - +20.5
     - 69,699

``grade/skew_probe.tcl`` (global route again on the written database, then
the worst slack at the D and QN pins of each group) gave, for R20:

.. code-block:: text

   group                          flops  D setup  D hold  QN setup   (ps)
   u_ocache.dirty_q*                128     +3.9    52.0     182.8
   u_ocache.miss_row*                24     +0.5    39.0      61.3
   u_ocache.wb_tag*                  17     +0.3    39.3     297.3
   u_ocache.victim_dirty*             1    -10.1    44.0      23.9
   u_sched.issue_set*                 8    -14.8    28.5     319.4
   u_sched.issue_feature_bank*        2    -13.7    35.8     431.0
   u_sched.issue_weight_bank*         1     +3.1    50.0     652.3
   u_ocache.refill_valid*             1     +3.4    44.1      94.4
   u_sched.issue_out_row*            24    -11.4    48.3     -14.8

and these failing endpoints, by register:

.. code-block:: text

   count  worst (ps)  register
       1     -35.4    u_axi.fill_hold_line
       3     -14.8    u_sched.issue_set
       1     -13.7    u_sched.issue_feature_bank
      17     -11.4    u_sched.issue_out_row
       1     -10.1    u_ocache.victim_dirty
       1      -7.0    u_fcache.read_valid

Cause
-----

The second buffer did what it was for: the output cache's tag compare group
(``dirty_q``, ``miss_row``, ``wb_tag``) met at global route. The misses moved
to the scheduler's pick (``issue_set``, ``issue_feature_bank``,
``issue_out_row``), whose registers launch the paths into the output cache
and now have less time on that side (``issue_out_row`` QN -14.8 ps): the pick
and the accumulate share one cycle and a half, and useful skew only moves
the boundary between them. The worst endpoint, ``u_axi.fill_hold_line[13]``
at -35.4 ps, is a different kind of miss: a ``NOR2x1`` drives 19 fF at
299 ps of slew into one load (129 ps), a wire that the repair after global
route left unbuffered, with its launch clock 56 ps later than its capture
clock. It was not in R19's list and is a matter of that repair, not of the
skew list.

R20 is therefore not taken: its TNS is better, but its worst miss is worse
and lies in logic that the closure ECO must buffer, while R19's misses are
all in the tag compare and pick groups. The probe's run of R20 was made with
an earlier form of ``grade/skew_probe.tcl`` that printed a group with no
registers as 1e9 (``u_sched.hold_known*``, which names no register) rather
than stopping. The committed form, run again on R20's database, printed the
same figures for the nine groups above and stopped with FLW-0090 on
``u_sched.hold_known*``.
