R16: the 8533 grade from a clean clone, stopped in detailed route
==================================================================

R16 was started as ``make signoff-8533 RECORD=1 RELEASE=1`` in a clean clone
of 44a8910 on 8 threads, with the pins of release 1.0 from
``flow/pin_places.tcl``, the 20 ps setup and 25 ps hold margins and LVT scan
flops. It was stopped during the first pass of detailed routing, once R17
had shown a better global route from the same scan database, because its own global route missed by
more than the closure ECO can recover with Vt swaps.

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, SS (ps)
     - setup TNS, SS (ps)
     - hold WNS, FF (ps)
     - cells
     - wall time (s)
   * - placement
     - -3.2
     - -3.2
     - -13.7 (before the tree)
     - 56,556
     - 1,052
   * - tree built, before repair
     - -73.9
     - -6,432
     - -55.7
     - 59,037
     -
   * - tree
     - -17.5
     - -582
     - +23.7
     - 69,183
     -
   * - global route, before repair
     - -44.9
     - -4,818
     - +14.3
     - 69,183
     -
   * - global route
     - -26.5
     - -1,796
     - +18.4
     - 69,586
     - 933

The 25 ps hold margin did what it was for (+18.4 ps at FF after global route,
against +11.9 ps in R15), at the cost of about 5,500 more hold buffers than
R15 after the tree.

Where it missed
---------------

Timed again from its global-route database, every failing endpoint was in
the output tag compare group that ``doc/spec.rst`` (Speed grade 8533)
predicted from R14:

.. code-block:: text

      88   -23.0 u_ocache.dirty_q[]
       7   -13.5 u_ocache.miss_row[]
       3    -7.8 u_sched.issue_set[]
      16    -7.1 u_ocache.wb_tag[]
       1    -6.9 u_ocache.victim_dirty
       1    -3.3 u_sched.issue_feature_bank[]

The worst path, ``u_sched.issue_out_row[3]`` to ``u_ocache.dirty_q[89]``, was
SLVT from end to end and started at an ``SDFHx4`` LVT flop (54 ps from clock
to QN), so Vt swaps had nothing left to give. Its launch clock came through
the balancing buffer ``clkdelay_267`` and arrived 56 ps after the capture
clock, with the derate. The same registers had room on their other side:

.. code-block:: text

   skew: u_ocache.dirty_q*       128 flops, D setup  -23.0, D hold 49.7, QN setup 215.0
   skew: u_ocache.miss_row*       24 flops, D setup  -13.5, D hold 41.2, QN setup  92.6
   skew: u_ocache.wb_tag*         17 flops, D setup   -7.1, D hold 51.5, QN setup 326.3
   skew: u_ocache.victim_dirty*    1 flops, D setup   -6.9, D hold 46.2, QN setup  39.1
   skew: u_sched.issue_set*        8 flops, D setup   -7.8, D hold 34.4, QN setup 391.6
   skew: u_sched.issue_feature_bank* 2 flops, D setup -3.3, D hold 42.2, QN setup 443.3

Fix
---

The grade clocks these registers later (useful skew in ``flow/cts.tcl`` of
the grade's patch, with the list in its settings): the dirty bits behind two
tree buffers, the others behind one. R17 ran the tree and global route with
it from R16's scan database on 6 threads and reached -13.9 ps (TNS -254 ps)
with +19.8 ps of hold at global route, against R16's -26.5 ps and
-1,796 ps. R18 runs the grade with it from a clean clone.

Not checked
-----------

R16 has no routed database, so nothing was extracted or signed off.
