R3: early sign-off on the placed database
=========================================

``signoff run signoff/scu.toml --early`` on R2's ``5_place.odb`` first failed
in ``sdc``::

  FAIL  sdc          15 of 21 items passed
        fail driver/func: clk, pair_data[0], ... driven by BUFx8_ASAP7_75t_R, and no [[timing.port]] gives its driver
        fail load/func: m_axi_araddr[10], ... no [[timing.port]] gives load_ff (the SDC has 3)
        fail input_delay/shift: m_axi_arready, ... no [[timing.port]] gives input_ns

The configuration now states each port group's driver and load as the SDC
sets them, and a shift-mode budget of 30% of the 10 ns period on every port.
A second fault was in the SDC: the macros' early check derate of 0.90 made
their hold checks 10% easier, so both ends are now 1.10. That change alone
moves placed FF hold from -3.8 to -13.8 ps (R5), which the clock tree stage
repairs.

After the fixes the early run passes every group it judges::

  PASS  lock         2 of 2 items passed
  PASS  placement    2 of 2 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
        note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
  PASS  sdc          21 of 21 items passed
  SIGNOFF PARTIAL
