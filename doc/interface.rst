SCU interface
=============

The SCU is driven by three agents. The kernel-map unit sends pair lists on the
pair stream, the NoC router serves the AXI4 master, and the ring master reads
and writes the configuration registers over the configuration ring. This page
gives what you can see at the ports and registers, and the outcome wherever two
requests meet on one address or resource. Timing budgets and the floorplan are
in the specification.

Ports
-----

Every port but ``ring_*`` and ``ring_clk`` belongs to ``clk``. Inputs are
sampled on the rising edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 1.000 ns, shared with the NoC router
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion; also ARESETn of the AXI port
   * - ``pair_valid``
     - in
     - 1
     - a pair word is offered
   * - ``pair_ready``
     - out
     - 1
     - the SCU takes the word on this edge; driven by a flop gated by a flop
   * - ``pair_data``
     - in
     - 64
     - pair word, see below
   * - ``m_axi_aw*``
     - out/in
     -
     - ``awid[3:0]``, ``awaddr[39:0]``, ``awlen[7:0]``, ``awsize[2:0]``,
       ``awburst[1:0]``, ``awvalid``; ``awready`` in
   * - ``m_axi_w*``
     - out/in
     -
     - ``wdata[255:0]``, ``wstrb[31:0]``, ``wlast``, ``wvalid``; ``wready`` in
   * - ``m_axi_b*``
     - in/out
     -
     - ``bid[3:0]``, ``bresp[1:0]``, ``bvalid`` in; ``bready`` out
   * - ``m_axi_ar*``
     - out/in
     -
     - ``arid[3:0]``, ``araddr[39:0]``, ``arlen[7:0]``, ``arsize[2:0]``,
       ``arburst[1:0]``, ``arvalid``; ``arready`` in
   * - ``m_axi_r*``
     - in/out
     -
     - ``rid[3:0]``, ``rdata[255:0]``, ``rresp[1:0]``, ``rlast``, ``rvalid`` in;
       ``rready`` out
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 4.000 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous assertion, shared by the whole ring
   * - ``ring_in_valid``
     - in
     - 1
     - a ring word arrives
   * - ``ring_in_data``
     - in
     - 48
     - ring word
   * - ``ring_out_valid``
     - out
     - 1
     - a ring word leaves, one ``ring_clk`` cycle after it arrived
   * - ``ring_out_data``
     - out
     - 48
     - ring word
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - test mode: bypasses the reset synchronizers; 0 in functional use
   * - ``scan_in``
     - in
     - 17
     - chain inputs, 0 to 15 on ``clk``, 16 on ``ring_clk``
   * - ``scan_out``
     - out
     - 17
     - chain outputs; tied low in the RTL and connected when the chains are stitched

Pair word
---------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[23:0]``
     - ``in_row``
     - input feature row, 8 INT8 channels
   * - ``[47:24]``
     - ``out_row``
     - output row, 8 INT32 partial sums
   * - ``[61:48]``
     - reserved
     - send zero; ignored
   * - ``[62]``
     - ``no_work``
     - the word carries no pair; only its ``last`` bit counts
   * - ``[63]``
     - ``last``
     - last word of the current kernel offset

The words of one kernel offset arrive in a row, and offsets arrive in order
0, 1, 2 and so on. An offset with no pairs is sent as one word with
``no_work`` and ``last`` set. A word with ``no_work`` set and ``last`` clear
is taken and has no effect. A word that has not been taken may change or be
withdrawn.

For every pair of offset ``k`` the SCU adds, for each output channel ``o``
from 0 to 7::

    out[out_row][o] += sum over i of in[in_row][i] * W[k][o][i]

with INT8 operands and INT32 two's-complement wraparound. Any order of the
pairs gives the same result.

``pair_ready`` is low from the second ``clk`` edge after ``rst_n`` falls
(see Resets), after reset until software writes ``START``, and from the edge that takes the last word of the final
offset (``OFFSET_COUNT - 1``) until the next ``START``. It also drops while
the SCU waits for weights or for room in its window. The port never takes a
word while the logic behind it is in reset.

Memory layout
-------------

Bytes are little-endian. Every address is a byte address.

