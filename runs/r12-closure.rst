R12: closure run from a clean clone
===================================

R12 is one uninterrupted ``make signoff RECORD=1`` in a fresh clone of
a68117b, on 8 threads, started at 14:52 UTC. It was not restarted, and it
ended with status 0 after 12,881 s. Its verdict line:

.. code-block:: text

   SIGNOFF OPEN scu (not signed off): 26 passed; open: rtl; not applicable: lock,
   frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a clone that stands alone; ``signoff lock``
passes in the working tree. ``record`` wrote the 15 figures of
``runs/signoff.csv``, which came out equal to R11's. The only open item is
the ``rtl`` row described below, which ``signoff/pending`` lists as a fault
of the command.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
   * - synthesis
     - 58
   * - floorplan
     - 23
   * - power grid
     - 16
   * - global placement
     - 222
   * - placement
     - 461
   * - scan
     - 110
   * - clock tree
     - 410
   * - global route
     - 525
   * - detailed route
     - 8,664
   * - closure ECO
     - 435
   * - finish
     - 216
   * - signoff, 8 cores
     - about 1,000
   * - own checks
     - about 700

Every stage report, ``final.v``, ``final.def`` and the sign-off figures
equal R11's byte for byte, so the flow repeats exactly on 8 threads and R11's
records hold for this database. Detailed routing took 144 minutes against
R11's 132, with other runs beside it, and left 0 violations. Setup is
+3.6 ps at SS and hold +1.2 ps at FF in both modes; the worst slew is
319.5 ps against 320. The own checks passed: ``tests/scan_shift`` 17 of 17
chains, ``tests/four_state``, ``tests/lockstep`` on 4 seeds and
``tests/measure`` 10 of 10 (55.9% placed, SLVT 5.4%, RVT 74.3%, port
registers within 12.8 ps of the mean at SS).

The rtl row
-----------

The ``rtl`` check of R11 proved every register's next state and every
output equal to the RTL, and failed only its random runs, at cycle 0:

.. code-block:: text

   fail random: 1392 differences from the RTL in 64 random runs of 20000 cycles:
   u_mac_array.g_band[1].g_column[0].u_column.partial_carry_q[100] in cycle 0, ...
   and 1387 more
   registers: 11459 of 11595 registers' next states proved equal to the RTL

The check's list is sorted and starts in band 1, so band 0 never differs.
The causes that the design and the flow could give were ruled out first.

- Constant bits. Bits 0, 1 and 3 of each product's ``partial_carry`` are
  constant, and synthesis removes those flops. The check's own RTL read
  removes them too: both sides hold 104 ``partial_carry_q`` flops per column,
  and the bit listed first (bit 100, product 6 bit 4) is not constant.
- Names. ``flow/synth.tcl`` already splits the nets and renames the flops
  before mapping, and the netlist holds ``partial_carry_q[100]`` of band 1
  column 0 under the RTL's flat bit name.
- Retiming. Nothing is retimed, so no ``[[retimed]]`` entry applies.
- Merged registers. The RTL registers the 64-bit row once for each band
  (``u_mac_array.g_band[b].band_row``, four copies behind four clock gates),
  so that the wire from the feature banks to each band has a whole cycle.
  The check reads the RTL with ``synth -run coarse:fine`` and ``opt -full``
  (``rtl/read_slang-optimised/read.ys`` in its folder). Run again by hand,
  that read writes one register of 64 flops whose nets carry the names of
  all four ``band_row`` copies. The netlist keeps the four copies, because
  the flow's clock gates are kit cells that Yosys does not merge.

So the start values that differ are those of the three extra row copies.
The random runs give each netlist copy a start value of its own, while the
RTL model feeds all four bands from its one merged register, and the
partial products of bands 1 to 3 differ after the first edge. The proof of
next states maps the copies to the merged register and passes.

To show the cause, the same check (``--only rtl``, on a scratch
configuration that takes the synthesised netlist as its database) was run
on two netlists:

.. list-table::
   :header-rows: 1

   * - RTL and netlist
     - other six items
     - random
   * - as committed, four ``band_row`` copies
     - pass
     - FAIL, 1391 differences, all at cycle 0 (1392 on the final netlist)
   * - scratch RTL with one shared row register
     - pass
     - pass

The copies stay, since they are the floorplan's answer to the 64-bit row
fan-out, and the row stays in ``signoff/pending`` as a fault of the command,
with this output quoted. ``tests/lockstep`` stands in for it.

The finish report
-----------------

``flow/finish.tcl`` extracted the routed block but timed it without reading
the parasitics back, so its report showed setup +46.5 ps and hold -30.0 ps
on R11 where sign-off read +3.6 and +1.2 ps. It now reads ``final.spef`` at
both corners and holds scan shift off for setup, as the ECO stage does. On
the R11 database it then reads setup +3.6 ps and hold +1.2 ps, the
sign-off figures. The earlier stages' reports (placement, tree, global
route) time estimated wires and are not compared with sign-off.

Later, in R14: the copies now carry ``(* keep *)`` in the RTL (401db95), so
that the check's RTL read keeps all four. Synthesis output did not change,
the ``rtl`` check passed in full, and the pending rows were removed
(``runs/r14-release.rst``).
