SCU specification
=================

The SCU is one sparse convolution unit of the lidar perception SoC, which
carries four of them behind its 3D backbone. For each kernel offset of a
layer, the kernel-map unit sends a list of pairs. Each pair names an input row
of eight INT8 channels and an output row of eight INT32 partial sums. The SCU
multiplies the input row by the offset's 8x8 INT8 weight matrix and adds the
eight results into the output row. Products accumulate in two's complement
with wraparound, so every issue order gives the same bit-exact result as the
reference model (``model/scu_ref.py``).

Input rows are held in a feature cache, and output rows are accumulated in an
output cache and written back at the end of the layer. All memory traffic
goes over one 256-bit AXI4 master to the NoC. A scheduler keeps a window of
pending pairs and issues those whose input row is present while misses are
fetched. With eight output-channel columns the unit sustains one pair a cycle
on hits, that is 8 columns x 8 multipliers = 64 multiply-accumulates a cycle,
or 64 GMAC/s at 1 GHz.

The block is hardened flat in ASAP7 at 1 GHz, with about 51,000 standard
cells and nine SRAM macros, and a Vt recovery ECO follows closure. The ports,
registers, ring word, memory layout, and the outcome wherever requests meet,
are given in *SCU interface* and are not repeated here.

Units and memories
------------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - unit
     - module
     - contents
   * - ingress
     - ``scu_pair_in``
     - skid buffer on the pair stream, offset counter, weight-bank bit of each
       pair
   * - scheduler
     - ``scu_sched``
     - tag lookup pipeline, 32-entry window, eight miss registers (MSHRs),
       oldest-ready pick
   * - feature cache
     - ``scu_fcache``
     - four data banks, the tag macro, 256 valid flops, install register,
       64-bit row read
   * - weights
     - ``scu_weights``
     - two 512-bit flop banks (current and next offset), weight fetch
   * - MAC array
     - ``scu_mac_array``, ``scu_mac_column``
     - ``COLUMNS`` columns, each an 8-way INT8 dot product with a 19-bit sum
   * - output cache
     - ``scu_ocache``
     - four two-port macros, 128 tags with valid and dirty bits in flops,
       accumulate and bypass, refill register, write-back, flush
   * - AXI master
     - ``scu_axi``
     - read arbitration (fills, weights, refills), write-backs, routing of
       responses by ID, read-after-write guard
   * - configuration
     - ``scu_ring_node`` (``ring_clk``), ``scu_cfg`` (``clk``)
     - ring stage, request handshake between the clocks, registers
   * - wrappers
     - ``scu_sram_256x64``, ``scu_sram_256x32``, ``scu_rf_128x64``,
       ``scu_clock_gate``, ``scu_sync``, ``scu_reset_sync``
     - every macro, clock gate and synchronizer is instantiated through one
       of these

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - size (um)
     - ports
     - contents
   * - feature banks
     - ``fakeram_256x64``
     - 4
     - 16.72 x 42.0
     - one read or write
     - row ``4 line + b`` in bank ``b``, addressed by set
   * - feature tags
     - ``fakeram7_256x32``
     - 1
     - 8.36 x 42.0
     - one read or write
     - tag of each set (input row bits 23:10)
   * - output rows
     - ``fakeregfile_128x64``
     - 4
     - 8.36 x 33.6
     - one read, one write
     - channels ``2m`` and ``2m + 1`` in macro ``m``, addressed by output
       row bits 6:0

The feature cache is direct-mapped with 256 sets of one line, and a line is
four rows (32 bytes), so it holds 1,024 input rows. For input row ``r``, bits
1:0 select the bank, bits 9:2 the set and bits 23:10 form the 14-bit tag. A
pair reads one bank, and a fill writes all four banks and the tag in one
cycle. The valid bits are flops, because the macro contents are unknown after
power-up and the tags carry no base address. Reset and ``INVALIDATE`` clear
them.

The output cache is direct-mapped on output row bits 6:0, with a 17-bit tag
(bits 23:7) and the valid and dirty bits in flops. An output row is eight
INT32 (32 bytes) spread over the four macros, 64 bits in each.