.. list-table::
   :header-rows: 1

   * - object
     - size
     - address
     - layout
   * - input row ``r``
     - 8 bytes
     - ``FEATURE_BASE + 8 r``
     - channel ``i`` is byte ``i``
   * - feature line ``r >> 2``
     - 32 bytes
     - ``FEATURE_BASE + 32 (r >> 2)``
     - row ``4 (r >> 2) + b`` in bytes ``8 b`` to ``8 b + 7``
   * - weights of offset ``k``
     - 64 bytes
     - ``WEIGHT_BASE + 64 k``
     - ``W[k][o][i]`` is byte ``8 o + i`` (beat 0 holds channels 0 to 3)
   * - output row ``q``
     - 32 bytes
     - ``OUTPUT_BASE + 32 q``
     - channel ``o`` is the INT32 in bytes ``4 o`` to ``4 o + 3``

The output rows that a layer touches must hold their starting values (zero
or a bias) in memory before ``START``: the first access to a row in a layer
reads it from memory and accumulates onto it. Feature and weight memory must
not change while a layer runs.

AXI4 master
-----------

Every transfer is one aligned 32-byte beat, except the weights of one
offset, which are one INCR burst of two beats. At most eight feature line
reads, one weight read and one output row read are outstanding at a time.
At most 255 write-backs are outstanding at a time.

.. list-table::
   :header-rows: 1

   * - transfer
     - channel
     - ID
     - address
     - beats
   * - feature line fill
     - AR, R
     - 0 to 7 (the miss register that asked)
     - ``FEATURE_BASE + 32 line``
     - 1
   * - weights of offset ``k``
     - AR, R
     - 8
     - ``WEIGHT_BASE + 64 k``
     - 2
   * - output row refill
     - AR, R
     - 9
     - ``OUTPUT_BASE + 32 row``
     - 1
   * - output row write-back
     - AW, W, B
     - 0
     - ``OUTPUT_BASE + 32 row``
     - 1

The order of the weight fetches is free. Fills and weight reads each offer a new
AR at most once every two cycles (after an ``arready`` stall two handshakes
of one source can fall in consecutive cycles), write-backs at most one AW
every three cycles, so
a flush of 128 dirty rows takes at least about 384 cycles.

Read responses may return in any order across IDs, and in order within an
ID, as AXI4 requires. The W beat of a write-back is offered in the same
cycle as its AW or later, never earlier. ``bready`` is high whenever the SCU
is out of reset.

A response with ``RRESP`` or ``BRESP`` other than OKAY sets ``STATUS.AXI_ERROR``.
An error in the same cycle as a write that clears the bit leaves it set.
The transfer completes with the data that was returned, and nothing is
retried.

Constant outputs
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - output
     - value
     - reason
   * - ``m_axi_awid``
     - 0
     - write-backs need no ordering beyond that of one ID
   * - ``m_axi_awlen``
     - 0
     - every write-back is one beat
   * - ``m_axi_awsize``, ``m_axi_arsize``
     - 5
     - every beat is 32 bytes
   * - ``m_axi_awburst``, ``m_axi_arburst``
     - 1 (INCR)
     - the only burst is the two-beat weight read
   * - ``m_axi_wstrb``
     - all ones
     - every write-back writes a whole row
   * - ``m_axi_wlast``
     - 1
     - every write-back is one beat
   * - ``m_axi_arlen[7:1]``
     - 0
     - reads are one or two beats
   * - ``m_axi_awaddr[4:0]``, ``m_axi_araddr[4:0]``
     - 0
     - every beat is aligned to 32 bytes
   * - ``scan_out`` (in the RTL)
     - 0
     - the chains are stitched in the layout

Configuration ring
------------------

A ring word is 48 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[47:44]``
     - ``op``
   * - ``[43:40]``
     - ``hop``
   * - ``[39:32]``
     - ``addr``, register byte address
   * - ``[31:0]``
     - ``data``

.. list-table::
   :header-rows: 1

   * - op
     - name
     - kind
     - meaning
   * - 0x1
     - ``READ``
     - request
     - read register ``addr``
   * - 0x2
     - ``WRITE``
     - request
     - write ``data`` to register ``addr``
   * - 0x8
     - ``READ_OK``
     - response
     - ``data`` holds the register value
   * - 0x9
     - ``WRITE_OK``
     - response
     - the write was done
   * - 0xA
     - ``BUSY``
     - response
     - the node still held an earlier request; nothing was done
   * - 0xB
     - ``CORE_RESET``
     - response
     - ``rst_n`` was low; nothing was done
   * - 0xC
     - ``REJECTED``
     - response
     - unknown address, or a write to a base address or ``OFFSET_COUNT`` while
       ``BUSY``

