R23: Functional ECO 1, the route on the 1 GHz database
======================================================

R23 continues R22 on the same working checkout and the same start database
(``build/scu_vt/final.odb`` rebuilt by release 1.0's scripts, R22). The
patch and scan stages are R22's; only the route and repair stages changed.
The ECO stages run on 14 threads (``ECO1_THREADS``), alone on the machine.
It is a development run, not the release run that release 1.2 needs.

Attempt 1: the whole block routed again (681bcf3)
-------------------------------------------------

R22's incremental route kept about 700 faults through every iteration. The
first change tried what release 1.0's closure ECO (``flow/eco.tcl``) does:
destroy every signal and clock wire, route the block globally and in detail
again, with the fill placed before the route. The detailed route converged
like release 1.0's (R14's figures from its own full route):

.. list-table::
   :header-rows: 1

   * - iteration
     - attempt 1 violations
     - minutes (14 threads)
     - R14's full route (8 threads)
   * - 0
     - 19,510
     - 13.7
     - 18,246
   * - 1
     - 2,797
     - 19.2
     - 2,434
   * - 2
     - 1,986
     - 15.2
     - 1,695
   * - 3
     - 99
     - 9.6
     - 79
   * - 4
     - 19
     - 5.9
     - 21
   * - 5
     - 18
     - 0.8
     - 21
   * - 6
     - 0
     - 17.3
     - 0

The stage took 5,084 s, the detailed route 1 h 22 min. On the extracted
database the repair stage read setup -75.8 ps (TNS -5,382 ps), hold -34.2
ps and 51 slew, capacitance or fanout violations at the slow corner, against
+3.9 ps and +2.0 ps on the start database.

The cause is the clock. Rerouted clock nets moved flop arrivals: the worst
path, ``u_ocache.miss_active`` to ``u_ocache.bypass_q[126]``, launches 26.7 ps
later (338.9 to 365.6 ps) and captures 12.2 ps earlier (343.0 to 330.8 ps)
than on the start database, 38.9 ps of the 75.8. The next endpoints
(``u_axi.m_axi_awaddr[*]``, ``m_axi_araddr[*]``, the output cache's row
macro) are of the same kind. The repair stage swapped 608 cells to faster
flavors (setup -26.6 ps), then began a second full route for 188 buffers; it
was stopped there, since a second route of the clock nets moves their
arrivals again. The database and log are kept outside the repository.

Attempt 2: only the changed nets, without fill
----------------------------------------------

Release 1.0's closure ECO placed the fill and decap cells after its
detailed route, so the router had never seen them beside the wires that
the start database keeps; R22 left them in place and read faults between
kept wires and ``VDD`` and ``VSS``. Attempt 2 keeps every clock wire and
every unchanged net's wire, takes all 83,182 fill and decap cells out,
routes the 1,248 changed nets, the nets of cells within 2 um of a new cell
(4,680) and the ``scan_en`` tree (371), and fills the rows again after the
route. Without the ``scan_en`` tree the route stopped on DRT-1231 at
``u_sched.entry_older[346]``'s ``SE`` pin, with the fill out as well, so the
tree stays in.

With the tree, the detailed route gave 16,686 violations after iteration 0
and 2,430 after iteration 1: M1 metal spacing 148 and M2 metal spacing 542,
as in R22 (152 and 547), so the fill was not their cause. The router's
report after iteration 1 sorts them:

.. list-table::
   :header-rows: 1

   * - faults
     - kind
     - between
   * - 429
     - M2 metal spacing
     - a kept clock net's wire and a ``VDD`` or ``VSS`` rail
   * - 172
     - M3 metal spacing
     - a routed net (mostly the ``scan_en`` tree and the patch's) and a
       ``VSS`` strap
   * - 81
     - M2 metal spacing
     - a kept clock wire and a signal
   * - 67
     - M1 metal spacing
     - a clock gate's output net and the gate itself (the output tags', the
       scheduler's entries', the configuration gates')
   * - 46
     - M1 metal spacing
     - a kept clock wire and ``VDD``
   * - 561
     - rechecks on M2 and M3
     - routed nets

One M2 case: ``clknet_0_u_sched.g_entry[16].entry_clock`` ends 27 nm below
the ``VDD`` rail at y = 33.21 um. The clock tree's root nets carry the
non-default rule ``CTS_NDR_*`` (18 nm wide, 36 nm apart on M1 to M3; 398 of
the 1,958 clock nets), in the start database as in release 1.0's route
stage. The router that routed them in release 1.0 ended with no violation;
read back from the database with their wires kept, they are checked at the
rule's double spacing against shapes that neither the router nor the ECO
may move. 27 nm is above the layer's own 18 nm spacing. Attempt 2 was
stopped in its third iteration.
