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
     - two-entry skid buffer on the pair stream, offset counter, weight-bank
       bit of each pair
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
     - two 512-bit flop banks (current and next offset), each loaded as two
       clock-gated 256-bit halves, weight fetch
   * - MAC array
     - ``scu_mac_array``, ``scu_mac_column``
     - ``COLUMNS`` columns, each an 8-way INT8 dot product with a 19-bit sum
   * - output cache
     - ``scu_ocache``
     - four two-port macros, 128 tags with valid and dirty bits in flops,
       accumulate and bypass, refill register, write-back, flush
   * - AXI master
     - ``scu_axi``
     - read arbitration (refills, weights, fills), holding registers, fill
       register, write-backs, routing of responses by ID, read-after-write
       guard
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
pair reads one bank. A fill writes the tag in the cycle after its request and
all four banks in one cycle at its install. The valid bits are flops, because the macro contents are unknown after
power-up and the tags carry no base address. Reset and ``INVALIDATE`` clear
them.

The output cache is direct-mapped on output row bits 6:0, with a 17-bit tag
(bits 23:7) and the valid and dirty bits in flops. Each tag sits behind a
clock gate of its own. An output row is eight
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
     - the pair is taken into the two-entry skid buffer on the edge that ends
       the cycle in which ``pair_valid`` and ``pair_ready`` are both high
   * - 1
     - tag read
     - tag macro and valid flop read, line compared with every allocated MSHR
       and with the pair in cycle 2
   * - 2
     - lookup
     - hit, shared MSHR or new MSHR, entry written to the lowest free window
       entry
   * - 3
     - pick
     - oldest ready entry selected and read into the issue register, or
       into the issue skid while the issue register holds
   * - 4
     - output tag
     - output tag compared. A hit reads its feature bank and sets the dirty
       bit on the edge that ends the cycle. A miss holds the pair here, and
       the next pair picked waits in the issue skid
   * - 5
     - row
     - bank data selected and registered
   * - 6
     - broadcast
     - row registered beside each band of two columns
   * - 7
     - multiply
     - Booth recoding once per band, partial products reduced to two vectors
   * - 8
     - multiply
     - 16-bit products
   * - 9
     - sum
     - 19-bit sum in each column, output macro read address presented
   * - 10
     - accumulate
     - macro read data or bypass register, plus the column sums, driven into
       the output macros' write pins and the bypass register

A pair leaves the skid buffer for cycle 1 only when its offset's weight bank
is loaded and the lookup has room (see Ordering rules). A hit that meets no
contention is written on the edge that ends cycle 10, eleven cycles from the
accept cycle, against the 12 allowed. The hit latency test
(``tests/hit_latency``) measures 11 cycles for every warm hit at eight
columns, with the accept cycle counted as cycle 0.

At four columns the array computes channels 4 to 7 one cycle after 0 to 3 and
holds the first half, so all eight sums reach the accumulate in cycle 11. The
write moves to the edge that ends cycle 11, twelve cycles from the accept
cycle, which is still within the limit. This case has not been measured.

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

This leaves 387 ps of the 1,000 ps period. The column sums arrive from flops,
the bypass select is a flop set in cycle 9, and a refill enters through the
adder's other input, so the macro data passes only the 2:1 bypass mux and one
gate on its way to the adder.

Bypass
~~~~~~

The bypass register takes the adder output on every edge. A pair reads the
output macro on the edge that ends its cycle 9. When the pair one cycle ahead
of it goes to the same row, that read falls on the edge that writes the row,
and the macro cannot return the new sum. A flop set in cycle 9 records that
the two pairs share the row index, and in cycle 10 the pair takes the bypass
register instead, which holds exactly that sum. At a distance of two cycles
or more the read falls after the write, and the macro returns the new data.

Pairs never change their spacing after cycle 4, because a held pair waits at
cycle 4 and the bank cycle of a fill is a gap at the pick. One bypass stage
therefore covers every distance. A refill also passes through the adder, but
only while cycles 5 to 10 are empty, so no pair takes the bypass behind it.

Window and pick
~~~~~~~~~~~~~~~

The window has 32 entries. Cycle 2 writes the pair into the lowest free
entry, whose fields sit behind one clock gate, and updates a 496-bit
triangular age matrix that records which of every two entries is older. The
pick forms the oldest ready entry as a one-hot vector from that matrix and
reads its fields into the issue register through an AND-OR tree, and the
entry is cleared on the same edge. The pick stops in every cycle in which the
issue skid is full, or in which the install register holds a fill beat, its
install cycle included (rule 4). At four columns it waits instead for the
issue register to be empty, so a pair leaves cycle 4 at most every second
cycle and the skid stays empty.

The pick loop has a budget of about 500 ps of the 972 ps left after
uncertainty. The output tag compare (a 128:1 select of the tag, valid and
dirty flops and a 17-bit compare) would take it to 1,000 to 1,130 ps with
clocking margins, so the compare has a stage of its own, and its result
(``issue_hold``) does not reach the pick. In its own cycle it enables the
issue register and the skid's valid flop, which closes a shorter loop from
the issue register back to itself, and it also sets the dirty bit, starts a
miss and sets the valid of cycle 5. To keep that loop short, the output cache
decodes the pair's index and the flush index separately and ORs the selected
entries instead of multiplexing the index. ``issue_hold`` does not reach the
feature bank pins (see Bank port).

Issue skid
~~~~~~~~~~

The issue skid is a one-entry register behind the issue register, with the
same fields (set, feature bank, weight bank and output row). It lets the
pick run from registered state only. The pick needs an empty skid and never
looks at ``issue_hold``, so while the issue register holds on an output
miss, one more pair can be picked and waits in the skid. The table gives the
next state in every case.

.. list-table::
   :header-rows: 1

   * - issue register
     - skid
     - pick
     - issue register takes
     - skid takes
   * - empty, or leaving
     - empty
     - yes
     - the picked pair
     - nothing
   * - empty, or leaving
     - empty
     - no
     - nothing (empty)
     - nothing
   * - empty, or leaving
     - full
     - never
     - the skid's pair
     - nothing (empty)
   * - held
     - empty
     - yes
     - nothing (keeps its pair)
     - the picked pair
   * - held
     - empty
     - no
     - nothing (keeps its pair)
     - nothing
   * - held
     - full
     - never
     - nothing (keeps its pair)
     - nothing (keeps its pair)

Because the pick waits for an empty skid, no cycle both drains the skid and
picks, so pairs leave cycle 4 in the order in which they were picked, and
none is lost or taken twice. When a held pair hits and leaves, the skid's
pair follows in the next cycle and the pick resumes in that cycle, so the
hit stream continues without a gap. The skid is used only behind an output
miss, so on a pair list whose output rows are resident it is never used and
adds no cycle to a hit. While a fill beat waits for its bank cycle the pick
stops and the skid drains into the issue register (rule 4 below). The fill
request (rule 2) and the idle condition that lets the flush start (rule 9)
both count the skid's pair, because it has not yet read its bank.

Bank port
~~~~~~~~~