Every word leaves the node one ``ring_clk`` cycle after it arrived. A request
with ``hop`` other than zero is forwarded with ``hop`` decremented. A
request with ``hop`` zero is for this unit and is taken off the ring, so that
its slot leaves empty. Responses and words with any other ``op`` are
forwarded unchanged, whatever their ``hop``. A response carries ``hop`` zero,
the request's ``addr``, and the read data or zero. In an empty slot
``ring_out_data`` is zero. ``ring_in_data`` is ignored while ``ring_in_valid``
is low.

A ``READ`` or ``WRITE`` taken off the ring is handed to ``clk``, executed, and
its response is sent in the first empty slot after it returns, that is, in
the first cycle in which no word is forwarded. A request that arrives while
the node still holds one is answered in its own slot with ``BUSY``. While
``rst_n`` is low, a request for this unit is answered in its own slot with
``CORE_RESET``, and a request that the node held when ``rst_n`` fell is
answered with ``CORE_RESET`` in the first empty slot. A request whose
response the node has already taken from ``clk`` is answered with that
response. The ring master keeps
one request on the ring at a time and waits for its response, which
arrives within 16 ``ring_clk`` cycles when the ring is otherwise idle. A
request that arrives after a response has been sent, but before the
handshake with ``clk`` has returned to idle, is held and served; it is not
answered ``BUSY``. Its response leaves by the seventh ``ring_clk`` edge after
the one that took it, on an otherwise idle ring. ``BUSY`` takes precedence
over ``CORE_RESET``. In the first two ``ring_clk`` edges after ``rst_n``
falls the node may not yet see the core reset, so a request there is answered
``CORE_RESET`` either in its own slot or later.

Registers
---------

Registers are 32 bits wide and live in the ``clk`` domain. Reset clears them.
Unused bits read 0. An address that is not listed, including one that is
not a multiple of 4, is answered ``REJECTED``. A write to ``ID``, to a layer
counter, or to a read-only bit of ``STATUS``, is answered ``WRITE_OK`` and
has no effect. The layer counters (0x30 to 0x3C) are new in release 1.2. The
8533 grade (releases 1.1 and 1.3) has release 1.1's registers: ``ID`` reads
0x5C0A_0001, it has no layer counters, and a read or write of 0x30 to 0x3C is
answered ``REJECTED``.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x5C0A_0002 (release 1.0 and the 8533 grade: 0x5C0A_0001)
   * - 0x04
     - ``CONTROL``
     - WO
     - bit 0 ``START``, bit 1 ``INVALIDATE``; reads as 0
   * - 0x08
     - ``STATUS``
     - RO, bit 2 W1C
     - bit 0 ``BUSY``, bit 1 ``DONE``, bit 2 ``AXI_ERROR``
   * - 0x10
     - ``FEATURE_BASE_LO``
     - RW
     - address bits 31:5; bits 4:0 read 0
   * - 0x14
     - ``FEATURE_BASE_HI``
     - RW
     - address bits 39:32 in bits 7:0
   * - 0x18
     - ``WEIGHT_BASE_LO``
     - RW
     - address bits 31:6; bits 5:0 read 0
   * - 0x1C
     - ``WEIGHT_BASE_HI``
     - RW
     - address bits 39:32 in bits 7:0
   * - 0x20
     - ``OUTPUT_BASE_LO``
     - RW
     - address bits 31:5; bits 4:0 read 0
   * - 0x24
     - ``OUTPUT_BASE_HI``
     - RW
     - address bits 39:32 in bits 7:0
   * - 0x28
     - ``OFFSET_COUNT``
     - RW
     - bits 7:0, kernel offsets in the layer
   * - 0x30
     - ``LAYER_CYCLES``
     - RO
     - ``clk`` cycles with ``BUSY`` high
   * - 0x34
     - ``LAYER_PAIRS``
     - RO
     - pairs taken on the pair stream
   * - 0x38
     - ``LAYER_FILLS``
     - RO
     - feature line reads accepted on AR
   * - 0x3C
     - ``LAYER_WRITEBACKS``
     - RO
     - output row writes accepted on AW

