F1: sign-off function checks on the RTL
=======================================

``signoff run signoff/scu.toml --only lock,design,bench,coverage,mutants``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design
     - pass
   * - bench
     - 12 runs pass, 2.4 s of simulation, ``bench_hit_pairs_per_kcycle`` = 1000
   * - coverage
     - 100% of lines, 99.4% of branches
   * - mutants
     - 28 of 30 and 18 of 20 in control logic caught (bars 26 and 14)

The first draw left three survivors, and the second (after the ring node
drove zero in empty slots) four. New bench cases were written for each, and
none of the four is caught, because each is equivalent at the ports under legal
inputs:

- ``scu_fcache.sv:156`` (``!read_valid`` in ``fcache_idle``): ``read_valid``
  and ``u_ocache.stage_valid[1]`` load the same value and reset alike, so the
  output cache's idle term already holds the flush back.
- ``scu_weights.sv:116`` (``request_held``): a weight request is made only
  while no fetch is running, and a fetch ends only after its AR has left the
  holding register, so the term is always 0 on legal AXI.
- ``scu_sched.sv:305`` (``request_held``): it only changes which waiting fill
  goes out first. No order among fills is specified, and every result stays
  correct.
- ``scu_cfg.sv:63`` (reset value of ``armed``): it matters only if the ring
  request is still high when the core leaves reset, which a reset of the
  specified 16 ns never allows. A 6 ns reset, below the minimum, exposes it.