The chip enable, write enable and address of the four feature banks come
from flops only, because ``issue_hold`` settles too late in the cycle for
the macro pins. A flop (``hold_known``) records that the issue register is
held and will still be held in the next cycle. Only the refill write turns
an output miss into a hit, and the held pair leaves in the cycle after it, so
the flop takes ``issue_hold`` in every cycle without a refill write.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - signal
     - condition
   * - ``hold_known``
     - set on the edge that ends a cycle in which ``issue_hold`` is asserted
       and no refill is written
   * - install
     - the install register is full, and the issue register is empty or
       ``hold_known`` is set
   * - bank read
     - the issue register is valid and ``hold_known`` is clear
   * - valid of cycle 5
     - the issue register is valid and ``issue_hold`` is clear

A pair therefore reads its bank in its first held cycle as well, and the
row is discarded, because the valid of cycle 5 still follows ``issue_hold``.
The core reset clears ``hold_known``. ``INVALIDATE`` and the flush end no
hold, because both act only while the issue register is empty.

Ordering rules
--------------

The scheduler, the caches and the AXI master keep the following rules. With
them any issue order gives the reference result and nothing deadlocks. Cycles
are those of the hit pipeline.

1. **Miss registers.** Cycle 1 compares the pair's line with every allocated
   MSHR and with the pair in cycle 2, whose MSHR may be allocated in that
   same cycle. Cycle 2 resolves the pair as a hit, or as a waiter on the
   MSHR that matched, or else allocates the lowest free MSHR and waits on it.
   Two misses to one line therefore share one MSHR. Cycle 2 never stalls, so
   cycle 1 admits a pair only when the window and the MSHRs have room for it
   and for the pair in cycle 2.

2. **Fill request.** A new MSHR is pending until its fill is requested. Each
   cycle one pending MSHR is tested, the candidate moving on in turn, and it
   requests only when nothing can still read the line that its fill
   replaces:

   .. list-table::
      :header-rows: 1
      :widths: 50 50

      * - condition
        - what it guards against
      * - no other MSHR of its set is reserved
        - two fills installing into a set tagged for one of them
      * - no ready window entry is in its set, the entry picked in this cycle
          included
        - a ready entry reading the new line
      * - the issue register holds no pair of its set, held or not
        - a pair held on an output miss reading the new line after its
          refill
      * - the issue skid holds no pair of its set
        - a pair waiting behind a held one reading the new line
      * - neither the pair in cycle 2 nor the pair leaving cycle 1 is in its
          set with another line
        - a pair that read the old tag entering the window as a hit

   The request reserves the MSHR, and its AR is queued from the next cycle.
   The check is made at the request and not at the install, because an
   install that waited would keep ``m_axi_rready`` low, and a held pair whose
   refill is behind it on the R channel would hang the unit. A stream of
   hits to the old line can hold a fill back, but not for ever, because no
   pair of offset ``k + 2`` enters until every pair of offset ``k`` has left
   the multipliers.

3. **Tag write.** In the cycle after the request the tag macro takes the new
   tag and the set's valid flop is cleared, and ingress is held for that
   cycle because the macro has one port. A later lookup of the old line
   misses and allocates its own MSHR, which requests its fill after the
   install, and a lookup of the new line matches the reserved MSHR and waits
   on it.

4. **Install.** Fill beats (IDs 0 to 7) go into the AXI master's fill
   register and from there into the install register of the feature cache
   once that is empty. The install writes only the four banks. It is granted
   from registered state, in a cycle that starts with the issue register
   empty or with ``hold_known`` set (see Bank port), and the pick stops while
   the install register is full. The issue skid still drains, so the pairs
   in the issue register and in the skid can each take one bank cycle first,
   for a hit or for the first cycle of a hold. A beat is therefore installed
   within three cycles (two at four columns), counted from the edge that
   loads the install register to the edge that writes the banks, and it
   waits on nothing else. ``m_axi_rready`` is low only while the fill
   register holds a beat, so no deadlock can form through the R channel.

   The pick stops from the cycle after the beat is loaded up to and including
   its install cycle. That is one cycle when the issue register is empty or
   ``hold_known`` is set in the first of them, two when the pair in the issue
   register takes a bank cycle first (a hit, or the first cycle of a hold),
   and three when the pair in the skid follows it. In the three-cycle case
   the full skid stops the first of those cycles anyway, so on a hit stream
   you see at most two empty cycles at cycle 4 for each fill. At four columns
   the skid stays empty, and a fill delays the next pick by at most one
   cycle.

5. **Wake-up.** In the cycle after the install the valid flop is set, the
   MSHR is freed and every entry waiting on it is made ready. Two bypasses
   cover the lookups in flight. Cycle 1 reads the valid bit as set for a set
   whose install finishes in that cycle, and cycle 2 writes an entry as ready
   when its MSHR finishes in that cycle. An MSHR is never freed before its
   install. Each fill also costs one ingress cycle (the tag write).

6. **Output conflicts.** The dirty bit is set when a hit leaves cycle 4. A
   miss holds the pair at cycle 4 and runs the sequence in `Output miss`_.
   The victim is read, and the refill written, only once every earlier pair
   between cycle 4 and its write has written. Those pairs sit in cycles 5 to
   10, so this takes at most six cycles (seven at four columns).

7. **Write-back order.** A refill of an output row waits until every earlier
   write-back of that row has its B response. `AXI master`_ gives the guard.

8. **Weights.** A pair leaves ingress only when the bank of its own offset is
   loaded, and a ``no_work`` word that closes an offset waits for it too.
   Each bank counts the pairs of its offset between ingress and the end of
   the multipliers. Once its offset is closed and that count is zero, the
   bank fetches offset ``k + 2`` if the layer has one, and otherwise retires.
   The two banks fetch one at a time.

9. **Flush.** From the edge that takes the last word of the final offset,
   ingress takes no pair until the next ``START``. The flush starts once
   that word has been taken and the ingress, the window, the MSHRs, the
   pipeline, the weight fetch and the AXI reads are all idle, so every taken
   pair has been accumulated and no refill is pending. The pick reorders
   pairs, so the last pair taken is not always the last written.

10. **AXI errors.** A response other than OKAY sets ``STATUS.AXI_ERROR`` one
    cycle after its handshake, and the transfer completes with the data
    returned. Nothing waits for a retry. An error in the same cycle as a
    write that clears the bit wins, so the bit stays set.

Output miss
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - when
     - step
   * - cycle 4 of the pair
     - The output tag misses. The pair holds, the next pair picked waits in
       the issue skid, and the victim's tag and dirty bit are taken.
   * - next cycle
     - The refill is requested from the AXI master. Its AR waits only for the
       read-after-write guard, and its order against the victim's AW is free,
       because the rows differ.
   * - first cycle with no pair in cycles 5 to 10
     - A dirty victim is read and offered for write-back. The write-back data
       comes straight from the macros, which are read again in every cycle
       that the write-back waits.
   * - refill beat arrives
     - The beat is kept in its own clock-gated register.
   * - write-back handed to the AXI master (at once for a clean or invalid
       victim), beat present
     - The refill is written through the adder's second input, the tag is
       written, the valid bit set and the dirty bit cleared.
   * - next cycle
     - The held pair hits and leaves cycle 4.