A layer runs as follows. You write the base addresses and ``OFFSET_COUNT``,
then ``CONTROL`` with ``START`` set, and ``INVALIDATE`` too when the feature
memory or ``FEATURE_BASE`` has changed since the last layer, because the tags
hold no base address. ``START`` sets ``BUSY``, clears
``DONE``, starts the fetch of the weights of offset 0, and of offset 1 when
``OFFSET_COUNT`` is 2 or more, and raises ``pair_ready``. When the last word
of offset ``OFFSET_COUNT - 1`` has been taken and every pair of the layer has been accumulated (the pick reorders
pairs, so the last pair taken is not always the last one written), the SCU
writes back every dirty output row, clears the output
cache, waits for the last write response, clears ``BUSY`` and sets ``DONE``.
Then every result of the layer is in memory. With ``OFFSET_COUNT`` zero,
``START`` sets ``DONE`` at once and no pair is taken.

``INVALIDATE`` clears every valid bit of the feature cache and of the output
cache. Written alone while ``BUSY`` is low it only invalidates. ``START``
while ``BUSY`` is high is ignored, and so is ``INVALIDATE`` then. The write is
still answered ``WRITE_OK``, so write ``START`` only after a read of
``STATUS`` has returned ``DONE``.

Layer counters
--------------

The four layer counters tell you how well the reuse ordering worked on the
last layer. ``START`` clears them, they count while ``BUSY`` is high, and
``DONE`` leaves them, so you read a layer's counts after you have seen
``DONE``. A core reset clears them, and a ring reset alone does not.

.. list-table::
   :header-rows: 1

   * - counter
     - adds one for
   * - ``LAYER_CYCLES``
     - every ``clk`` cycle with ``BUSY`` high
   * - ``LAYER_PAIRS``
     - every word taken on the pair stream with ``no_work`` clear
   * - ``LAYER_FILLS``
     - every AR handshake with ``arid`` 0 to 7 (feature line fills); weight
       reads (ID 8) and output row refills (ID 9) are not counted
   * - ``LAYER_WRITEBACKS``
     - every AW handshake, conflict write-backs and the end-of-layer
       write-back together

``BUSY`` rises on the ``clk`` edge that executes the ``START`` write and falls
on the edge that sets ``DONE``, and ``LAYER_CYCLES`` is the ``DONE`` edge
minus the ``START`` edge. An event counts when its handshake edge comes
after the ``START`` edge and no later than the ``DONE`` edge, so a handshake
on the ``START`` edge itself is not counted. Each count reaches the counter
two edges after its handshake, or after the end of its cycle: a read that
executes on edge ``x`` returns the events up to edge ``x - 2``, and the final
values stand from the second edge after ``DONE`` rises. You can only see
``DONE`` with a read of ``STATUS`` first, and the next read executes tens of
cycles later, so a read that follows ``DONE`` always returns the final
values.

Port events fix the ``START`` edge exactly, and the ``DONE`` edge exactly
for most layers. ``m_axi_arvalid`` rises for the weights of offset 0
(``arid`` 8) on the third edge after ``BUSY`` rises. ``DONE`` rises on the
third edge after the last B handshake of the layer's flush, unless the
flush's scan of the 128 output rows ends later. The scan starts once every
pair of the layer has been accumulated and takes at least 130 cycles, more
while write-backs wait. After the last write-back has been handed to AW the
scan goes on at one row a cycle, so it has ended when the last B handshake
comes more than 150 cycles after the last AW handshake, and a bench that
must know the ``DONE`` edge exactly gives the last write responses that much
latency. Where the scan ends
last, and in a layer that writes nothing back, the ``DONE`` edge is not
visible at the ports. It comes at least 134 edges after the layer's last R
handshake and 133 after the last word of its final offset is taken, and a
bench can hold ``LAYER_CYCLES`` between that bound and the execution of
the ``STATUS`` read that first returns ``DONE``. With ``OFFSET_COUNT`` zero,
``START`` sets ``DONE`` on the same edge, ``BUSY`` never rises and all four
counters read 0.

