R2: first placement of the full RTL
===================================

``make place`` on the RTL of commit b4fa476 and later fixes (flow commit
791d111), 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 46 s
     - 51,483 cells with the 9 macros, 11,560 flops, 188 clock gates
   * - floorplan
     - 20 s
     - core 189.16 x 126.09 um, die 191.32 x 128.25 um, 54.0%
   * - power grid
     - 16 s
     -
   * - global placement
     - 203 s
     -
   * - repair and detailed placement
     - 693 s
     - 56,999 cells, RVT 73.5%, LVT 20.3%, SLVT 6.2%

The first synthesis count, 51,483 cells, is within 3% of the planned 50,000,
so ``COLUMNS`` stays at 8, which the one-pair-a-cycle goal needs anyway. The
MAC columns take 22,128 cells, the output cache 9,093, the scheduler 6,534 and
the AXI master 5,061 (``build/scu/reports/synth_units.txt``).

Placed setup at SS is -39.7 ps (TNS -1,101 ps over 72 endpoints), within the
-50 ps target. ring_clk (+1,454 ps) and shift (+6,456 ps) are met. A trial
global route (M2 to M7, 0.25 adjustment) gave no overflow at 21.7% usage.

58 of the 72 failing endpoints are one loop::

  u_sched.issue_out_row[2] (clk to QN 94 ps)
  -> 128:1 output tag select and 17-bit compare in u_ocache   690 ps
  -> issue_hold -> issue_advance, pick_room, three BUFx12f    823 ps
  -> u_sched.issue_set[5]/D                                   973 ps, required 933 ps

The path is SLVT throughout and crosses the block from x = 27 um to 120 um and
back, so placement cannot take the missing 40 ps out of it, let alone the
clock tree's share. It is the output tag stage of review finding R9, which
still gates the pick in the same cycle. The remaining endpoints are
``u_ocache.wb_valid`` to the output macros' write data (about -10 ps), three
MAC column sums and one AXI address bit.