Data flow
~~~~~~~~~

A pair enters at the west edge, is looked up in the tag macro and waits in
the window until its line is present. The pick sends the oldest ready pair to
the output tag stage and then to its feature bank. The 64-bit row goes east to
the MAC array, where each band of two columns multiplies it by the weights of
the pair's offset. The column sums go to the output cache at the east edge,
which adds them into the output row. Fill data, weights and output refills
arrive on the R channel at the north edge, and write-backs leave on AW and W
there. Every line fill, refill and write-back is one 256-bit beat, and the
64 bytes of weights of one offset are a two-beat burst.

Column count
~~~~~~~~~~~~

The parameter ``COLUMNS`` sets the number of output-channel columns. 8 is
planned, and 4 is supported in case trial synthesis shows that the block must
shrink. At 4 the array computes channels 0 to 3 in one cycle and 4 to 7 in
the next, so a pair takes two cycles and the sustained rate is half a pair a
cycle (32 GMAC/s). No other value is supported.

A column sum needs 19 bits. The largest product is (-128) x (-128) = 2^14, so
eight products reach 2^17, one more than an 18-bit signed value holds.

Hit pipeline
------------

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - cycle
     - stage
     - work
   * - 0
     - accept
     - the pair is taken on the edge that ends the cycle in which
       ``pair_valid`` and ``pair_ready`` are both high
   * - 1
     - tag read
     - tag macro address presented, valid flops and MSHRs compared
   * - 2
     - lookup
     - tag and valid compare, MSHR match (one allocated in this cycle
       included), reserved-set check, entry written to the window
   * - 3
     - pick
     - oldest ready entry selected and its fields registered
   * - 4
     - output tag
     - output tag compared and dirty bit set, feature bank address presented.
       A miss holds the pair here and stops the pick
   * - 5
     - row
     - bank data selected and registered
   * - 6
     - broadcast
     - row registered beside each band of two columns
   * - 7
     - multiply
     - Booth partial products, reduced to carry-save form
   * - 8
     - multiply
     - 16-bit products
   * - 9
     - sum
     - 8-way sum in each column, output macro read address presented
   * - 10
     - accumulate
     - macro read data or bypass register, plus the column sums, driven into
       the output macros' write pins and the bypass register

A hit that meets no contention is written on the edge that ends cycle 10,
eleven cycles from the accept cycle, against the 12 allowed. At four columns
the second half of the channels trails by one cycle and the write moves to
the edge that ends cycle 11, which is still within 12.

Accumulate loop
~~~~~~~~~~~~~~~

The accumulate is one cycle, so that back-to-back pairs to one row never
stall. The loop runs from the output macros' read clock through the bypass
select and the 32-bit add to the macros' write pins, and spans all four
macros.

.. list-table::
   :header-rows: 1

   * - step
     - ps
   * - macro clock to read data (218 typical, 10% derate)
     - 240
   * - bypass select
     - 30
   * - 32-bit add
     - 220
   * - wire across the four macros
     - 40
   * - macro write setup (50 typical, 10% derate)
     - 55
   * - setup uncertainty
     - 28
   * - total
     - 613

This leaves 387 ps of the 1,000 ps period. The column sums arrive from flops
and the bypass select is decoded in cycle 9 from the rows of the two pairs,
so only the 2:1 mux is in the loop.

Bypass
~~~~~~

The bypass register holds the sum written on the last edge, with its row. A
pair reads the output macro on the edge that ends its cycle 9. When the pair
ahead of it, one cycle earlier, goes to the same row, that read falls on the
edge that writes the row, and the macro cannot return the new sum. The pair
then takes the bypass register instead, which holds exactly that sum. At a
distance of two cycles or more the read falls after the write, and the macro
returns the new data. Pairs never change their spacing after cycle 4, because
a held pair waits at cycle 4 and the bank cycle that a fill takes is a gap at
the pick. One bypass stage therefore covers every distance, and an output
miss only stalls the issue, because only hits must run at full rate.