With ``m_axi_arready`` high, no read-after-write wait and a free write-back
stage, the held pair leaves cycle 4 ``L + 6`` cycles after its miss, 46 at
``L = 40``. The count is derived from the registers on the refill path and
has not been measured.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - refill request registered
     - 1
   * - request taken into the AXI master's holding register
     - 1
   * - AR register loaded
     - 1
   * - AR handshake to the beat
     - ``L``
   * - beat in the R input register
     - 1
   * - beat in the refill register, refill written
     - 1
   * - held pair hits and leaves cycle 4
     - 1
   * - total
     - ``L + 6``

Output misses are taken one at a time, because only the pair in the issue
register is compared, and the skid neither adds nor saves a cycle. If every
output row of a layer misses once, ``N`` hit pairs over ``R`` rows run at
about ``N / (N + 46 R)`` pairs a cycle at ``L = 40``, so 10,000 pairs over
128 rows give 0.63.

Flush
~~~~~

The flush reads the 128 output tags, one row a cycle. A dirty row starts a
write-back, and the scan stalls on a dirty row while the write-back slot is
busy. After the last row it waits until no write-back is pending or lacks its
B response, clears every output valid and dirty bit, and signals done a cycle
later, which clears ``BUSY`` and sets ``DONE``. The flush takes at least 128
cycles, and 128 dirty rows take about 384, because write-backs leave at most
one every three cycles.

AXI master
~~~~~~~~~~

Reads come from three sources, and the refill goes first because it holds the
pipeline, then the weights, then the fills. The fill and weight requests each
enter a one-entry holding register, which empties on the edge that loads the
AR register and takes the next request on the following edge, so each of
them issues at most one AR every two cycles. The refill is one at a time. One adder forms the address for every source. A row, line or
offset index is at most 24 bits wide, so only address bits 28:5 are added and
bits 39:29 take the base or the base plus one, which keeps the carry chain to
24 bits at 1 GHz. Write-backs use the same split.

The R channel is registered at the north edge. IDs 0 to 7 go to the fill
register, ID 8 to the weight bank being loaded (``m_axi_rlast`` selects the
half), and ID 9 to the refill register. ``m_axi_rready`` is high while the
core is out of reset and the fill register is empty, and ``m_axi_bready``
while the core is out of reset.

A write-back is taken into a stage with its row and data, its address is
formed in the next cycle, and then AW and W are offered together. The stage
takes a new write-back only when it is empty, so write-backs leave at most one
every three cycles.

The read-after-write guard keeps the rows of the four oldest outstanding
write-backs in order of acceptance. B responses return in that order because
every AWID is 0. A refill whose row equals one of them, by an exact compare
of all 24 bits, waits for that B response. While more than four write-backs
are outstanding the later rows are not kept, and a refill taken then waits
for the B response of every earlier write-back.

Model-checked decisions
~~~~~~~~~~~~~~~~~~~~~~~

Two Murphi models check these rules (``make model``, with Rumur), and
*Models* gives their runs, sizes and traces. ``model/pipeline.m`` steps the
scheduler, the feature cache and the output cache one clock at a time, from
the ingress register to the accumulate, at the points of the RTL described
above. ``model/messages.m`` takes one step per message and adds the weight
banks, the offsets and the flush. Both run at the smallest size at which
requests collide: three pairs, two feature sets of one line with two tags
each, two MSHRs, two output rows on one output index and two write-backs in
flight, with a window of two entries in the pipeline model and two offsets in
the message model. They check that every pair reads its own line and
weights, that every product is added exactly once to a resident row, that a
refill returns every sum written before it, that done comes only with every
product in memory, that no response arrives that its endpoint does not
expect, and that the layer can always complete.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - time (4 threads)
     - result
   * - ``pipeline.m`` as built
     - 1,136,929
     - 20 s
     - no error, liveness holds
   * - ``messages.m`` as built
     - 3,739,231
     - about 120 s
     - no error, liveness holds
   * - 20 variants, one rule or check each
     -
     - a few seconds each, about 25 s for the hang
     - each fails with its counterexample

Each decision below replaced a rule as first planned or is a check that the
RTL needs, and the models keep a variant without it that must still fail.

.. list-table::
   :header-rows: 1
   :widths: 44 8 20 28

   * - decision as built
     - rule
     - variant
     - variant fails with
   * - A fill waits while a ready entry or the issue register is in its set.
     - 2
     - ``FILL_RULE 0``, ``ISSUE_CHECK 0``
     - a held pair reads another line
   * - A fill waits while the issue skid holds a pair of its set.
     - 2
     - ``SKID_CHECK 0``
     - a pair in the skid reads another line
   * - A fill waits while the pair in cycle 2 or the pair leaving cycle 1 is
       in its set with another line.
     - 2
     - ``CYCLE2_CHECK 0``, ``CYCLE1_CHECK 0``
     - a hit reads another line
   * - One fill at a time in a set.
     - 2
     - ``SET_CHECK 0``
     - an install into a set tagged for another line
   * - The install never waits for a held pair.
     - 4
     - ``FILL_RULE 2``
     - a hang with ``m_axi_rready`` low
   * - The registered hold is cleared by a refill write in its cycle.
     - 4
     - ``HOLD_RULE 0``
     - a pair leaves cycle 4 without its bank read
   * - Cycle 1 reads the valid bit of an install finishing in that cycle.
     - 5
     - ``VALID_BYPASS 0``
     - an entry waits on an MSHR of another line
   * - Cycle 2 writes an entry ready when its MSHR finishes.
     - 5
     - ``WAKE_BYPASS 0``
     - an entry waits on an MSHR of another line
   * - Cycle 1 compares with the pair in cycle 2.
     - 1
     - ``MISS_SHARE 0``
     - two MSHRs hold one line (order is kept, an MSHR and a fill are lost)
   * - Cycle 1 leaves room for the pair in cycle 2.
     - 1
     - ``ADMIT_RULE 0``
     - a window overflow, or a miss with no free MSHR
   * - The victim is read with cycles 5 to 10 empty.
     - 6
     - ``VICTIM_RULE 0``
     - a product written to a row that is not resident
   * - A refill waits for the B responses of its row.
     - 7
     - ``RAW_GUARD 0``
     - a refill returns stale data
   * - One bypass stage holds the previous cycle's write.
     - 6
     - ``OUT_BYPASS 0``
     - an accumulate reads a stale sum
   * - The flush waits until every taken pair has been written.
     - 9
     - ``FLUSH_RULE 0``, ``FLUSH_RULE 1``
     - done with a pair not written

The message model leaves out cycle timing, the lookup pipeline and the window
size, and takes an MSHR at the fill request instead of at the lookup, which
allows more waiting misses than the RTL. The pipeline model leaves out the
weights and the ingress waits, the ingress skid buffer, the R input register
and the four rows of a line, and can return a fill beat sooner than the RTL,
which only adds orders. Neither has the AR and AW handshakes, more than one output
index, resets, AXI errors, the configuration ring or the four-column mode.
With four pairs the pipeline model also passes, with 29,974,673 states in
658 s, which is past the five-minute limit, so ``make model`` runs three. At
three pairs three states are not reached: the fill and install registers
full together, an install that would wait past its third cycle without the
pick stop, and the issue skid draining while a beat waits to install, which
is the only way that an install reaches its third cycle. Four pairs reach
the last one. The ring and the resets are covered by the testbench and
``tests/ring_chain``, and the ``+test=conflict`` run of the testbench holds
directed cases built from the counterexamples.

