SCU integration notes
=====================

The SCU is the sparse convolution unit of the perception SoC, hardened flat
as one block (top module ``scu``) in ASAP7 at 1 GHz. It holds nine SRAM macros
and about 63,000 placed cells, and the SoC places four copies of it behind
the 3D backbone. Its AXI4 master to the NoC router is on the north edge, the
pair stream from the kernel-map unit and the ring input are on the west edge,
and the ring output is on the east edge. The block routes its signals on M1
to M7, keeps nine M7 channels free for the SoC's sensor-to-NPU buses and takes
its supplies on M9.

The ports, registers and resets are specified in *SCU interface*, and the
floorplan, clocking and power grid are derived in *SCU specification*.
The views are those of release 1.2 (commit 51fe5d3), built by run R25 from
the database after Functional ECO 1. Figures marked R25 come from that run
and its sign-off, and figures marked R28 from that database built again
from the repository in run R28, which draws the same layout picture and
signs off with the same recorded figures. The ECO kept release
1.0's pins, outline, macros, power grid and M7 channels, so the pin places
and channel figures marked R11, from release 1.0's closed block, hold for
release 1.2. A figure that rests on the typical-only views of the SRAM
macros, or on the macro powers that the specification assumes, is marked as
an estimate.

Release 1.2: layer counters
---------------------------

Release 1.2 adds four read-only layer counters at 0x30 to 0x3C and changes
``ID`` to 0x5C0A_0002 (*SCU interface*, Registers and Layer counters). It is
a functional ECO on release 1.0's routed database after the Vt recovery ECO,
so the block keeps its pins, outline, macros, power grid and M7 channels, and
the 8533 grade stays at release 1.1. The database that goes to SoC
integration is the ECO's, ``build/scu_eco1/final.odb`` of release 1.2 (commit
51fe5d3, run R25), and ``make handoff`` builds its views.

.. list-table::
   :header-rows: 1

   * - what
     - update in the SoC
   * - software
     - yes: the four counters and the new ``ID``. Software that checks ``ID``
       must accept 0x5C0A_0002.
   * - netlist (``scu.v``, ``scu_physical.v``), Liberty, SPEF, GDS
     - yes: the ECO adds the counters' cells and replaces the response
       multiplexer, so take these views from ``make handoff`` of the release
   * - abstract LEF, pins, outline
     - no: ``make handoff-check`` compares the abstract with release 1.0's and
       fails on any difference in the outline or in a pin
   * - constraints (``scu_func.sdc``, ``scu_shift.sdc``)
     - no: the port budgets, clocks and exceptions are release 1.0's
   * - scan
     - the 16 ``clk`` chains grow by 9 flops each, to 727 or 728, which turns
       the polarity of each (see Modes and scan); the ports and the chain
       count stay, and the ATPG patterns must be written again

Release 1.3: hold buffer recovery on the 8533 grade
---------------------------------------------------

Release 1.3 removes the hold buffers that the 8533 grade does not need from
release 1.1's database (level ``scu_8533_rec``, *SCU specification*, Hold
buffer recovery). The 1 GHz grade stays at release 1.2. The grade keeps its
pins, outline, macros, power grid, M7 channels and clock tree, and its views
are built by ``make 8533-handoff`` from ``build/8533/build/scu_rec`` (commit
19eeb15, run R27).

.. list-table::
   :header-rows: 1

   * - what
     - update in the SoC for the 8533 grade
   * - netlist (``scu.v``, ``scu_physical.v``), Liberty, SPEF, GDS
     - yes: the removed buffers change the netlist, the block's arcs and
       parasitics, and the cell layers of the GDS
   * - abstract LEF, pins, outline
     - no: ``make handoff-check`` compares the abstract with release 1.0's and
       fails on any difference in the outline or in a pin
   * - constraints (``scu_func.sdc``, ``scu_shift.sdc``)
     - no: the grade's constraints are release 1.1's
   * - software, scan
     - no: the RTL, the registers and the scan chains are release 1.1's, so
       the ATPG patterns stand; only the gates between chain neighbours change
   * - top-level timing
     - time the SoC again with the new Liberty and SPEF, since the block's
       hold margins inside are smaller (5 ps where release 1.1 had 15 ps)