Pick loop
~~~~~~~~~

The pick selects the oldest ready entry of 32 and registers its fields, and
the entry it took is cleared before the next pick. This loop has a budget of
about 500 ps of the 972 ps left after uncertainty. The output tag compare (a
128:1 select of the tag, valid and dirty flops and a 17-bit compare) is kept
out of it in its own stage, because the two together come to 1,000 to
1,130 ps with clocking margins.

Ordering rules
--------------

The scheduler, the caches and the AXI master keep the following rules. With
them any issue order gives the reference result and nothing deadlocks.

1. **Victim lines.** A fill is requested only when no window entry that has
   not issued, and no picked pair that has not yet read its feature bank
   (such as one held at the output tag stage), uses the line that the fill
   will replace. From that request the set is reserved. Every lookup to it
   for another tag, hit or miss, becomes a missing entry that requests its
   own fill after the install.
   The check is made at the request and not at the install, because a fill
   that waited to install would keep ``m_axi_rready`` low, and a held pair
   whose refill is behind it on the R channel would hang the unit.

2. **Lookups in flight.** A lookup between tag read and window write sees
   every install, MSHR allocation and reservation made while it is in the
   pipeline, the same cycle included. So no entry waits on an MSHR that is
   already free or misses one that is new.

3. **Shared misses.** Two misses to one line share one MSHR. A miss to a set
   with a fill in flight for another tag waits for that install before it
   requests its own fill.

4. **Install.** Read data goes to one 256-bit install register. A feature line
   waits there until the pick gives up one cycle for the bank write, within
   the bound given in *SCU interface*, and ``m_axi_rready`` is low only while
   the register is full. The install waits on nothing else, so no deadlock
   can form through the R channel.

5. **Output conflicts.** The dirty bit is set at the output tag stage. On an
   output miss the pair holds there, and the victim read and the refill write
   wait until every earlier pair between that stage and its write has
   written. Those pairs sit in cycles 5 to 10, so this takes at most six
   cycles (seven at four columns). The refill beat waits in its own register.

6. **Read after write.** A refill of an output row waits until every
   write-back of that row has its B response.

7. **Weights.** A pair of offset ``k + 2`` waits at ingress until every pair
   of offset ``k`` has left the multipliers and the freed bank holds the new
   weights. No pair issues before its bank is loaded.

8. **Flush.** From the edge that takes the last word of the final offset,
   ingress takes no pair until the next ``START``. The flush starts only once
   every pair of the layer has been accumulated, the last pair of the final
   offset included, and no refill is pending. The pick reorders pairs, so the
   last pair taken is not always the last written. The flush writes back
   every dirty row, clears every output valid bit, and reports done after the
   last B response.

9. **AXI errors.** A response other than OKAY sets ``STATUS.AXI_ERROR``, and
   the transfer completes with the data returned. Nothing waits for a retry.

Model-checked decisions
~~~~~~~~~~~~~~~~~~~~~~~

Two Murphi models check these rules (``make model``, with Rumur), and *Models*
gives their runs, sizes and traces. ``model/pipeline.m`` steps the scheduler
and the output cache one clock at a time, from the ingress register to the
accumulate. ``model/messages.m`` takes one step per message and adds the
weight banks and offsets. Both run at the smallest size at which requests collide: three
pairs, two feature sets of two tags, two MSHRs, two output rows on one output
index and two write-backs in flight. They check that every pair reads its own
line and weights, that every product is added exactly once to a resident row,
that a refill returns every sum written before it, that done comes only with
every product in memory, that no response arrives that its endpoint does not
expect, and that the layer can always complete.

Both pass as specified. Each decision below replaced a rule as first planned,
and the models keep that rule as a variant that must still fail with its
counterexample:

.. list-table::
   :header-rows: 1
   :widths: 62 8 30

   * - decision
     - rule
     - planned rule fails with
   * - A fill waits while a ready window entry (one picked in this cycle
       included) or the pair at the output tag stage belongs to the victim's
       set. The check is by set index, because any such pair uses the line
       that the set holds.
     - 1
     - a held pair reads another line
   * - The install never waits for the pair at the output tag stage.
     - 1, 4
     - a hang with ``m_axi_rready`` low
   * - Cycle 2 decides with the valid bits, reservations and MSHRs as they
       stand after the install and request of that same cycle, and takes the
       tag of any install to its set while it waits there.
     - 2
     - a pair reads another line
   * - The victim is read in the first cycle in which cycles 5 to 10 hold no
       pair.
     - 5
     - a product written to a row that is not resident
   * - A refill waits for the B responses of its row's write-backs.
     - 6
     - a refill returns stale data
   * - One bypass stage holds the previous cycle's write. A refill write never
       feeds it.
     - 5
     - an accumulate reads a stale sum
   * - The flush waits until the last word of the final offset has been taken
       and every taken pair has been written (a count of taken against written
       pairs).
     - 8
     - done reported with a pair unwritten

The models also fixed these details, which the RTL follows:

* A miss enters the window as a missing entry without an MSHR. One fill a
  cycle is requested from the window, for the oldest missing entry whose set
  is not reserved, whose victim is not needed and for which an MSHR is free.
  In that cycle the MSHR is allocated, the AR is queued, the set is reserved
  with the new tag, and every missing entry of the same line is attached to
  the MSHR.
* A waiting entry is never looked up again through the tag macro. An install
  makes ready every entry on its MSHR and every missing entry of its line.
  Missing entries of other lines in that set stay missing and request their
  own fill. A lookup to a set reserved for another tag gives a missing entry,
  and one to a set reserved for its own tag waits on that MSHR.
* An install writes the four banks, the tag macro and the valid bit in any
  cycle in which no pair leaves the output tag stage, and the pick stops while
  a fill waits. A fill is therefore installed in the first or second cycle
  after it lands. The tag read in cycle 1 holds for the install cycle, because
  the tag macro has one port.
* ``m_axi_rready`` is the inverse of the install register's full flag for
  every ID. IDs 0 to 7 go to the install register, ID 8 to the bank being
  loaded and ID 9 to the refill register.
* A pair reads its bank, and sets the dirty bit, in the cycle in which it
  leaves the output tag stage. A miss holds the pair and stops the pick in
  the same cycle. The refill AR goes out from the next cycle, once no
  write-back of that row lacks its B response, and the refill is written
  after the victim read.
* A pair leaves ingress only when the weights of its own offset are loaded.

The message model leaves out cycle timing, the window size and the lookup
pipeline. The pipeline model leaves out the weights, the skid buffer and
the four rows of a line. Neither has the AR and AW handshakes, more than one
output index, resets, AXI errors, the configuration ring or the four-column
mode. The ring and the resets are covered by the testbench and the two-node
ring test, and every counterexample above is a directed testbench case.

Sustained rate and read latency
-------------------------------

The read latency ``L`` is counted from the cycle in which an AR handshake
completes to the cycle in which the first R beat of that read is valid. The
sustained rate assumes ``L = 40``, and the workload runs at that latency.

With two weight banks, the weights of offset ``k + 2`` are fetched into the
bank that offset ``k`` frees, while offset ``k + 1`` runs. The fetch is
hidden when offset ``k + 1`` has at least as many pairs as there are cycles
between the acceptance of the last pair of offset ``k`` and the release of
the first pair of offset ``k + 2`` from ingress:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - last pair of offset ``k`` drains to the end of the multipliers
       (cycles 1 to 8)
     - 8
   * - weight read registered at the north edge
     - 1
   * - AR handshake to the first beat
     - ``L``
   * - two beats
     - 2
   * - second beat written into the bank from the north-edge register
     - 1
   * - loaded bank seen at ingress
     - 1
   * - total
     - ``L + 13``

At ``L = 40`` an offset of at least 53 pairs keeps the unit at one pair a
cycle on hits. A shorter offset is correct but slower, at ``N / (L + 13)``
pairs a cycle for ``N`` pairs. For example, 64 pairs at ``L = 100`` give 0.57.
At four columns an offset of ``N`` pairs lasts ``2N`` cycles and the drain one
cycle more, so about 27 pairs suffice at ``L = 40``.