Sustained rate and read latency
-------------------------------

The read latency ``L`` is counted from the cycle in which an AR handshake
completes to the cycle in which the first R beat of that read is valid. The
sustained rate assumes ``L = 40``, and the workload runs at that latency.

With two weight banks, the weights of offset ``k + 2`` are fetched into the
bank that offset ``k`` frees, while offset ``k + 1`` runs. The fetch is
hidden when offset ``k + 1`` has at least as many pairs as there are cycles
between the release of the last pair of offset ``k`` from ingress (its cycle
1) and the release of the first pair of offset ``k + 2``:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - last pair of offset ``k`` reaches the end of the multipliers (cycles 2
       to 9), and the bank is freed
     - 8
   * - weight request taken into the AXI master's holding register
     - 1
   * - AR register loaded
     - 1
   * - AR handshake to the first beat
     - ``L``
   * - two beats
     - 2
   * - second beat in the R input register, written into the bank
     - 1
   * - total
     - ``L + 13``

The first pair of offset ``k + 2`` leaves ingress in the next cycle. This
count assumes that ``m_axi_arready`` is high and that no refill competes for
the AR register.

At ``L = 40`` an offset of at least 53 pairs keeps the unit at one pair a
cycle on hits. A shorter offset is correct but slower, at no less than
``N / (L + 13)`` pairs a cycle for ``N`` pairs. For example, 64 pairs at
``L = 100`` give at least 0.566.
At four columns an offset of ``N`` pairs lasts ``2N`` cycles and the drain one
cycle more, so about 27 pairs suffice at ``L = 40``.

The figure of one pair a cycle applies to a hit-only pair list at ``L = 40``,
with offsets of at least 53 pairs, every line that the list uses already in
the feature cache and every output row that it uses already in the output
cache. The output cache is empty after every ``START``, so the first pair to
each output row of a layer misses and costs ``L + 6`` cycles
(see `Output miss`_). When you measure the rate, leave those first touches
out of the window, as the workload does by counting from the third offset of
its layer.

Layers
------

``START`` fetches the weights of offset 0, and of offset 1 when
``OFFSET_COUNT`` is 2 or more. The first pair waits at
ingress until bank 0 is loaded. Offsets follow one another by their ``last``
words, and offset ``k`` uses bank ``k mod 2``. Once the last word of the
final offset has been taken and every pair of the layer has been accumulated,
the flush walks the output cache, writes back each dirty row (one AW and one
W beat each), clears the output valid bits and sets ``DONE`` after the last B
response, in at least 128 cycles (see Flush). The feature cache keeps its
lines across layers unless ``INVALIDATE`` is written.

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
  the layer came from a failed transfer. ``START`` leaves the bit as it is,
  so clear it (write 1 to ``STATUS`` bit 2) before ``START``.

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
     - held in the node's 44-bit word register from the rise of the strobe
       until the acknowledge is seen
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
sees the acknowledge, takes the response into the same word register, drops
the strobe and sends the response in the first empty slot. The core drops the
acknowledge when it sees the strobe low. The node raises the strobe for its
next request only once it sees the acknowledge low, and after its own reset
the core executes a request only once it has seen the strobe low. Only the
strobe and the acknowledge pass through synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - step
     - edge
   * - request taken off the ring
     - ``ring_clk`` edge 0
   * - strobe raised, once the synchronized acknowledge is low
     - ``ring_clk`` edge 1
   * - strobe seen by the core
     - 2 or 3 ``clk`` edges later
   * - access executed, response registered, acknowledge raised
     - the next ``clk`` edge
   * - acknowledge seen by the node
     - ``ring_clk`` edge 3
   * - response taken, strobe dropped
     - ``ring_clk`` edge 4
   * - response leaves the node, if the slot is empty
     - ``ring_clk`` edge 5
   * - acknowledge dropped
     - the ``clk`` edge after the core sees the strobe low

On an idle ring the response therefore leaves on the fifth ``ring_clk`` edge
after the one that took the request, or one edge later when a synchronizer
resolves late.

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
clears its first flop pair at once when its pin falls and releases it two
edges after the pin rises. That output is the domain's asynchronous reset.
The core's synchronous reset comes from a second flop pair. In ``scan_mode``
both synchronizers pass their pins straight through.

.. list-table::
   :header-rows: 1

   * - reset
     - asserted
     - released
   * - core asynchronous reset
     - when ``rst_n`` falls
     - on the second ``clk`` edge after ``rst_n`` rises
   * - core synchronous reset
     - on the second ``clk`` edge after ``rst_n`` falls
     - on the fourth ``clk`` edge after ``rst_n`` rises
   * - ring asynchronous reset
     - when ``ring_rst_n`` falls
     - on the second ``ring_clk`` edge after ``ring_rst_n`` rises

The ring node uses its asynchronous reset as a synchronous clear, so it is
cleared on the first ``ring_clk`` edge in reset and acts again from the third
edge after ``ring_rst_n`` rises. Every flop except those of the reset
synchronizers has a synchronous reset or none, because ASAP7 scan flops have
no asynchronous reset.

The core synchronous reset clears every flop that marks a pair, a request or
a beat as present, so no work of the abandoned job reaches the next
``START``. A pair held at cycle 4 and a pair in the issue skid are dropped
with the job. Data fields have no reset, and nothing reads them while their
valid flop is clear.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - valid and state flops cleared by the core synchronous reset
   * - ingress
     - skid buffer occupancy, ``pair_ready`` flop, offset count
   * - scheduler
     - cycle 2 (``lookup_valid_q``), window entries and count, MSHRs, tag
       write, issue register (``issue_valid``), issue skid (``skid_valid``)
   * - feature cache
     - valid bits, install register (``install_pending``, ``install_done``),
       bank read and row valids (``read_valid``, ``row_valid``)
   * - MAC array
     - valids of cycles 7 to 9 and of the column sums
   * - output cache
     - valid and dirty bits, valids of cycles 5 to 10 (``stage_valid``),
       output miss (``miss_active``, ``victim_dirty``), refill request and
       register (``refill_valid``, ``refill_full``), write-back
       (``wb_valid``), flush
   * - weights
     - loaded, closed and pending state of both banks, weight fetch
   * - AXI master
     - holding registers, AR register, refill hold (``refill_pending``,
       ``refill_clear``), R input register, fill register
       (``fill_data_valid``), write-back stage, AW and W valids, B count,
       read-after-write guard

