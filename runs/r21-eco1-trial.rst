R21: Functional ECO 1 trials on the 8533 grade's database
=========================================================

R21 is a set of trials of the Functional ECO 1 stages on the 8533 grade's
routed database after its Vt recovery ECO (R19's ``build/8533/build/scu_vt``),
made while the 1 GHz database of R22 was being built. The patched RTL was
synthesized with the grade's settings, and the stages ran on 4 to 8 threads
from scratch folders. Nothing of R21 is a release figure, and the grade's ECO
itself is a later job. Timing below is at 1 GHz with the release constraints
and placement parasitics.

What it decided
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - finding
     - the tools' lines
     - fix
   * - The counters' 32-bit increment, mapped by synthesis as slowly as its
       900 ps target allows, was 242 ps short after placement: a chain of
       ``OR5x1`` gates from ``count[0]`` to ``count[26]``.
     - ``slack (VIOLATED) -241.9`` from
       ``u_cfg.g_counter[1].count[0]`` to ``u_cfg.g_counter[1].count[26]``
     - The counters step byte by byte with three registered all-ones flags
       (``doc/spec.rst``, Functional ECO 1). The same trial then read
       +38.5 ps of setup at placement.
   * - ``global_route -start_incremental`` on a database read from disk
       routed none of the changed nets, because it only sees changes made
       after it starts.
     - ``[INFO GRT-0009] rerouting 0 nets.``
     - The route stage runs global route on the whole block and then keeps
       the guides of the nets to be routed only; every other net keeps its
       wires and has no guide, which the detailed router leaves alone.
   * - The chain splice left seven hold buffers of the scan links driving
       nothing, so the router stopped on their pins.
     - ``[ERROR DRT-0222] Pin hold16689/Y is not visited by any guide``
     - The new flops are spliced in after the hold buffers of the link, which
       keep driving the chain.
   * - The detailed route stopped on ``SE`` pins of untouched ``scan_en``
       nets, one new one in each attempt.
     - ``[ERROR DRT-1231] Pin u_sched.g_miss\[7\].line\[18\]$_DFF_P_/SE does
       not have access point``
     - The route stage routes the whole ``scan_en`` tree again with the
       changed nets, and the nets of the cells beside new cells, and after
       a DRT-1231 adds the net of each named pin and starts again.
   * - Legalisation needs the fill cleared within 10 to 15 um of the new
       cells' targets: the new cells, about 126 um2, gather at a few targets.
     - ``[ERROR DPL-0036] Detailed placement failed.`` at 3 and 6 um
     - The patch stage widens the window until legalisation succeeds. The
       routed rows are filled again with filler cells alone, since a decap
       cell's M1 shapes in a new place could take a neighbour's access
       points.

Not run in R21
--------------

The detailed routes of R21 were stopped by the DRT-1231 faults above, and
two of them were ended by the kernel's out-of-memory killer while the 1 GHz
build routed beside them (they ran at a raised OOM score so that the build
would not be the one killed). No R21 database was routed, extracted or signed
off.