The figure of one pair a cycle applies to a hit-only pair list at ``L = 40``,
with offsets of at least 53 pairs and every line that the list uses already
in the feature cache.

Layers
------

``START`` fetches the weights of offsets 0 and 1. The first pair waits at
ingress until bank 0 is loaded. Offsets follow one another by their ``last``
words, and offset ``k`` uses bank ``k mod 2``. Once every pair of the final
offset has been accumulated, the flush walks the output cache, writes back
each dirty row (one AW and one W beat each), clears the output valid bits and
sets ``DONE`` after the last B response. The flush takes at least one cycle
for each dirty row. The feature cache keeps its lines across layers unless
``INVALIDATE`` is written.

What software must do
~~~~~~~~~~~~~~~~~~~~~

* You must write the starting value (zero or a bias) of every output row
  that the layer touches before ``START``, because the first access to a row
  reads it from memory.
* You must set ``INVALIDATE`` with ``START`` whenever the feature memory or
  ``FEATURE_BASE`` has changed since the last layer, because the tags carry
  no base address.
* After a core reset the job is lost and the registers are cleared. You must
  restart the kernel-map unit's pair list from the first word of the layer,
  write the output rows' starting values again (rows written back before the
  reset hold partial sums), and write the registers again before ``START``.
  ``pair_ready`` stays low until then, so no word of the old list is taken.
* After a ring reset, the ring master must send nothing before the third
  ``ring_clk`` edge after ``ring_rst_n`` rises. A request that had no
  response is lost, although a write that the core had already taken is
  done.
* Read ``STATUS.AXI_ERROR`` after ``DONE``. A set bit means that some data of
  the layer came from a failed transfer.

Clocks and resets
-----------------

``clk`` (1 GHz) runs the whole datapath and is shared with the NoC router.
``ring_clk`` (250 MHz) is asynchronous to it and runs only the ring node. In
scan shift every clock runs at 10 ns.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - scheme
   * - request strobe
     - ``ring_clk``
     - ``clk``
     - two-flop synchronizer
   * - request op, address and data
     - ``ring_clk``
     - ``clk``
     - held from the rise of the strobe until the acknowledge is seen
   * - acknowledge
     - ``clk``
     - ``ring_clk``
     - two-flop synchronizer
   * - response op and data
     - ``clk``
     - ``ring_clk``
     - held while the acknowledge is high
   * - core reset
     - ``clk``
     - ``ring_clk``
     - two-flop synchronizer in the node
   * - ``rst_n``
     - pin
     - ``clk``
     - ``scu_reset_sync``
   * - ``ring_rst_n``
     - pin
     - ``ring_clk``
     - ``scu_reset_sync``

A ring request for this unit crosses to ``clk`` by a four-phase handshake.
The node registers the request's op, address and data and raises the strobe.
The core sees the strobe through its synchronizer, reads the held fields,
executes the access, holds the response and raises the acknowledge. The node
sees the acknowledge, takes the response, drops the strobe and sends the
response in the first empty slot. The core drops the acknowledge when it sees
the strobe low. The node raises the strobe for its next request only once it
sees the acknowledge low, and the core executes a request only after it has
seen the strobe low since its own reset. Only the strobe and the
acknowledge pass through synchronizers. On an idle ring the response leaves about four ``ring_clk``
cycles after the request arrived.

A ring reset reaches the core only as the fall of the request strobe, which
the node clears on its first edge in reset. A write that the core has already
executed stays done, and its response is lost.

Responses have their own op codes and are forwarded unchanged, and only
requests are matched against the hop count and decremented, so that the next
unit never takes a response as a request.

Resets
~~~~~~