The handshake outputs are treated by whether their partner shares the reset.
The AXI valids are gated by the core asynchronous reset and fall at once,
because the router shares ``rst_n`` as ARESETn and is itself in reset.
``m_axi_bready`` and ``m_axi_rready`` are gated by both core resets, so they
fall at once and rise only on the edge that releases the logic behind them.
``ring_out_valid`` is gated by the ring asynchronous reset, which the whole
ring and its master share, and ``ring_out_data`` is zero while it is low. The
kernel-map unit is not reset by ``rst_n``, so ``pair_ready`` is the AND of
its flop and the inverted synchronous core reset, itself a flop, and falls on
the edge that asserts that reset. It changes only on a ``clk`` edge, so its
fall can never land in the partner's setup window. A word taken before that
edge is lost with the job.

The node sees the core leave reset through its two-flop synchronizer, which
takes more than one ``ring_clk`` period after the asynchronous core reset is
released, while the synchronous core reset ends two ``clk`` edges after that
release. The node therefore hands over no request before the core runs.

Both clocks must run at all times. Every reset, alone or with the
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
     - skid buffer flops, ``pair_ready`` from a flop through one gate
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
1,972 ps. The AXI valids and readies and ``pair_ready`` pass one gate after
their flop, which forces them low in reset, and the budgets cover it. The resets are not timed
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
     - 420 ps outside, about 520 ps inside, ``pair_ready`` from a flop through
       one gate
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

The outline is fixed at RTL freeze from the frozen netlist. The plan sized it
from about 8,000 um2 of standard cells, scan flops included, and the macros:

* feature banks: 4 x 16.72 x 42.0 = 2,809 um2
* tag macro: 8.36 x 42.0 = 351 um2
* output macros: 4 x 8.36 x 33.6 = 1,124 um2
* total macros: 4,284 um2

The frozen netlist has 8,634 um2 of standard cells with scan flops. At 54%
utilization (cells and macros over the core) the core needs
12,918 / 0.54 = 23,922 um2, which at 3:2 and on the site and row grid is a
core of 189.432 x 126.360 um (23,937 um2, 54.0%) in a die of
191.592 x 128.520 um. These numbers are fixed in ``flow/settings.tcl``. The
standard cells fill 44% of the area that the macros leave.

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
     - west stack of two, 3 um apart, east of the scheduler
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
array and the accumulate logic. The feature stacks are 87 um high and the
output columns 67.2 um, which leaves room above them for the AXI read and
write paths along the north edge.

The two banks of a stack are 3 um apart. Abutted, their end pins lie one M4
track apart, and the router left spacing faults between them.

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

Signals route on M1 to M7. One third of the M7 tracks, 999 of 2,994 in nine
channels of 111 tracks, are kept free for the SoC's sensor-to-NPU buses. They
are evenly spaced vertical channels across the whole block, which the flow
blocks for routing and the abstract leaves out of its M7 obstruction.

The grid uses M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps with
the block's supply pins on M9. M7 carries only the via stacks from M5 to M8,
placed outside the reserved channels. The static drop from the SoC's bumps to
any cell stays within 3% on each rail, 21 mV at the nominal 0.7 V. Because
the drops of the SoC grid and of the block add, the block's own drop from its
M9 feed points is its share of that limit, and the SoC grid must keep to the
rest. The macros draw 4 x 3 + 3 + 4 x 2 = 23 mW (about 33 mA at 0.7 V), and
the logic draws what the workload simulation gives.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch of each net (um)
   * - M1, M2
     - horizontal rails
     - 0.018
     - 0.54
   * - M5
     - vertical
     - 0.216
     - 5.4
   * - M6
     - horizontal
     - 0.288
     - 5.4
   * - M8
     - horizontal, between the M6 pairs
     - 1.6
     - 10.8
   * - M9
     - vertical, the supply pins
     - 1.6
     - 5.4

Each M5 to M8 stack has 8 rows of cuts at a 78 nm pitch, because its M6 pad
is as tall as the cut array and M6 may be at most 640 nm wide across its
direction. The macros' M4 supply pins meet the M5 straps that cross them.

For IR analysis the SoC's M9 grid is taken to join each M9 strap at the
north and south edges, and a bump row over the middle of the block to feed
each strap at its centre. With only one strap of each net every 21.6 um and
0.12 um M5 straps the drop on the R10 placement was 5.1% once the stacks
were cut to 8 rows; the table's grid gave 1.9% on the same placement.

Vt mix
------

Synthesis and repair may use RVT, LVT and SLVT cells. Flops come from RVT and
the clock tree from one LVT buffer (``BUFx12f_ASAP7_75t_L``), because RVT
buffers gave 0.45 ns of insertion. The closed block of R11 already lies inside
the product's mix, with 5.4% SLVT and 74.3% RVT of its 62,358 standard cells
(fill, tap and decap cells excluded), so the Vt recovery ECO is worth the
leakage that it recovers.

The slack that the closed block leaves for the ECO is in the table, from the
sign-off timing of R11 at SS in the functional mode. Nearly all of the tight
endpoints are in the output cache (the accumulate into ``dirty_q`` and the row
registers) and the scheduler (the issue pick), and the MAC array has more than
100 ps on all but 182 of its 6,594 endpoints.

.. list-table::
   :header-rows: 1

   * - setup slack at SS (ps)
     - endpoints
   * - under 5
     - 2
   * - 5 to 10
     - 39
   * - 10 to 25
     - 152
   * - 25 to 50
     - 146
   * - 50 to 100
     - 442
   * - 100 to 200
     - 1,616
   * - over 200
     - 21,809

The ECO (``eco/vt_recovery.tcl``) reads the closed database and swaps logic
cells to the next slower flavor, SLVT to LVT and LVT to RVT, which keeps the
footprint, the pins and every wire. Flops, clock gates, clock-tree cells and
any cell on a clock net keep their flavor. Each round measures every
candidate's setup slack, delay and leakage at SS, swaps it once to learn the
delay and leakage of the slower flavor, and ranks the candidates by leakage
saved per picosecond of delay added. A candidate is tried only where its slack
is at least 5 ps plus three times its own cost, since the cells of one path
share that slack. The ranked cells are swapped together, and on every path
that then falls under 5 ps, or under its starting slack if it began there,
half of the swapped cells with the lowest ratio are swapped back until no
path fails. Swaps whose nets come within 3% of the 320 ps slew limit, break a
capacitance limit or touch a failing hold path at FF are undone too. The
database is extracted again after each round, and the rounds stop when one
recovers less than 1% of the starting leakage.

In the release run (R14) the ECO stopped after three rounds. It swapped
11,780 cells, cut the logic cells' leakage at SS from 522.5 to 359.1 uW
(31.3%), and left 2.3% SLVT, 5.7% LVT and 92.0% RVT of the 62,358 standard
cells, with setup at +3.9 ps and hold at +2.0 ps. The SLVT logic cells that
remain sit on paths with under 20 ps of slack, most of them into the output
cache (``runs/r14-release.rst``).

Speed grade 8533
----------------

