R25: release 1.2, three levels from a clean clone
=================================================

R25 is one uninterrupted ``make signoff RECORD=1 RELEASE=1`` in a fresh clone
of 51fe5d3, started at 10:39:25 UTC on 2026-12-26, with nothing else heavy
on the machine. The make builds release 1.0's closed block from the RTL to
GDS on 8 threads, its Vt recovery ECO, Functional ECO 1 on that database on
14 threads, signs the three levels ``scu``, ``scu_vt`` and ``scu_eco1`` off
one after another with ``--record`` and then again with ``--release`` (14
jobs each), runs the own checks of each level, writes release 1.0's abstract
from the ``scu_vt`` database and builds and checks the hand-off views of the
ECO's database against its pins.

**Status: running.** This record is written while the run goes on; its
results follow when the make ends.

Releases 1.0 and 1.1 as released
--------------------------------

Read on the repository, not built again beside R25 (a second detailed route
does not fit in the machine's memory beside the release run's):

- ``git diff --stat 3e01e50 51fe5d3`` on every file that a build stage, own
  check or hand-off script of release 1.0 or 1.1 reads (``rtl/``,
  ``constraints/``, ``flow/*.tcl``, ``flow/gds.py``, ``flow/clock_gate.v``,
  ``eco/vt_recovery.tcl``, ``eco/vt.mk``, ``tests/``, ``tb/``, ``sim/``,
  ``design.json``, ``design_8533.json``, ``grade/8533.patch``,
  ``grade/retime.tcl``, ``signoff/scu.limits.toml``,
  ``signoff/scu.shared.toml``, ``signoff/scu_8533*``) lists only the two
  added files of ``tests/cases/ref_layer_counts``, which only the patched
  bench reads. Against 401db95 it lists in addition release 1.1's own
  additions (``flow/pin_places.tcl``, ``flow/write_pin_places.tcl``, the
  hand-off check's pin comparison, the ``vt-residue`` target), none of which
  a release 1.0 stage reads.
- The grade's tree, made by ``make grade-tree`` from a ``git archive`` of
  3e01e50 and from the working tree, differs (``diff -rq``, build folders
  left out) only in make files, the README, the sign-off configurations of
  the 1 GHz levels, the ECO's added files and ``flow/picture.py``'s optional
  highlight.
- One of those make-level differences did change what release 1.1's target
  would build: ``flow/handoff.mk``'s default source became
  ``build/scu_eco1``, and the grade's tree inherits it, so
  ``make signoff-8533`` would have built the grade's views from a functional
  ECO that the grade does not have. 50d8f97 (after R25's commit; it changes
  only ``grade/grade.mk``) names ``build/scu_vt`` in the grade's sub-makes
  again; the grade tree's ``HANDOFF_DB`` read ``build/scu_eco1/final.odb``
  before it and ``build/scu_vt/final.odb`` after it.
- R25 itself builds release 1.0's two levels again at 51fe5d3; how they
  compare with R14 follows below when the run ends.