Each domain has its own reset, and a reset of one leaves the other running.
The outcome at the ports is given in *SCU interface*. ``scu_reset_sync``
clears its first flop pair at once when its pin falls and releases it on the
second edge after the pin rises. That output is the domain's asynchronous
reset. The core's synchronous reset comes from a second flop pair, so it is
asserted two ``clk`` edges after ``rst_n`` falls and ends four ``clk`` edges
after ``rst_n`` rises. The ring node uses the asynchronous reset as a
synchronous clear, so it is cleared on the first ``ring_clk`` edge in reset
and acts again from the third edge after ``ring_rst_n`` rises. Every flop
except those of the reset synchronizers has a synchronous reset or none,
because ASAP7 scan flops have no asynchronous reset.

The handshake outputs are treated by whether their partner shares the reset.
The AXI valids and readies are forced low at once by the asynchronous reset,
because the router shares ``rst_n`` as ARESETn and is itself in reset.
``ring_out_valid`` is forced low at once by ``ring_rst_n``, which the whole
ring and its master share. The kernel-map unit is not reset by ``rst_n``, so
``pair_ready`` is a flop that the synchronous core reset clears, on the edge
given in *SCU interface*. It changes only on a ``clk`` edge, so its fall can
never land in the partner's setup window. A word taken before that edge is
lost with the job.

The node sees the core leave reset through its two-flop synchronizer, which
takes more than one ``ring_clk`` period after the asynchronous core reset is
released, while the synchronous core reset ends two ``clk`` edges after that
release. The node therefore hands over no request before the core runs.

Both clocks must run during either reset. Every reset, alone or with the
other, must be held low for at least 16 ns, which is four ``ring_clk``
periods. The minimum comes from what each reset must clear:

.. list-table::
   :header-rows: 1
   :widths: 52 22 26

   * - what the reset must clear
     - edges
     - latest, after the fall
   * - ``rst_n``: core reset asserted through its synchronizer
     - 2 ``clk``
     - 2 ns
   * - ``rst_n``: node sees the core reset through its two-flop synchronizer
     - up to 3 ``ring_clk``
     - 12 ns
   * - ``rst_n``: node abandons a held request (``CORE_RESET`` response) and
       drops the strobe
     - 1 ``ring_clk``
     - 16 ns
   * - ``ring_rst_n``: node cleared and strobe low
     - 1 ``ring_clk``
     - 4 ns
   * - ``ring_rst_n``: core sees the strobe low through its two-flop
       synchronizer and drops the acknowledge
     - up to 4 ``clk``
     - 8 ns

For ``rst_n`` the node must see the core reset. A node that missed it would
keep its strobe high, and the core, which after reset executes only a request
that it has seen start, would never answer, so the ring master would wait on
this unit for ever. The strobe is low within 16 ns, and the core has seen it
low well before it leaves reset, four ``clk`` edges after the rise. For
``ring_rst_n`` both halves of the handshake are idle within 8 ns, and 16 ns
gives both resets one minimum with two ``ring_clk`` periods to spare. The two
sides are cleared independently, so with both resets either may rise first.

Ports
-----

The port list is in *SCU interface*. The constraints drive and load the ports
as below, and the budgets are those of the specification's limits. Every
budget counts from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 8 14 18

   * - ports
     - partner
     - driver
     - load
     - outside
     - at the block edge
   * - ``m_axi_*``
     - NoC router beside the north edge
     - ``BUFx4_ASAP7_75t_R``
     - 3 fF
     - 375 ps
     - every input and output registered
   * - ``pair_*``
     - kernel-map unit across the spine, through repeaters
     - ``BUFx8_ASAP7_75t_R``
     - 10 fF
     - 420 ps
     - skid buffer flops, ``pair_ready`` from a flop
   * - ``ring_in_*``, ``ring_out_*``
     - ring stages of the neighbouring units
     - ``BUFx4_ASAP7_75t_R``
     - 5 fF
     - 2,000 ps
     - one register between ``ring_in`` and ``ring_out``
   * - ``scan_*``
     - SoC test wiring
     - ``BUFx4_ASAP7_75t_R``
     - 5 fF
     - 500 ps, 2,000 ps on chain 16
     - first and last flop of each chain
   * - ``clk``, ``ring_clk``
     - SoC clock tree
     - ``BUFx8_ASAP7_75t_R``, ``BUFx4_ASAP7_75t_R``
     -
     -
     -
   * - ``rst_n``, ``ring_rst_n``
     - reset controller
     - ``BUFx4_ASAP7_75t_R``
     -
     - 1 ns to the synchronizer
     - ``scu_reset_sync``