The SoC's faster memory bin, LPDDR5X-8533, runs its command clock, the NoC and
the four SCUs at 1,066.7 MHz. The 8533 grade is the same block closed with
``clk`` at 937.5 ps: the same RTL, macros, modes, outline, pins, M7 channels
and M8 and M9 straps as release 1.0, with its own sign-off levels
(``scu_8533`` and ``scu_8533_vt``), limits
(``signoff/scu_8533.limits.toml``) and hand-off views. The port budgets stay
in absolute time (AXI 375 ps, pair stream 420 ps, ring 2 ns), so the logic
behind every ``clk`` port loses the whole 62.5 ps. Release 1.0 is not changed
by the grade and ``make signoff`` still builds it.

Where the 62.5 ps come from
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table takes release 1.0's routed database from run R14 with its
extracted SS parasitics and times it in OpenSTA with the grade's constraints
(``grade/retime.tcl``). 410 endpoints have under 62.5 ps of setup slack at
1 GHz, so they fail at 937.5 ps, with a worst slack of -58.9 ps and a total
of -13.3 ns. All are ``clk`` to ``clk`` register paths: the AXI, pair stream,
ring and reset groups keep their slack, because their budgets are absolute.
With ideal clocks the worst slack is -35.2 ps and 282 endpoints fail, so
about 24 ps of the worst path is clock skew and the 5% derate on the tree
below the point where launch and capture part.

The last two columns answer which endpoints flavor and flop drive reach. The
same database was timed again with every cell of the failing paths swapped to
SLVT and every launching flop on them to ``SDFHx4``, with wires, places and
sizes unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 12 14 16 18

   * - endpoints (unit, register)
     - failing
     - worst (ps)
     - failing after swaps
     - worst after swaps (ps)
   * - scheduler, issue register (``issue_set``, ``issue_out_row``, bank
       and valid bits)
     - 36
     - -58.9
     - 33
     - -29.9
   * - output cache, dirty bits (``dirty_q``)
     - 128
     - -57.7
     - 128
     - -49.6
   * - output cache, miss start (``miss_row``, ``wb_tag``,
       ``victim_dirty``, ``refill_valid``, ``miss_active``, ``stage_valid``)
     - 45
     - -48.6
     - 44
     - -39.9
   * - output cache, accumulate into the macros and the bypass register
     - 115
     - -46.2
     - 7
     - -14.5
   * - MAC array, column sums
     - 47
     - -44.1
     - 0
     -
   * - AXI request addresses from the configuration registers
     - 22
     - -42.3
     - 0
     -
   * - scheduler skid, window clock gates, weights, feature cache
     - 17
     - -38.8
     - 1
     - -7.9

The first three groups are the paths through the output tag compare of cycle
4 (see *Window and pick*): the issue register launches the 7-bit index
decode, the 128-way select of the tag, valid and dirty flops and the 17-bit
compare, and ``hit`` then fans out to about 220 register enables, 128 of
them the dirty bits. The pick into the issue register shares the issue
register, so the two cycles cannot lend each other time. On R14's wires
flavor and flop drive leave them 26 to 50 ps short. The dirty path
(``issue_out_row[5]`` to ``dirty_q[78]``) shows why: 17 of its 25 cells
are SLVT already, nine of them are buffers that carry ``hit`` and the
decoded index across the tag array (about 270 ps), and one OA222 of the
select drives a long wire in 102 ps. What remains there is wire and fan-out,
which sizing, buffering and the placement of the select must recover.

The other groups are within reach of flavor and flop drive alone: the
accumulate, the MAC array's column adders (a carry chain of RVT OA211
cells), the AXI address registers and the rest.

Means
~~~~~

The grade uses the means below, cheapest first, and judges each at placement
and global route before a route is started.

* Flavor. Synthesis and every repair may use all three flavors, and the
  product allows 32% SLVT, against the 5.4% that the 1 GHz block used.
  Repair's Vt swaps come first because they change no wire.
* Flop flavor and drive. Repair may give a tight path an LVT scan flop
  (``SDFH*_ASAP7_75t_L``) and a stronger drive. The worst pick path starts at
  an RVT ``SDFHx1`` with 148 ps from clock to QN into eight loads at 153 ps
  of slew. Faster flops shorten hold paths, so hold at FF is repaired and
  signed off again. Repair keeps a 25 ps hold margin at the tree and at
  global route, against 15 ps at 1 GHz, because hold fell by 10 ps from
  global to detailed route in R14 and a hold repair in the closure ECO would
  mean routing the block again.
* Sizing and buffering with margins. Repair keeps a 20 ps setup margin from
  placement on, and the slew and capacitance margins of the 1 GHz flow
  (15% at global route, 10% in the closure ECO) stay, because the 1 GHz block
  closed at 319.5 of 320 ps on the ``SE`` pins of the output tag clock gates.
* Placement. The output tags, valid and dirty flops spread over 93 x 23 um
  at the south edge between the feature banks and the output macros, and the
  select and compare logic with them. The macros keep their places, because
  the pin file fixes the slot and the channels that release 1.0 routed.
* Clock skew. The tree is built as at 1 GHz, and every leaf whose registers
  arrive more than 35 ps before the late end is delayed to the window. The
  five ``BUFx12f`` delay buffers at the root of the register tree (about
  90 ps at SS) are the tree builder's balance of the ungated registers
  against the gated ones, whose branch adds the ICG and two more buffer
  levels. The window entries, the output tags and the configuration
  registers sit behind clock gates and talk to ungated registers every cycle,
  so the grade keeps them: without them those paths would see about 90 ps of
  skew. They lie on the common part of every path between two ungated
  registers, where the derate cancels.
* Useful skew. R16 reached -26.5 ps at global route, and timed again from
  its database every failing endpoint was in the output tag compare group
  (88 dirty bits, worst -23.0 ps, then ``miss_row``, the issue register's set
  and bank, ``wb_tag`` and ``victim_dirty``). The issue register that launches the compare is clocked
  about 56 ps after the dirty bits, partly through a balancing buffer of its
  own leaf. The paths that these endpoint registers launch had 39 to 443 ps
  to spare and hold at their data pins 34 to 52 ps, so the grade clocks them
  later: the dirty bits behind two tree buffers (about 40 ps at SS), the
  others behind one. The list is ``useful_skew_registers`` in the grade's
  settings. No port register is on it, so the port budgets still count from
  the mean arrival of the same registers.
* RTL. The grade starts from the frozen RTL and changes it only if the
  grade's own timing reports show a path that the means above cannot close.
  The candidate is the fan-out of ``hit`` into the dirty bits: the dirty bit
  could be set one cycle later from a registered hit and index, with a
  one-entry bypass into the lookup, which keeps the hit latency at 11 cycles
  and the results and AXI traffic as they are.

How the grade is built
~~~~~~~~~~~~~~~~~~~~~~

``grade/8533.patch`` holds every difference from the release 1.0 tree, and
``make 8533-TARGET`` copies the tree into ``build/8533``, applies the patch
and runs ``make TARGET`` there. The patch changes:

* ``constraints/scu_func.sdc``: the ``clk`` period, the scan ports' half
  period (468.75 ps) and the one-period bounds on the reset and ring crossings
  (937.5 ps). Nothing else in the constraints differs.
* ``flow/settings.tcl``: the synthesis delay targets (840 ps, and 500 ps for
  the output cache), the 20 ps setup and 25 ps hold margins and the LVT scan
  flops.