Speed grades
------------

The block comes in two speed grades, with the same macros, modes, outline,
pins, M7 channels and M8 and M9 straps. They differ in the ``clk`` period and
in the RTL. The 1 GHz grade is release 1.2's RTL: ``ID`` reads 0x5C0A_0002
and the four layer counters sit at 0x30 to 0x3C. The 8533 grade is release
1.1's RTL: ``ID`` reads 0x5C0A_0001, there are no layer counters, and a read
or write of 0x30 to 0x3C is answered ``REJECTED``. Take the views of the
grade that matches the SoC's memory bin. The rest of this document gives the
figures of the 1 GHz grade unless a section names the 8533 grade.

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk`` period
     - release
     - views
     - built by
   * - 1 GHz (LPDDR5X-8000)
     - 1,000 ps
     - 1.2, commit 51fe5d3, run R25: the Functional ECO 1 database
       (``scu_eco1``); 1.0, commit 401db95, run R14, before it
     - ``build/handoff/``
     - ``make handoff`` (from ``build/scu_eco1`` since release 1.2)
   * - 8533 (LPDDR5X-8533)
     - 937.5 ps
     - 1.3, commit 19eeb15, run R27: the hold buffer recovery ECO's database
       (``scu_8533_rec``); 1.1, commit 3e01e50, run R19, before it
     - ``build/8533/build/handoff/``
     - ``make 8533-handoff`` (from ``build/8533/build/scu_rec`` since
       release 1.3)