Inside the block, an AXI path has 1,000 - 375 - 28 = 597 ps, and about 560 ps
after the 5% derate and the flop setup. A pair path has 1,000 - 420 - 28 =
552 ps, about 520 ps after derate. A ring path has 4,000 - 2,000 - 28 =
1,972 ps. The AXI valids and readies pass one gate after their flop, which
forces them low in reset, and the 560 ps covers it. The resets are not timed
to an edge, because they assert at any time and release only through
``scu_reset_sync``. Their path to the synchronizer is bounded instead.

Timing budgets
--------------

All budgets hold at SS, 0.63 V, 100 C. The macros have only a typical timing
view (0.7 V, 25 C), so their figures, and the accumulate loop that rests on
them, are estimates until a slow view exists.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - path
     - budget
   * - clock
     - 1,000 ps, 28 ps setup and 8 ps hold uncertainty, 5% derate (10% on the
       macros)
   * - macro read
     - 240 ps clock to data and 55 ps setup, derate included
   * - accumulate loop
     - 613 ps (above)
   * - AXI
     - 375 ps outside, about 560 ps inside, registered at the north edge
   * - pair stream
     - 420 ps outside, about 520 ps inside, ``pair_ready`` from a flop
   * - ring
     - 2 ns outside of the 4 ns period
   * - pick loop
     - about 500 ps
   * - scan mux
     - about 18 ps on every flop's data path

The 64-bit row fans out to 64 multipliers. It is registered beside each band
in cycle 6, so the wire from the banks to the bands has a whole cycle, and it
crosses the east feature stack on M6 and is rebuffered for each band.

Scan and clock gating
---------------------

The block has full scan, shifted at 100 MHz, with 16 chains on ``clk`` and
one on ``ring_clk``. Flops are swapped for scan flops and stitched by
location in the flow, one domain to a chain, so each ``clk`` chain holds about
600 of the roughly 9,800 flops. ASAP7 scan flops have only a QN output, so
the chains invert from flop to flop, and the scan shift simulation must
expect that. In ``scan_mode`` the reset synchronizers pass ``rst_n`` and
``ring_rst_n`` straight through, so that the tester controls every reset.
Every clock gate is enabled by ``scan_en``. The scan mux adds about 18 ps to
each functional path into a flop.

Floorplan
---------

The outline is fixed at RTL freeze from the frozen netlist. The plan sizes it
from about 8,000 um2 of standard cells, scan flops included, and the macros:

* feature banks: 4 x 16.72 x 42.0 = 2,809 um2
* tag macro: 8.36 x 42.0 = 351 um2
* output macros: 4 x 8.36 x 33.6 = 1,124 um2
* total macros: 4,284 um2

At 54% utilization (cells and macros over the core) the core needs
12,284 / 0.54 = 22,748 um2, which at 3:2 is 184.7 x 123.1 um. The core is
therefore 185 x 123 um (22,755 um2, 54.0%). The standard cells fill 43% of
the area that the macros leave.

Macros
~~~~~~

Every macro has its signal pins on M4 along its left edge, and its supply
pins as M4 straps across its full width. M1 to M4 are blocked over the
macros, so the supply straps are reached from M5.

.. list-table::
   :header-rows: 1
   :widths: 20 44 12 24

   * - macro
     - place
     - orientation
     - pins face
   * - tag
     - west edge, upper half, beside the scheduler
     - MY
     - east, the scheduler
   * - feature banks 0, 2
     - west stack of two, east of the scheduler
     - MY
     - east, the channel
   * - feature banks 1, 3
     - east stack of two, 12 um east of the first
     - R0
     - west, the channel
   * - output macros 0, 2
     - west column at the east edge, beside the MAC bands
     - R0
     - west, the accumulate logic
   * - output macros 1, 3
     - east column, 15 um east of the first
     - R0
     - west, the channel