* ``flow/floorplan.tcl`` and ``flow/global_place.tcl``: the pins are placed
  from ``flow/pin_places.tcl``, written by ``flow/write_pin_places.tcl`` from
  release 1.0's routed database, and are not placed again after global
  placement.

* ``flow/cts.tcl``: after the leaves are balanced, the registers of
  ``useful_skew_registers`` move behind chains of tree buffers on their leaf
  nets, before the scan chains are reordered by leaf.
* ``flow/eco.tcl``: where hold at FF is under 5 ps after the route, the
  closure ECO first swaps one cell of each failing hold path to the next
  slower flavor, the cell with the most setup slack and at least 30 ps of it,
  and undoes a round that costs setup. Only what is left goes to
  ``repair_timing -hold``, whose buffers mean routing the block again.

The shift mode, the power grid, routing and the Vt recovery ECO run the
1 GHz scripts as they are.

Outcome
~~~~~~~

Run R19 (``runs/r19-grade-release.rst``) closed the grade without the last
two means: the RTL is release 1.0's, and the macros stand where they stood.
Useful skew on 180 registers behind 56 tree buffers brought global route to
-13.9 ps, detailed route read -18.3 ps with extracted parasitics, and the
closure ECO met the clock with 105 swaps to faster flavors, adding and moving
nothing: +9.5 ps setup at SS and +15.1 ps hold at FF from the signoff
command, +5.2 ps and +15.0 ps after the Vt recovery ECO. A second skew buffer
on the miss rows and write-back tags (trial R20) met the output tag compare
at global route but moved the misses into the scheduler's pick, which shares
the same cycle and a half, so it was not taken.

Hold margin for a rebuild
~~~~~~~~~~~~~~~~~~~~~~~~~

The 25 ps hold margin was chosen before the grade had been routed. The worst
hold slack at FF fell from global route to the extracted detailed route by
10.2 ps at 1 GHz (R14: +11.4 to +1.2 ps) and by 4.7 ps on the grade (R19:
+19.8 to +15.1 ps). R16 stopped in its detailed route and gives only its
global route figure (+18.4 ps). A rebuild of the grade must keep 16 ps of
hold margin at the tree and at global route: the larger drift, 10.2 ps, plus
the closure ECO's own 5 ps, rounded up. The grade's flow keeps 25 ps, so that
release 1.1 builds as released, and the hold buffer recovery below takes back
the buffers that hold does not need.

Functional ECO 1
----------------

Release 1.2 adds four read-only layer counters and a new ``ID`` value
(``doc/interface.rst``, Layer counters) to release 1.0's routed database after
the Vt recovery ECO, as a functional ECO. The release 1.0 RTL, scripts and
databases stay as they are. The pins, outline, macros, power grid and M7
channels are those of release 1.0, so the SoC's floorplan and top-level routes
do not change. The 8533 grade stays at release 1.1.

Logic
~~~~~

The change stays inside ``scu_cfg`` and three signals that ``scu`` forms at
its ports:

* ``pair_taken``: ``pair_valid`` and ``pair_ready`` with ``no_work`` (bit 62
  of ``pair_data``) clear.
* ``fill_taken``: ``m_axi_arvalid`` and ``m_axi_arready`` with ``arid[3]``
  clear, that is IDs 0 to 7, the feature line fills.
* ``writeback_taken``: ``m_axi_awvalid`` and ``m_axi_awready``. Every AW is an
  output row write-back.

Four event flops register ``BUSY`` and the three events qualified by
``BUSY``, and each counter adds its event flop's value one edge later. The
flops keep the port inputs (``m_axi_arready`` with 597 ps left after its
375 ps budget and the uncertainty, ``pair_valid`` with 552 ps) away from the
32-bit incrementers
and from the clock gate enables. Each counter has a clock gate of its own,
enabled by its event flop, by an accepted ``START`` and by the core reset;
``START`` and reset load zero. A counter steps byte by byte: a byte steps when
every byte below it is all ones, which three registered flags hold from the
cycle before, so no carry runs through more than one byte and the value is
exact in every cycle. Synthesis maps a plain 32-bit increment as slowly as its
900 ps target allows, and the first trial of the ECO on the 8533 grade's
database found that path 242 ps short at placement. The read multiplexer gets four more inputs,
and the address decode four more addresses, so that a write to a counter is
answered ``WRITE_OK``. ``ID`` becomes 0x5C0A_0002. Nothing else in the RTL
changes, and the hit pipeline, the AXI traffic and every other register read
are as in release 1.0.

.. list-table::
   :header-rows: 1

   * - new logic
     - count
   * - event flops
     - 4
   * - counter flops
     - 128
   * - all-ones flags
     - 12
   * - clock gates
     - 4
   * - combinational cells (four incrementers, decode, read multiplexer), estimate
     - about 600

The read path keeps its timing class. ``req_addr`` comes from ``ring_clk``
flops that hold still while ``req`` is high, and its paths into the response
register stay under the one-period ``set_max_delay`` between the clocks. The
counter flops launch into the response register and into themselves within
``clk``. No exception is added.

Method
~~~~~~

The ECO follows release 1.0's database, not a new flow. Each step is a make
stage with a saved database, and ``ECO_START_DB`` and ``ECO_PATCH`` name the
start database and the RTL patch, so that the same stages can later run on
the 8533 grade's database.

#. Tree. ``eco/eco1.patch`` is applied to a copy of the release 1.0 tree in
   ``build/eco1``. It holds the RTL, bench and model changes.
#. Synthesis. ``flow/synth.tcl`` runs in the copy with release 1.0's settings.
#. Compare. The new netlist is compared with the released one register by
   register. A register is changed when the logic cone into its data pin or
   its clock gate's enable differs, or when it is new. Cones are compared as
   structures whose leaves are register outputs, ports and macro pins, named
   by register. Synthesis maps each unit on its own, so only the cones of
   ``scu_cfg`` and of ``scu`` itself can differ.
#. Patch. The changed registers' cones are copied from the new netlist into
   the routed database, new cells under names that begin with ``eco1_``, and
   attached to the nets of their leaves (a port's buffered net, a register's
   QN net). Old cells that no longer drive anything are removed, repair
   buffers included. New flops are scan flops, as the flow's swap makes them.
#. Place. The new cells are placed next to the cells that they connect to and
   legalized with every other cell locked.
#. Clock and scan. Each event flop joins the nearest ``clk`` leaf net of
   the tree. Each counter's clock gate copies the structure of the
   configuration registers' gates, which the tree builder balanced: its
   clock pin joins the net that clocks ``u_cfg.g_config_gate[0].u_gate``,
   and it drives its 32 flops through a buffer of the master that drives
   that gate's flops. An ``ICGx1`` driving 32 flops directly would give
   135 to 204 ps of clock slew at TT, against 60 ps, and clock the counters
   77 ps after the event flops at FF. The new flops are stitched into the 16
   ``clk`` chains so that no chain is more than one flop longer than another,
   each group after the chain flop nearest to it. The scan ports and the
   chain count stay. The new ``SE`` pins get a ``scan_en`` branch of their
   own from the tree net nearest to them, and the branch that feeds the output
   tag clock gates, at 319.5 of 320 ps in release 1.0, is split between two
   drivers.
