Building and checking the SCU
=============================

The folders of the repository and the make targets that build and check
the block. The tools that the targets need, and the test command that CI
runs through ``.ci/run``, are in the `README <../README.md>`_ (Tools, Use).

Layout of the repository
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - folder
     - contents
   * - ``rtl/``
     - SystemVerilog, one module per file; top ``scu``
   * - ``sim/macros/``
     - behavioural models of the three ASAP7 macros
   * - ``tb/``
     - self-checking top-level testbench (twelve runs)
   * - ``model/``
     - bit-exact Python reference model and the Murphi models of the
       ordering rules
   * - ``tests/``
     - own tests: two-node ring, hit latency, scan shift, four-state,
       lockstep against the netlist, measurements, the hand-off views;
       ``tests/cases/`` holds the generated reference layer and the hand-off
       check's pin faults
   * - ``constraints/``
     - SDC for the modes ``func`` and ``shift`` (ps, fF)
   * - ``flow/``
     - Yosys and OpenROAD scripts, one per stage, settings in
       ``flow/settings.tcl``; ``handoff_*.tcl`` write the hand-off views
   * - ``eco/``
     - the Vt recovery ECO on the closed database and Functional ECO 1, with
       their make rules
   * - ``grade/``
     - the 8533 speed grade: its patch on the release 1.0 tree, its make
       rules, the re-timing script and the useful-skew probe
   * - ``signoff/``
     - the specification's limits of each grade, the settings that the
       levels share and one configuration for each level
   * - ``doc/``
     - specification, interface, design review, integration notes, this
       file
   * - ``runs/``
     - run table, run records, the releases and the layout pictures

Make targets
------------

.. code-block:: text

   make place            # synthesis through detailed placement, build/scu/5_place.odb
   make check-floorplan  # floorplan and scan targets on the placed database
   make model            # Murphi models (not part of CI; about 4 minutes)
   make gds              # scan, clock tree, routing, closure ECO, finish and build/scu/final.gds (about 3 hours on 8 threads)
   make eco              # the closure ECO alone: repairs on extracted parasitics, Vt swaps first, a full reroute only if a wire must change
   make scan-shift four-state lockstep measure   # own checks on the final database
   make vt               # the Vt recovery ECO on build/scu/final.odb, into build/scu_vt (about 20 minutes)
   make vt-gds vt-checks # its GDS, and scan shift, lockstep and measure on the ECO database
   make vt-residue       # where the ECO left SLVT and LVT cells, by unit and slack (about 15 minutes)
   make eco1             # Functional ECO 1 on build/scu_vt/final.odb, into build/scu_eco1
   make eco1-gds eco1-checks   # its GDS; four-state, hit latency, scan shift, lockstep and measure on it
   make eco1-picture     # the routed ECO block by flavor with the new cells in magenta (build/scu_eco1/reports/final.png)
   make eco1-tree-TARGET # any target in the patched copy build/eco1, e.g. make eco1-tree-synth
   make eco1-ref-counts  # tests/cases/ref_layer_counts from the patched reference model
   make handoff          # hand-off views from build/scu_eco1 into build/handoff (about 6 minutes)
   make handoff-check    # reads the views as an integrator and shows that a moved or missing pin fails
   make signoff          # scu, scu_vt and scu_eco1, signoff on each, their own checks, release 1.0's abstract and the
                         # hand-off views checked against its pins; RECORD=1 RELEASE=1: a --record pass, then a --release pass
   make pin-places       # flow/pin_places.tcl from release 1.0's routed database build/scu/final.odb

Speed grade 8533
----------------

The 8533 speed grade is the same tree with ``grade/8533.patch`` applied,
built in ``build/8533``. Any target above runs there as
``make 8533-TARGET``:

.. code-block:: text

   make 8533-place       # the grade through detailed placement, build/8533/build/scu/5_place.odb
   make 8533-gds         # the grade's closed block to GDS
   make 8533-rec         # hold buffer recovery on build/8533/build/scu_vt/final.odb, into build/8533/build/scu_rec
   make 8533-rec-gds 8533-rec-checks  # its GDS; four-state, hit latency, scan shift, lockstep, measure and the
                         # hold buffer survey of the start and final databases on it
   make signoff-8533     # the grade's three levels, signoff on each one after another (RECORD=1 RELEASE=1:
                         # a --record pass, then a --release pass), own checks,
                         # hand-off views of scu_8533_rec and their check against release 1.0's pins
                         # (REFERENCE_LEF, by default build/reference/scu.lef, written by release 1.0's
                         # flow through global placement beside the grade's run)
   make reference-lef    # release 1.0's pins alone, build/reference/scu.lef