The 12 um channel between the feature stacks carries the bank addresses, the
fill data (which enters it from the north) and the row select. The MAC array
lies between the feature banks and the output macros in four bands, each
beside the output macro that its two columns write. From west to east the
macros and channels take 8.36 + 16.72 + 12 + 16.72 + 8.36 + 15 + 8.36 =
85.5 um of the 185 um, which leaves about 100 um for the scheduler, the MAC
array and the accumulate logic. The feature stacks are 84 um high and the
output columns 67.2 um, which leaves room above them for the AXI read and
write paths along the north edge.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - pitch (um)
     - layers
   * - north
     - AXI (682), ``clk``, ``rst_n``
     - 684
     - 0.27
     - M3, M5
   * - west
     - pair stream (66), ring in with ``ring_clk`` and ``ring_rst_n`` (51),
       ``scan_en``, ``scan_mode``, ``scan_in`` (19)
     - 136
     - 0.90
     - M4, M6
   * - east
     - ring out (49), ``scan_out`` (17)
     - 66
     - 1.86
     - M4, M6

The AXI pins are AW 59, W 291, B 8, AR 59 and R 265. The north pins stay off
M7, which is reserved. ``clk`` and ``rst_n`` sit at the centre of the north
edge.

Routing and power
~~~~~~~~~~~~~~~~~

Signals route on M1 to M7. One third of the M7 tracks, about 960 of 2,890
(62 um of the width), are kept free for the SoC's sensor-to-NPU buses. They
are evenly spaced vertical channels across the whole block, which the flow
blocks for routing and the abstract leaves out of its M7 obstruction.

The grid uses M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps with
the block's supply pins on M9. M7 carries only the via stacks from M6 to M8,
placed outside the reserved channels. The static drop stays within 3% on
each rail, 21 mV at the nominal 0.7 V, and is this block's share of the SoC's
budget. The macros draw 4 x 3 + 3 + 4 x 2 = 23 mW (about 33 mA at 0.7 V), and
the logic draws what the workload simulation gives. The strap pitch is set
from the first IR analysis at that power.

Vt mix
------

Synthesis and repair may use RVT, LVT and SLVT cells, with RVT flops and clock
buffers. After closure an ECO on the routed database swaps cells to slower
flavours in order of slack until SLVT is at most 32% and RVT at least 30% of
the standard cells, with fill, tap and decap cells excluded. Timing must close
at both corners after the swap, and no routing is added. At 51,000 cells this
allows at most 16,320 SLVT cells and needs at least 15,300 RVT cells. The
9,800 flops are 19% of the cells, so about 5,500 more cells, clock buffers
included, must end up as RVT. The ECO is a script on the closed database with its own sign-off
configuration and the same limits.

Area
----

The figures below are the plan's estimate. They stand until trial synthesis
gives the count.

.. list-table::
   :header-rows: 1

   * - item
     - cells
     - um2
   * - MAC array (64 multipliers, sums, pipeline)
     - 23,500
     - 3,000
   * - output cache (tags, accumulate, refill register)
     - 8,000
     - 1,700
   * - scheduler (window, MSHRs, pick, valid flops)
     - 5,000
     - 1,000
   * - weights, feature cache control, AXI, configuration
     - 6,000
     - 1,100
   * - clock gates, buffers, repair
     - 8,500
     - 500
   * - scan flops, about 9,800 at 0.07 um2 more each
     -
     - 700
   * - total
     - about 51,000
     - about 8,000

The scan flop cost is that of ``SDFHx1_ASAP7_75t_R`` (0.365 um2) over
``DFFHQNx1_ASAP7_75t_R`` (0.292 um2).

Status
------

The model results above come from the runs that *Models* records. Every
timing, area and power figure in this document is a budget or an estimate,
and none was measured. Measured figures are recorded in ``runs/`` and in the
results table of the README.