Both grades name their views alike (``scu.lef``, ``scu_func.sdc`` and so
on), so keep them apart by folder. The hand-off check of the 8533 grade
compares its abstract with release 1.0's and fails on any difference in the
outline or in a pin's name, direction, use, layer or rectangle, so one slot
takes either grade.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - view or figure
     - 1 GHz grade (R14; Functional ECO 1's figures from R25)
     - 8533 grade (R19; the recovery ECO's figures from R27)
   * - registers
     - release 1.2's: ``ID`` 0x5C0A_0002, layer counters at 0x30 to 0x3C
     - release 1.1's: ``ID`` 0x5C0A_0001, no layer counters
   * - ``clk`` period in ``scu_func.sdc``
     - 1,000 ps
     - 937.5 ps; scan port budgets 468.75 ps and the ``set_max_delay`` values 937.5 ps follow from it. Every other line is the same.
   * - ``scu_shift.sdc``
     - 10 ns shift clock
     - the same
   * - Liberty ``scu_ss.lib``, ``scu_ff.lib``
     - the 1 GHz block's arcs
     - the grade's own arcs: write them from the grade's folder, never mix the two
   * - outline, pins, M7 channels, M8 and M9 straps
     - release 1.0
     - equal to release 1.0 (888 of 888 pins compared by ``tests/handoff``)
   * - setup, func, SS (signoff)
     - +3.6 ps closed, +3.9 ps after the Vt ECO, +5.1 ps after Functional ECO 1
     - +9.5 ps closed, +5.2 ps after the Vt ECO, +5.2 ps after the recovery ECO
   * - hold, FF (signoff)
     - +1.2 ps, +2.0 ps, +7.0 ps after Functional ECO 1
     - +15.1 ps, +15.0 ps, +5.1 ps after the recovery ECO
   * - power on the workload, TT (signoff)
     - 82.68 mW, 82.57 mW, 82.61 mW after Functional ECO 1
     - 88.38 mW, 88.24 mW, 87.75 mW after the recovery ECO
   * - macro powers for IR drop
     - 3.0, 3.0 and 2.0 mW
     - 3.2, 3.2 and 2.14 mW (scaled by the clock)
   * - static IR drop, VDD and VSS (signoff)
     - 1.75%, 1.86% (1.75%, 1.85% after Functional ECO 1)
     - 1.86%, 1.98% (1.98% worst rail after the recovery ECO)
   * - Vt mix after the Vt ECO, SLVT / LVT / RVT (``tests/measure``)
     - 2.3% / 5.7% / 92.0%; 2.6% / 5.9% / 91.5% after Functional ECO 1
     - 2.2% / 6.6% / 91.2%; 2.5% / 7.4% / 90.1% after the recovery ECO
   * - logic leakage at SS, hot idle, before and after the Vt ECO
     - 522.5 and 359.1 uW; 381.2 uW after Functional ECO 1 (``tests/measure``, func mode, read in R26)
     - 685.2 and 420.9 uW; 413.1 uW after the recovery ECO (``tests/measure``, func mode)
   * - cells placed and routed, cell area
     - 62,358, 9,846 um2; 63,379, 9,983 um2 after Functional ECO 1
     - 69,687, 10,420 um2; 61,636, 9,833 um2 after the recovery ECO

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * -
     - width (um)
     - height (um)
     - area (um2)
   * - die
     - 191.592
     - 128.520
     - 24,623
   * - core
     - 189.432
     - 126.360
     - 23,937

The origin is the lower left corner of the die, and the core lies 1.08 um
inside the die on each side. The outline has been fixed since RTL freeze and
does not change with later runs. The south edge has no pins.

.. list-table::
   :header-rows: 1
   :widths: 10 40 8 14 28

   * - edge
     - ports
     - pins
     - layers
     - position along the edge (um), R11
   * - north
     - ``m_axi_ar*``, ``m_axi_r*``
     - 324
     - M3, M5
     - x = 1.2 to 94.7
   * - north
     - ``rst_n``, ``clk``
     - 2
     - M5, M3
     - x = 94.9, 96.5
   * - north
     - ``m_axi_aw*``, ``m_axi_w*``, ``m_axi_b*``
     - 358
     - M3, M5
     - x = 96.9 to 190.4
   * - west
     - ``pair_*``
     - 66
     - M4, M6
     - y = 44.0 to 65.9
   * - west
     - ``ring_in_*``, ``ring_clk``, ``ring_rst_n``
     - 51
     - M4, M6
     - y = 22.3 to 43.9
   * - west
     - ``scan_en``, ``scan_mode``, ``scan_in``
     - 19
     - M4, M6
     - y = 2.9 to 21.9
   * - east
     - ``ring_out_*``
     - 49
     - M4, M6
     - y = 8.1 to 28.8
   * - east
     - ``scan_out``
     - 17
     - M4, M6
     - y = 99.5 to 106.7

The north pins stay off M7. The pin regions are fixed by the flow, but the
pins are placed again after the cells in each run. Take their exact positions
from the abstract LEF of the release.

Routing over the block
----------------------

Nine vertical M7 channels cross the block over its full height (y = 0 to
128.520 um) and are kept free for your buses. Each channel is 111 M7 tracks
(7.104 um) wide, and together they hold 999 of the 2,994 M7 tracks, one
third. The M7 tracks have a pitch of 0.064 um with the first at
x = 0.016 um, and the channel centres lie one ninth of the die width
(21.288 um) apart. The table gives the blockage edges of each channel and the
x of its first and last free track.

.. list-table::
   :header-rows: 1

   * - channel
     - from x (um)
     - to x (um)
     - first track x (um)
     - last track x (um)
   * - 0
     - 7.088
     - 14.192
     - 7.120
     - 14.160
   * - 1
     - 28.336
     - 35.440
     - 28.368
     - 35.408
   * - 2
     - 49.648
     - 56.752
     - 49.680
     - 56.720
   * - 3
     - 70.896
     - 78.000
     - 70.928
     - 77.968
   * - 4
     - 92.208
     - 99.312
     - 92.240
     - 99.280
   * - 5
     - 113.520
     - 120.624
     - 113.552
     - 120.592
   * - 6
     - 134.768
     - 141.872
     - 134.800
     - 141.840
   * - 7
     - 156.080
     - 163.184
     - 156.112
     - 163.152
   * - 8
     - 177.392
     - 184.496
     - 177.424
     - 184.464

The router of the block treats the channels as blockages, and the power grid
places its M5 to M8 via stacks outside them. In the R11 database no M7 wire,
via or supply stack of the block lies in a channel, and in release 1.2's GDS
``tests/handoff`` finds no M7 shape in one (R28). Outside the channels M7
carries the signal wires and grid stacks of the block, and M8 and M9 carry its
supply straps. Your signals can therefore cross the block only in the
channels.

Power grid
----------

The grid of the block has M1 and M2 rails, M5 and M6 straps, and M8 and M9
straps, which *SCU specification* derives in its section Routing and power.
The supply pins are the M9 straps, which run over the core height
(y = 1.071 to 127.449 um). The straps of the two nets alternate as follows.

.. list-table::
   :header-rows: 1
   :widths: 8 12 10 12 29 29

   * - layer
     - direction
     - width (um)
     - pitch of a net (um)
     - VDD centre lines (um)
     - VSS centre lines (um)
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - y = 9.229 + 10.8 k, k = 0 to 10
     - y = 3.829 + 10.8 k, k = 0 to 11
   * - M9
     - vertical
     - 1.6
     - 5.4
     - x = 8.78 + 5.4 k, k = 0 to 33
     - x = 6.08 + 5.4 k, k = 0 to 34

You must feed each M9 strap of both nets at its south end, at its centre and
at its north end. Sign-off took the supplies as ideal at y = 1.5, 64.26 and
127.0 um on each strap (102 points on VDD and 105 on VSS). These points stand
for the SoC's M9 grid, which joins the straps at the north and south edges,
and for a bump row over the middle of the block. With fewer feed points the
drop of the block rises above the figures below.

The specification allows a static drop of 3% per rail, 21 mV at the nominal
0.7 V. Because the drops of the block and of the SoC grid add, the SoC grid
from the bumps to the feed points may take only what the block leaves.

.. list-table::
   :header-rows: 1

   * - rail
     - drop in the block, R25
     - worst place (R28)
     - left for the SoC grid
   * - VDD
     - 1.75% (12.2 mV), estimate
     - output macro 1, east edge
     - 1.25% (8.8 mV)
   * - VSS
     - 1.85% (13.0 mV), estimate
     - output macro 3, east edge
     - 1.15% (8.0 mV)

Both drops are estimates. They rest on the macro powers that the
specification sets for IR analysis and on the logic power of the workload
simulation at TT, which leaves out glitch power. On that workload the block
drew 82.61 mW at TT in R25 (82.7 mW in R11, before the Vt recovery ECO),
also an estimate, because the macro power comes from their typical views.

Clocks
------

``clk`` is the 1 GHz core clock, which the block shares with the NoC router.
Its pin is at the centre of the north edge. ``ring_clk`` is the 250 MHz ring
clock, asynchronous to ``clk``, with its pin on the west edge. The constraints
take 28 ps of setup and 8 ps of hold uncertainty on both clocks, and drive the
pins through ``BUFx8_ASAP7_75t_R`` (``clk``) and ``BUFx4_ASAP7_75t_R``
(``ring_clk``).

The table gives the clock arrival at the register clock pins in the
functional mode, counted from the clock pin with that driver. The insertion
delay is the mean arrival, and the skew is the latest arrival less the
earliest, over 11,639 registers on ``clk`` and 102 on ``ring_clk``. The last
column gives the largest distance from the mean of a register on a port path
(756 registers on ``clk``, 96 on ``ring_clk``), which sign-off limits to 5% of
the period. The macro clock pins are not among these registers, and the
macros enter the figures only as the load of their clock pins. The latest
``clk`` registers are the 140 flops of the layer counters, clocked at 395 to
421 ps at SS (R25), which no port path reaches. None of these figures is
marked as an estimate.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion delay (ps)
     - earliest (ps)
     - latest (ps)
     - skew (ps)
     - port registers from the mean (ps)
     - run
   * - ``clk``
     - SS, 0.63 V, 100 C
     - 322.3
     - 297.6
     - 421.4
     - 123.9
     - 17.4
     - R28
   * - ``clk``
     - TT, 0.70 V, 25 C
     - 241.3
     - 223.5
     - 314.2
     - 90.7
     - 22.1
     - R28
   * - ``clk``
     - FF, 0.77 V, 0 C
     - 197.1
     - 179.8
     - 255.5
     - 75.7
     - 25.5
     - R28
   * - ``ring_clk``
     - SS
     - 166.6
     - 162.3
     - 171.0
     - 8.7
     - 4.4
     - R28
   * - ``ring_clk``
     - TT
     - 120.1
     - 116.5
     - 122.1
     - 5.5
     - 2.2
     - R28
   * - ``ring_clk``
     - FF
     - 95.7
     - 92.6
     - 97.1
     - 4.5
     - 1.5
     - R28

The port budgets count from the mean arrival at the registers of the block.
Balance your clock tree so that the partner registers of each port are
clocked at that time, which is the arrival at the ``clk`` pin plus the
insertion delay. With these clocks release 1.2 closes setup at SS with 5.1 ps
of slack and hold at FF with 7.0 ps (R25). Neither path touches a macro, so
neither figure is an estimate.

Port budgets and registers
--------------------------

Each budget below is the part of the period that lies outside the block,
counted from the mean clock arrival at the registers of the block. The
minimum is 0 on all ports, which means that the block meets its hold checks
however short your path is. Your path must stay within the maximum. The
constraints drive and load the ports as the table shows.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside (ns)
     - driver
     - load (fF)
   * - ``m_axi_*``
     - ``clk``
     - 0 to 0.375
     - ``BUFx4_ASAP7_75t_R``
     - 3
   * - ``pair_*``
     - ``clk``
     - 0 to 0.42
     - ``BUFx8_ASAP7_75t_R``
     - 10
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 0 to 2.0
     - ``BUFx4_ASAP7_75t_R``
     - 5
   * - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``
     - 0 to 0.5
     - ``BUFx4_ASAP7_75t_R``
     - 5
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``ring_clk``
     - 0 to 2.0
     - ``BUFx4_ASAP7_75t_R``
     - 5
   * - all ports in the shift mode
     - both, at 10 ns
     - 0 to 3.0
     - as above
     - as above

The resets are not timed to a clock edge. Inside the block each reset pin
reaches its synchronizer within 1 ns.

The table names the registers behind each port group in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - ports
     - registers
     - between register and pin
   * - ``m_axi_ar*``
     - ``u_axi``: AR register (``ar_valid``, ``m_axi_araddr[39:5]``,
       ``m_axi_arid``, ``m_axi_arlen[0]``)
     - ``m_axi_arvalid`` is ``ar_valid`` gated by the core asynchronous
       reset. ``m_axi_arready`` enters the load of the AR register.
   * - ``m_axi_r*``
     - ``u_axi``: R input register (``r_valid_in``, ``r_id_in``,
       ``r_data_in``, ``r_last_in``), ``axi_error`` from ``m_axi_rresp``
     - ``m_axi_rready`` is ``r_ready`` gated by both core resets.
   * - ``m_axi_aw*``, ``m_axi_w*``
     - ``u_axi``: write-back stage (``aw_valid``, ``w_valid``,
       ``m_axi_awaddr[39:5]``, ``m_axi_wdata``)
     - The valids are gated by the core asynchronous reset.
       ``m_axi_awready`` and ``m_axi_wready`` enter the next state of the
       valids.
   * - ``m_axi_b*``
     - ``u_axi``: ``b_valid_in``, ``axi_error`` from ``m_axi_bresp``
     - ``m_axi_bready`` is high while both core resets are released.
   * - ``pair_valid``, ``pair_data``
     - ``u_pair_in``: skid buffer head (``lookup_row``, ``lookup_out_row``,
       ``head_no_work``, ``head_last``), second word (``spare_*``),
       ``occupancy``, offset count
     -
   * - ``pair_ready``
     - ``u_pair_in.ready``
     - gated by the core synchronous reset, itself a flop
   * - ``ring_in_*``, ``ring_out_*``
     - ``u_ring_node``: ``out_valid``, ``out_data`` (the one stage between
       ``ring_in`` and ``ring_out``), word register (``req_op``,
       ``req_addr``, ``req_data``), ``held``, ``answer``
     - ``ring_out_valid`` and ``ring_out_data`` are gated by the ring
       asynchronous reset.
   * - ``scan_in[n]``, ``scan_out[n]``
     - first and last flop of chain ``n``
     - ``scan_out[n]`` is the QN output of the last flop.
   * - ``rst_n``, ``ring_rst_n``
     - ``u_core_reset``, ``u_ring_reset`` (``scu_reset_sync``)
     -

The AXI outputs that do not vary are tied, as *SCU interface* lists under
Constant outputs. The configuration registers (*SCU interface*, Registers)
live in ``u_cfg`` on ``clk``. The ring node reaches them through the request
handshake, and no ring port path ends at them.

Resets
------

Each clock domain has a separate active-low reset. It is asserted
asynchronously and released through a two-flop synchronizer
(``scu_reset_sync``) inside the block, which lets you release it at any
time. Both clocks must run at all times, and each reset must be held
low for at least 16 ns, alone or together with the other. *SCU interface*, section
Resets, gives the outcome at the ports edge by edge.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - reset
     - clears
     - ports while it is low
     - after it rises
   * - ``rst_n``
     - the job: cache valid bits, window, miss registers, pipeline valids,
       weight banks, outstanding AXI transfers and the configuration
       registers
     - The AXI valids and readies fall at once. ``pair_ready`` falls on the
       second ``clk`` edge. The ring answers requests for this unit with
       ``CORE_RESET``.
     - The core runs from the fourth ``clk`` edge. ``pair_ready`` stays low
       until ``START``. Ring requests for this unit are served from 14 ns
       after the rise at the latest.
   * - ``ring_rst_n``
     - the ring node, with a request that it was handing to ``clk`` (a write
       that the core had taken stays done)
     - ``ring_out_valid`` falls at once and ``ring_out_data`` is zero.
       The core keeps running.
     - The node takes words from the third ``ring_clk`` edge.

``rst_n`` is also ARESETn of the AXI port, and the port of the NoC router
must be reset by the same signal. The kernel-map unit is not reset by ``rst_n``,
and after a core reset software restarts its pair list, as *SCU
specification* describes in What software must do. ``ring_rst_n`` is shared
by all nodes of the ring and by the ring master.

Modes and scan
--------------

The block is timed in two modes, each with an SDC file.

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``ring_clk``
     - ``scan_mode``
     - ``scan_en``
     - ``rst_n``, ``ring_rst_n``
   * - ``func``
     - 1 ns
     - 4 ns
     - 0
     - 0
     - free
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1
     - 1
     - held high

In functional use you must hold ``scan_mode`` and ``scan_en`` low.
``scan_en`` selects the scan input of the scan flops and enables all clock
gates. ``scan_mode`` passes ``rst_n`` and ``ring_rst_n`` straight through the
synchronizers, which gives the tester control of both resets. The tester shifts
both clocks at 100 MHz from one source.

The block has full scan with 17 chains, stitched by location within one clock
domain. Each chain runs from ``scan_in[n]`` on the west edge to
``scan_out[n]`` on the east edge.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops, R28
     - from ``scan_in`` to ``scan_out``, R28
   * - 0 to 15
     - ``clk``
     - 727 (728 in chains 2, 7 and 11)
     - inverts in every chain but 2, 7 and 11
   * - 16
     - ``ring_clk``
     - 100
     - does not invert

The chains hold 11,735 scan flops in release 1.2 (R28; 11,591 in release
1.0, whose chains 2, 7 and 11 held 719 flops and the others 718), and the six
flops of the reset synchronizers stay plain flops outside them. ASAP7 scan
flops have only a QN output, and the data inverts at each stage, so a chain
of odd length inverts from end to end. The chain lengths and order follow the
layout of each run. Take them from the release netlist. In R25 the shift
mode closes setup at SS with 6.27 ns of slack, and in R28 ``tests/scan_shift``
shifts data through all 17 chains of the final netlist without an error.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/``. They are built
from the checkout and are not kept in the repository. The release takes them
from the routed database after Functional ECO 1 since release 1.2, and
release 1.0 took them from the database after the Vt recovery ECO.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - view
     - contents
     - corners or modes
   * - GDS
     - The layout of the block. The nine SRAM macros are empty cells under
       their names, because the kit has no layout for them, and you merge
       their layouts.
     -
   * - abstract LEF
     - Outline, signal pins, VDD and VSS pins made of the M9 straps and the
       M8 straps under them, and obstructions over the whole die on M1 to M6
       and on M7 outside the nine channels.
     -
   * - netlist
     - Verilog with the physical cells (fill, tap and decap) for LVS, and
       without them for simulation and timing.
     -
   * - SPEF
     - Parasitics extracted from the routed database.
     - SS, FF
   * - Liberty
     - Timing models of the block, written one corner per session.
     - SS, FF
   * - SDC
     - Constraints of each mode.
     - ``func``, ``shift``

Because the kit has one set of extraction rules, both SPEF files carry the
same wire RC, and the corners differ in their cell libraries only. The Liberty
models are written from an SDC without a driving cell on the clock port,
because your clock tree drives that pin. Their clock insertion delay leaves
out the port driver that the figures under Clocks include. The SRAM macros
have a typical-only Liberty view (0.7 V, 25 C), which serves both corners,
and any arc of the models that passes through a macro is an estimate.

``write_timing_model`` leaves the SDC's 5% derates out of its arcs, so the
flow folds them back into the setup, hold and clock-to-output arcs from flat
timing of the same database. Use ``scu_ss.lib`` for setup and ``scu_ff.lib``
for hold, set no further derate on the ``scu`` instances, and time the
models with propagated clocks. The port delays of ``scu_func.sdc`` count
from the clock pin of one register near the mean clock arrival, which the SDC
names as the reference pin. ``make handoff-check`` reads the views as you
would and times a top around each model against the port budgets. In the
shift mode OpenSTA leaves 6,410 endpoints of release 1.2 (R28) behind the
kit's clock gates unconstrained, because the ``ICGx1`` Liberty puts a condition on its clock
arc, and the check reports them without failing. The signoff command times
them.

Open items
----------

* Release 1.2's three levels give ``SIGNOFF PASS`` with ``--release`` in
  R25, the release run, with nothing pending: the closed block (``scu``)
  passed 28 checks, the Vt recovery ECO's database (``scu_vt``) 29 and the
  Functional ECO 1 database (``scu_eco1``) 29, the ``frozen`` check of both
  ECOs among them.
* Three mutants of release 1.2's RTL survive (four of release 1.0's), and
  each is argued to be equivalent at the ports.
* The SRAM macros have typical-only timing views and no layout in the kit.
  You merge their layouts into the GDS.