#. Route. Global route and detailed route run incrementally on the nets
   whose pins changed, with the wires of every other net kept, and the stage
   reports how many nets the router rerouted. An incremental route of 16
   nets in R11 rerouted the whole block, so the stage falls back to routing
   the block again, as the closure ECO does, if that happens here.
#. Repair and finish. Slew, capacitance and setup are repaired by flavor
   first, then sizing, then buffers, hold last; filler cells are placed again
   and the block is extracted.

Release 1.2's scan stage is kept as it is. It spliced
``u_cfg.g_counter[3].count[6]`` (``SDFHx1``, with ``QN`` as its only output)
ahead of a MAC array flop 37.5 um away, so one ``QN`` pin drives its
functional loads and the long scan wire, and ``eco1_n522`` reaches 316.6 of
320 ps of slew at SS. In the next functional ECO, the scan stage must keep
every scan link to or from a new flop within 10 um, centre to centre, and
must drive a longer link from the flop's ``QN`` through a separate ``BUFx2``
placed beside that flop, so that the functional net carries only the
buffer's input pin. The 10 um limit holds the scan wire to about 2 fF, under
30 ps of an ``x1`` flop's ``QN`` slew at SS, because that slew grows by about
14 ps per fF and reaches 320 ps near 22 fF, and a routed wire in this block
carries about 0.2 fF per um (17.9 fF over the 91 um of ``eco1_n522``).

Frozen list
~~~~~~~~~~~

Level ``scu_eco1`` keeps the ports, pins, pin order and outline of release
1.0, every standard cell's placement and every clock tree net, except the
cells that the ECO adds, removes or resizes, which its ``[frozen]`` table
lists with the reason. The M7 channels stay empty whatever the route does,
because the floorplan's routing blockages cover them. The layers that
``[frozen]`` keeps are those that the ECO's route leaves unchanged, and at
least V7, M8, V8 and M9, which carry only the power grid.

Checks and targets
~~~~~~~~~~~~~~~~~~

The ECO is signed off with release 1.0's limits. The project's own scripts
measure on the routed ECO database: cells added, removed, resized and moved;
the Vt mix and the logic leakage at SS beside release 1.0's; scan shift
through every chain at its new length; lockstep of the patched RTL against
the ECO netlist; four-state on the patched RTL; and the hit latency of
11 cycles. The release 1.0 margins that the ECO must keep are setup
+3.9 ps and hold +2.0 ps on ``scu_vt``, and the worst slew of 319.5 ps.

Hold buffer recovery
--------------------

Release 1.3 removes the hold buffers that the 8533 grade does not need, as an
ECO on release 1.1's hand-off database (``build/8533/build/scu_vt/final.odb``,
level ``scu_8533_vt``). The grade's flow and settings stay as they are. The
pins, outline, macros, power grid, M7 channels and clock tree are release
1.1's, so the SoC's floorplan and top-level routes do not change. The result
is level ``scu_8533_rec``, signed off with the grade's limits.

A hold buffer is a cell that a hold repair added (``repair_timing -hold``
names them ``hold`` and a number) and that passes one signal on unchanged to
the pins after it. ``eco/hold_survey.tcl`` lists every one with the stage that
added it, the pins that it ends on and its slack in each mode.

Removal rule
~~~~~~~~~~~~

A hold buffer is removed where its removal leaves hold at FF of at least the
closure ECO's hold margin (``eco_hold_margin_ps``, 5 ps) on every endpoint
that it reaches, keeps setup at SS at 5 ps or at its start value where that
is lower, and adds no slew, capacitance or fanout violation. Scan enable is
left free, so that the shift paths into ``SI`` are judged together with the
functional ones. Buffers are worked in batches, the largest leftover slack
first and one buffer for each endpoint in a batch, so that the buffers of a
chain or of a shared fan-out go one at a time. The design is timed again
after each batch on the start database's extraction, in which each joined
net keeps both of its wires, tied where the buffer stood, and a buffer whose
removal broke the rule is put back where it was. The stage's report lists
every buffer kept, with the slack that its removal would leave or the path
that needs it.

No smaller or slower cell can take a kept buffer's place: ``BUFx2`` is the
smallest buffer that the flow allows, and all but seven of them are RVT.

Method
~~~~~~

#. Remove. ``eco/hold_remove.tcl`` applies the rule and records the start
   database's cells and nets.
#. Route. The joined nets are routed again with Functional ECO 1's route
   procedure: fill and decap cells are taken out, the nets whose pins
   changed, the scan enable tree and the nets of pins left without an access
   point lose their wires and are routed, and the rows are filled again.
   Every other net keeps its wires.
#. Repair and finish. Functional ECO 1's repair, hold, close and finish
   stages run unchanged on the routed database: flavor swaps first, then
   sizing, then buffers, each on extracted parasitics.

``make 8533-rec`` builds the level in the grade's tree, ``make 8533-rec-checks``
runs its own checks, and ``make signoff-8533`` signs it off after the two
levels of release 1.1. The hand-off views of the grade come from this level.

Frozen list
~~~~~~~~~~~

Level ``scu_8533_rec`` keeps the ports, pins, pin order, outline, the logic
(only buffers and sizes may differ), every kept cell's placement and the
clock tree of ``scu_8533_vt``. The removed hold buffers and the cells that
the repair stages add (named ``eco1_`` by Functional ECO 1's scripts) are
listed under ``except``. The layers that ``[frozen]`` keeps are those that
the route leaves unchanged.

Checks and targets
~~~~~~~~~~~~~~~~~~

The project's own scripts measure on the routed recovery database: the hold
buffers before, removed and kept, by unit; cells and cell area against
``scu_8533_vt`` and the 1 GHz block; cells moved (none); the logic leakage at
SS and the Vt mix (``tests/measure``, the one script that measures leakage
for every level, in the functional mode with scan enable held low); scan
shift through every chain; lockstep of the RTL against the recovery netlist;
four-state; and the hit latency of 11 cycles. ``tests/measure`` reads the
placed utilization from the grade's own placed database.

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

The RTL is frozen at commit 013e54d. Any later change to ``rtl/`` needs a
reason from a report, a review finding or a failing test, which its commit
message gives. Since then one attribute was added (401db95): ``(* keep *)``
on the four copies of the MAC row register, so that the ``rtl`` check's own
RTL read keeps the four registers that the netlist has. Synthesis writes the
same netlist byte for byte (``runs/r14-release.rst``). Functional ECO 1
changes the RTL only in a patched copy (``eco/eco1.patch``, applied in
``build/eco1``); ``rtl/`` is the frozen RTL. The outline computed from the
frozen netlist (Floorplan) is fixed in ``flow/settings.tcl``, and the
sign-off limits hold it through their die area goal.

The model results above come from the runs that *Models* records, and the
hit latency of 11 cycles from the hit latency test. Every timing, area and
power figure in this document is a budget or an estimate, and none was
measured. Measured figures are recorded in ``runs/`` and in the
targets tables of the README.