``LAYER_PAIRS`` is the number of pairs in the layer's lists, whatever the
order of the pick. ``LAYER_FILLS`` and ``LAYER_WRITEBACKS`` depend on the
pick order, on the memory latency and on the output rows' conflicts, so a
bench takes them from the AR and AW handshakes at the ports. The counters
wrap at 2^32, which ``LAYER_CYCLES`` reaches after 4.29 s of one layer at
1 GHz, and the others no sooner, because at most one pair, fill or
write-back is taken per cycle.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two pairs to one output row, at any distance
     - both products are added; the second reads the first's sum from the
       bypass when it follows on the next cycle
   * - two pairs to one input row or one feature line
     - the line is fetched once; both pairs use it
   * - a pair to a feature set whose line is being replaced for another tag
     - the pair waits as a miss and is served by a fill of its own after the
       new line is installed
   * - a miss whose victim line is still needed by a pair that has not yet
       read its bank
     - the fill is requested only after every such pair has read the line
   * - an output row conflict (same index, other row)
     - the pair waits; the dirty victim is written back and the new row read;
       every earlier pair to the victim is in the written-back data
   * - a refill of a row whose write-back has no B response yet
     - the refill waits for that B response
   * - feature fill data against a hit stream
     - The fill waits in the install register for at most three cycles (two
       at four columns), counted from the edge that loads the register to the
       edge that writes the banks, and no new pair is picked from the window
       meanwhile. ``rready`` is low only while the AXI master's one-beat fill
       register is full. That is the second cycle after each feature line
       beat is taken, and longer while the beat waits for the install
       register.
   * - weights for offset ``k + 2``
     - pairs of offset ``k + 2`` wait until every pair of offset ``k`` has
       left the multipliers and the bank holds the new weights
   * - a ring request while the node holds another
     - ``BUSY`` in the request's own slot
   * - a write to a base address or ``OFFSET_COUNT`` register while ``BUSY``
     - ``REJECTED``; the register keeps its value
   * - ``START`` on the edge that sets ``DONE``
     - ignored, because ``BUSY`` is still high
   * - a read of a layer counter on the edge on which it counts
     - the read returns the value before that count, which lands on the
       same edge
   * - a read on the edge after ``START``
     - the node holds one request at a time, so no read executes on the
       ``START`` edge itself. A read on the next edge returns 0 from every
       layer counter.
   * - ``START`` on the edge of a handshake
     - the handshake is not counted in the new layer, and a count of the
       previous layer that is still on its way to the counter is dropped,
       because ``START`` loads zero. Neither can be seen at the ports,
       because no transfer of a layer is left once ``DONE`` is set.
   * - a read of a layer counter while ``rst_n`` is low
     - ``CORE_RESET``, as for every register, except for a request that
       executes on the first or second ``clk`` edge after ``rst_n`` falls,
       before the core reset reaches the registers. That one is answered
       ``READ_OK`` with the count up to two edges before, or ``CORE_RESET``
       if the node sees the reset before the acknowledge.
   * - the first read after the core reset ends
     - every layer counter reads 0
   * - the first read after a ring reset alone ends
     - the layer counters hold the values of the last layer, or keep
       counting while ``BUSY`` is high
   * - ``rst_n`` during traffic
     - see Resets

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - outcome
   * - ``rst_n`` alone
     - 16 ns, with ``clk`` and ``ring_clk`` running
     - Every AXI valid and ready output falls at once, because ``rst_n`` is
       also ARESETn of the router port. The job is abandoned: the caches,
       window, miss registers and registers are cleared, and outstanding
       AXI transfers are forgotten on both sides. The internal reset is
       asserted synchronously on the second ``clk`` edge after ``rst_n``
       falls and clears the logic on the next edge. ``pair_ready`` falls on
       the second edge, so no word is taken while the logic is in reset, and
       stays low until the next ``START``. A word taken on the first or
       second edge belongs to the abandoned job. The ring keeps forwarding and answers
       requests for this unit with ``CORE_RESET``. Before ``START``, software
       restarts the kernel-map unit's list, rewrites the registers and
       restores the starting values of the output rows, because rows written
       back before the reset hold partial sums. A write-back that the router
       has already forwarded may still reach memory, so restore the output
       rows only after such writes have completed.
   * - ``ring_rst_n`` alone
     - 16 ns, with ``clk`` and ``ring_clk`` running
     - ``ring_out_valid`` falls at once. A request being handed to ``clk``
       is dropped; a register write that ``clk`` had already taken stays
       done. The core keeps running. The node takes words from the third
       rising ``ring_clk`` edge after ``ring_rst_n`` rises; a word that
       arrives on the first or second edge is dropped.
   * - both
     - 16 ns, with ``clk`` and ``ring_clk`` running
     - both of the above

The first access after a reset: a pair offered in the first cycle after
``rst_n`` rises is not taken (``pair_ready`` is low until ``START``). A ring
word on the third ``ring_clk`` edge after ``ring_rst_n`` rises is served.
The core reset ends on the fourth ``clk`` edge after ``rst_n`` rises. The
node learns this through a two-flop synchronizer on ``ring_clk``, so a ring
request for this unit is answered ``CORE_RESET`` for up to 14 ns after
``rst_n`` rises and is served from then on.
