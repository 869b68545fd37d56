R7: the issue skid, an LVT tree and the first global route
==========================================================

``make gds`` at commit a2fb495 (the issue skid of review finding R9, LVT clock
buffers, the scan chains reordered by leaf net after the tree), with the
back-end fixes of ae28368 and 7c73c2f added as each stage stopped. The run
was stopped in detailed routing once R9 had a better netlist.

Before it, a side run on the R6 netlist built the tree with RVT and with LVT
buffers from the same ``6_scan.odb``. LVT cut the register arrivals from 434
to 479 ps down to 341 to 394 ps and setup after the tree from -92.5 to
-62.8 ps. Hold repair then inserted 9,238 buffers, and 4,748 chains of them
ended on scan inputs, because the chains had been stitched by location before
the tree existed. ``flow/cts.tcl`` now reorders each chain so that flops on
one leaf net follow one another. 1,984 of 11,590 links then cross leaf nets,
and the reordered chains shift correctly in ``tests/scan_shift``.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - TNS SS
     - hold FF
     - cells
     - cell area
   * - 5_place
     - -39.4 ps
     - -2,434 ps
     - -13.8 ps
     - n/a
     - n/a
   * - 7_cts, tree built
     - -80.3 ps
     - -16,384 ps
     - -64.7 ps
     - 59,103
     - 9,596 um2
   * - 7_cts, repaired
     - -17.8 ps
     - -304 ps
     - +14.3 ps
     - 63,323
     - 9,923 um2
   * - 8_grt, before repair
     - -48.5 ps
     - -5,245 ps
     - -10.5 ps
     - 63,323
     - 9,923 um2
   * - 8_grt, repaired
     - -26.1 ps
     - -567 ps
     - -0.5 ps
     - 63,511
     - 9,946 um2

Hold repair after the tree took 4,112 buffers, against 9,238 before the
reorder. The skid removed the path through the pick. The worst path placed
now ran from the output tags through the hold answer to the feature bank
address pins (-39.4 ps), and the accumulate from the row macros' read data to
their write data was -27 ps, a 32-bit add that ABC had mapped as a carry
chain. Review row T1 and run R8 follow from these two paths.

Three stages stopped on the tools and were fixed in the scripts:

- ``[ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (196,
  37) usage=65535 limit=3400`` during the repair at global route, in
  incremental mode. The design is now routed again in full after the repair
  (41 s).
- ``[ERROR DPL-0050] No fillers found for LVTN.`` Fill and decap cells of all
  three flavors are now offered.
- ``[ERROR DRT-0509] -bottom_routing_layer is deprecated.`` The layers are now
  set by ``set_routing_layers``.

Global routing had no overflow (M2 51%, M3 42%, M7 1.2% used). Detailed
routing's first pass left 18,071 violations after 22 minutes. Not done:
detailed routing, GDS and sign-off on this netlist.
