Design review
=============

The plan was reviewed against the requirements by reading, with nothing
simulated or run. Each finding was shown with a concrete case. Rows R1 to R11
come from the review of the first plan, and rows S1 to S5 from a second review
of the fixed plan, and all of them were fixed in the plan before the RTL was
written. Rows T1 to T5 come from a review of the issue skid, a change made
after the first placement. Rows U1 to U5 come from a review of Functional
ECO 1 (release 1.2), made before its patch was written. That reviewer worked
the cases in simulations of the release 1.0 RTL and in timing runs on a placed
database as well as by reading. The specification states every rule in its fixed
form, and the last column names the run or test that covers each finding.
Where model checking or the RTL changed a fix, the fix column gives the rule
as built. Testbench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Nothing cleared either cache. After reset the first lookup read an
       unknown valid bit, which reached ``m_axi_arvalid``. A second layer with
       new base addresses hit on the old layer's line, and rows left valid
       after a flush added the next layer onto old sums.
     - high
     - Feature valid bits in flops, cleared by reset and by ``INVALIDATE``.
       The flush invalidates every output row after writing it back. The tag
       macro holds tags only.
     - ``+test=layers``, ``+test=core_reset`` (new ``FEATURE_BASE`` without
       ``INVALIDATE`` after the reset), ``tests/four_state`` (pairs offered
       right after reset)
   * - R2
     - A pair to output row 0x05 was past the pick when a pair to row 0x85
       missed on the same index. The victim was read before the first pair's
       write, so the write-back lacked its sum, and the late write then landed
       on the refilled row.
     - high
     - The dirty bit is set when a hit leaves the output tag stage. The
       victim read and the refill write wait until no pair remains between
       that stage and its write, and the refill beat has its own register.
     - ``model/pipeline.m``, ``+test=conflict`` (read latency of one cycle,
       conflict behind a hit to the victim row)
   * - R3
     - The sum was registered and written a cycle later while the bypass
       looked only at the pair directly ahead. With pairs to rows 100, 37 and
       100, the third read row 100 on the edge that wrote the first and lost
       its sum.
     - high
     - The adder drives the macro write pins and the bypass register on the
       same edge. A read on that edge of the same row takes the bypass, so one
       stage covers every distance.
     - ``+test=mixed +seed=1 +ring_period_ns=4.011`` and ``+test=mixed
       +seed=2 +ring_phase_ns=2.93`` (one row at distances one and two),
       ``+test=conflict`` (back-to-back pairs to one row),
       ``model/pipeline.m``, ``tests/hit_latency``
   * - R4
     - A pair between tag read and window write saw its old line as valid
       while its set was reserved for a fill of another tag, and later read
       the new line. A pair one stage behind a new miss also missed the MSHR
       allocated in that cycle.
     - high
     - Cycle 1 compares the pair with every allocated MSHR and with the pair
       in cycle 2. The tag macro takes the new tag in the cycle after a fill
       request and the set's valid bit is cleared, so a lookup of the old
       line misses and waits on an MSHR of its own. The valid read and the
       window write see an install that finishes in the same cycle.
     - ``model/pipeline.m``, ``+test=conflict``
   * - R5
     - ``rst_n`` fell with an AW accepted and its W beat stalled. Flop-driven
       handshake outputs completed one more transfer, and after release the
       router paired new W data with the old AW. Stale R beats later matched
       reused IDs.
     - high
     - The AXI handshake outputs are forced low by the asynchronous reset,
       and ``rst_n`` is ARESETn of the router port, so a core reset ends
       every transfer on both sides and the job is lost.
     - ``+test=core_reset`` and ``+test=core_reset +seed=2
       +ring_period_ns=4.017 +ring_phase_ns=3.61`` (reads outstanding and a W
       beat owed), ``+test=both_resets +ring_phase_ns=0.61``
   * - R6
     - An offset without pairs could not be closed, because ``last`` rides on
       a pair. Every later offset then used the weights of the one before.
     - high
     - Bit 62 of the pair word marks a word without work, which closes an
       empty offset when sent with ``last``.
     - ``+test=offsets`` (empty offsets first, in the middle and last),
       ``model/messages.m``
   * - R7
     - With a hit issued every cycle, a fill beat never got a bank cycle and
       ``m_axi_rready`` could not drop, so the next beat overwrote it. A
       refill had the same problem on the write port.
     - high
     - Fill beats pass through the AXI master's fill register into one
       install register. The pick stops while the install register is full,
       so the banks are written within three cycles, and ``m_axi_rready`` drops
       only while the fill register holds a beat. The refill beat has a
       register of its own.
     - ``model/pipeline.m``, ``model/messages.m``, ``+test=mixed +seed=1
       +ring_period_ns=4.011`` and ``+test=mixed +seed=2
       +ring_phase_ns=2.93`` (fill bursts under hits)
   * - R8
     - The ring had no flow control. A second word for this unit during a
       crossing was lost, a late response collided with a forwarded word, and
       a word just after ``ring_rst_n`` rose was dropped without notice.
     - medium
     - One request on the ring at a time. The node holds one, answers a
       second with ``BUSY``, sends its response in the first empty slot and
       acts from the third edge after the ring reset, as specified.
     - ``+test=ring +ring_period_ns=3.987 +ring_phase_ns=3.11``,
       ``+test=ring_reset +ring_period_ns=4.013`` (a word on each of the first
       edges), ``tests/ring_chain``
   * - R9
     - The pick also compared the output tag: the oldest-ready select of 32,
       a 128:1 read of the tags and a 17-bit compare in one cycle, about
       1,000 to 1,130 ps with margins.
     - medium
     - The output tag compare is a stage of its own after the pick, and the
       pick loop has its own budget of about 500 ps. A miss holds the pair
       there, and the next pair picked waits behind it in a one-entry issue
       skid. The pick needs only an empty skid, so the hold answer no longer
       reaches the pick, the window or the age matrix (what it still
       reaches is in T1). Through the pick it
       had been the worst path placed (-39.7 ps, run R2) and after the clock
       tree.
     - ``model/pipeline.m`` (``SKID_CHECK 0`` fails), ``+test=conflict`` and
       ``+test=layers`` (pairs picked into the skid behind held pairs),
       ``+test=workload`` (one pair a cycle), ``tests/hit_latency`` (11
       cycles). Placed with the skid (run R7) the path through the pick is
       gone, and the worst path ran from the tags to the feature bank pins
       (T1).
   * - R10
     - With two weight banks, an offset of 64 pairs at a read latency of 100
       cycles leaves the unit at 0.57 pairs a cycle.
     - medium
     - None to the design, because the requirements fix two banks. The
       specification states the latency that the rate assumes (40 cycles) and
       the offset length that hides the fetch (53 pairs).
     - ``+test=workload`` (that latency, offsets of 100 pairs),
       ``+test=offsets`` (short offsets)
   * - R11
     - The outline was sized before scan insertion. About 9,800 scan flops at
       0.07 um2 more each add about 700 um2, which starts placement near 56%.
     - low
     - The area estimate counts the scan flops, and the outline is sized from
       the netlist with them included.
     - placement utilization in the flow runs (``runs/``)
   * - S1
     - Rows 0 and 1024 share feature set 0. A pair to row 0 is picked and
       held on an output miss, a pair to row 1024 misses, and no window entry
       needs row 0, so the fill goes out. It installs before the held pair's
       refill lands, and the held pair reads row 1024. A ready window entry
       is exposed the same way, and making the install wait would keep
       ``m_axi_rready`` low and hang the unit.
     - high
     - A pending MSHR requests its fill only when no other fill of its set
       is in flight, no ready window entry and no pair in the issue register,
       held or not, or in the issue skid is in its set, and no pair in cycle
       2 or leaving cycle 1 is in its set with another line. The install
       never waits.
     - ``model/pipeline.m`` (``ISSUE_CHECK 0`` and ``SKID_CHECK 0`` fail),
       ``model/messages.m``, ``+test=conflict`` (fill during a held pick,
       install against a held pair, hit behind a fill request)
   * - S2
     - The flush could report done while accepted pairs still waited at
       ingress for weights, and their sums were lost. A pair arriving during
       the flush could dirty a row already written back.
     - high
     - The flush starts only after the last word of the final offset has
       been taken and the ingress, window, MSHRs and pipeline are idle, so
       every pair of the layer has been accumulated. No pair is accepted from
       the final offset's last word until the next ``START``.
     - ``model/messages.m``, ``+test=conflict`` (flush with the pairs at
       ingress, last pair written first), ``+test=layers``, ``+test=offsets``
       (short offsets at the end of a layer)
   * - S3
     - After a core reset alone, the rest of the abandoned pair list was
       taken as a new job with the base addresses cleared by reset.
     - medium
     - ``pair_ready`` stays low after reset until ``START``, and software
       restarts the kernel-map unit's list before it writes ``START``.
     - ``+test=core_reset`` and ``+test=core_reset +seed=2
       +ring_period_ns=4.017 +ring_phase_ns=3.61``
   * - S4
     - The next unit on the ring could take a response, which carries hop
       zero, as a request for itself.
     - medium
     - Responses have op codes of their own and are forwarded unchanged.
       Only requests are matched and decremented.
     - ``tests/ring_chain`` (two nodes in series), ``+test=ring
       +ring_period_ns=3.987 +ring_phase_ns=3.11``
   * - S5
     - ``pair_ready`` fell asynchronously with ``rst_n`` into the kernel-map
       unit, which is not reset, and could land in its setup window.
     - medium
     - The core reset is asserted synchronously, two ``clk`` edges after
       ``rst_n`` falls, and ``pair_ready`` is its flop gated by that reset
       flop, so it falls on the same edge. Only the AXI and ring handshake
       outputs, whose partners share the reset, are forced low at once.
     - ``+test=core_reset`` and ``+test=core_reset +seed=2
       +ring_period_ns=4.017 +ring_phase_ns=3.61`` and ``+test=both_resets
       +ring_phase_ns=0.61``. Each drops ``rst_n`` twice while
       ``pair_ready`` is high, once in a gap and once with a word offered,
       and checks that ``pair_ready`` is low from the second edge and that
       no word is taken from the third. A ``pair_ready`` that ignores the
       reset fails all three runs.
   * - T1
     - The hold answer (``issue_hold``) reaches about 230 endpoints in its
       own cycle, not only the issue register and the skid's valid flop. An
       install may take only a cycle in which the issue register is empty or
       held, and a hit reads its bank and sets its dirty bit on the edge that
       ends cycle 4, so the answer also drives the chip enable, write enable
       and address of all four feature banks, the install register's valid
       flop, the 128 dirty bit enables, the cycle 5 valid flop and the victim
       capture. With a hit leaving in one cycle and a beat in the install
       register in the next, the path runs from the issue register through
       the 128:1 tag select and the 17-bit compare to the pins of the
       farthest bank. From R9's figures that is about 650 to 770 ps, and up
       to about 970 ps of the 972 ps if the output tags sit with the rest of
       ``scu_ocache`` at the east edge. No budget line covers the path, and
       the plan does not place the tags.
     - medium
     - The feature bank pins (chip enable, write enable and
       address) are driven from flops only. A flop, ``hold_known``, takes
       ``issue_hold`` in every cycle without a refill write, because only the
       refill write turns a held pair into a hit, and that pair leaves in the
       next cycle. The install is granted when the issue register is empty or
       ``hold_known`` is set, and the bank is read when the issue register is
       valid and ``hold_known`` is clear. A pair in its first held cycle reads
       its bank once and the row is discarded, because the cycle 5 valid
       still follows ``issue_hold``. The install bound stays three cycles
       (two at four columns). The hold answer still sets the dirty bits,
       starts a miss and enables the issue register and the skid valid in its
       own cycle. The output cache is also mapped for 550 ps in synthesis,
       which shortens the tag select and the accumulate.
     - ``model/pipeline.m`` (``HOLD_RULE 0``, a hold kept past the
       refill write, fails), ``+test=conflict`` (install against a held pair,
       and the skid sweep), every bench run (held first touches with fills in
       flight). Placed timing in run R9 (``runs/``).
   * - T2
     - *SCU interface* gave a fill at most two cycles in the install
       register, and the specification three. P1 is held with P2 in the skid,
       and P1's refill is written in the cycle in which a fill beat enters
       the install register. P1 reads its bank in the next cycle, P2 drains
       from the skid and reads its bank in the cycle after, and the beat is
       installed in the third cycle.
     - low
     - *SCU interface* now gives three cycles (two at four columns), counted
       from the edge that loads the install register to the edge that writes
       the banks.
     - ``model/pipeline.m`` at four pairs, which reaches the skid draining
       while a beat waits and is not part of the three-pair run of
       ``make model``, and the skid sweep at the end of ``+test=conflict``
       (36 cases, three of which install in the third cycle; a pair lost
       only while an install waits fails it and no other run)
   * - T3
     - The documents disagreed on what a fill costs at the pick. One rule
       gave one pick cycle and another two, and a fill that waits behind the
       skid draining stops the pick for three. Against a hit stream the beat
       is loaded at the end of c0, the pair in the issue register reads its
       bank in c1, the install takes c2 with the issue register empty, and
       the pick, stopped while the install register is full, runs again only
       in c3. Cycle 4 is empty in c2 and c3.
     - low
     - None to the RTL. The specification now states the cost as built. The
       pick stops from the cycle after the beat is loaded up to and including
       its install cycle, which is one cycle when no pair reads its bank first, two when
       the pair in the issue register does, and three when the skid drains
       as well. In the three-cycle case the full skid had stopped the first
       of them anyway, so a hit stream loses at most two cycles at cycle 4.
     - Not measured by any run. ``model/pipeline.m`` checks the install
       bound that sets the cost, and the skid sweep of ``+test=conflict``
       reaches the three-cycle case.
   * - T4
     - The rate of one pair a cycle was conditioned only on resident feature
       lines. The output cache is empty after every ``START``, so the first
       pair to each output row misses, and misses are taken one at a time.
       10,000 hit pairs over 128 output rows then run at about 0.63 pairs a
       cycle at ``L = 40``. The specification also said that the skid is
       never used on a hit-only list.
     - low
     - The sustained rate now names its conditions (the feature lines and
       output rows resident, or the first touches left out of the
       measurement window). The specification gives the cost of an output
       miss with ``arready`` high, derived from the RTL and not measured. The
       held pair leaves cycle 4 ``L + 6`` cycles after its miss (46 at
       ``L = 40``), one cycle more than the count in the failing case,
       because the refill passes a holding register in the AXI master.
     - ``+test=workload``, with a memory read latency of 40. Offset 0
       touches the 64 lines and 32 output rows, offsets 1 to 10 hold 100 hit
       pairs each, and the run counts the pairs taken at the pair port from
       the first pair of offset 2 to the last word of offset 10. It fails on
       a fill or a refill inside that window, on a gap in ``pair_valid``
       there, and on a rate below 1,000 pairs per 1,000 cycles
       (``bench_hit_pairs_per_kcycle``).
   * - T5
     - Neither document named the issue register, the issue skid, the
       pipeline valids or the fill, install and refill registers among what a
       core reset clears. If ``rst_n`` fell with P1 held and P2 in the skid
       and the skid's valid flop survived, P2 would enter the issue register
       first after ``START``, read a bank whose line the reset invalidated and
       add into a row of the new layer.
     - low
     - None to the RTL, where the synchronous core reset already clears
       ``issue_valid``, ``skid_valid`` and every other valid flop of the
       pipeline and of the fill, install and refill paths. The
       specification's reset section now names them.
     - ``+test=core_reset`` and ``+test=core_reset +seed=2
       +ring_period_ns=4.017 +ring_phase_ns=3.61``. Each resets the core
       twice in traffic, once with reads outstanding and a W beat owed and
       once near the end of a layer, and then runs a layer on the same lines
       and rows with a new ``FEATURE_BASE`` and no ``INVALIDATE``, checked
       against the reference model. The run does not aim a reset at a held
       pair with a pair in the skid and does not report whether one was
       there.
   * - U1
     - The plan routed only the nets whose pins changed and kept M7 to M9 by
       routing no higher than M6. The ECO changes the pins of more than 100
       nets (scan links, ``scan_en``, clock leaves, the 32 response data
       inputs), the block routes signals on M7, and the router may move
       neighbouring wires. An incremental route of 16 nets in R11 rerouted
       every net, which is why ``flow/eco.tcl`` routes the whole block again.
     - high
     - The route stage runs incrementally and reports how many nets it
       rerouted. The ``[frozen]`` layers are those that the trial route left
       unchanged, and the M7 channels stay empty because of their routing
       blockages. If the incremental route reroutes the block, the stage
       falls back to a full route as in ``flow/eco.tcl``, and only the power
       layers stay frozen.
     - ``signoff run signoff/scu_eco1.toml`` (``frozen``: layers,
       ``nets_rerouted``); ``flow/check_floorplan.tcl`` on the ECO database
   * - U2
     - Each counter's 32 flops hung straight from an ``ICGx1`` on a leaf net:
       135 to 204 ps of clock slew at TT against the 60 ps limit, and the
       counters clocked 77 ps late at FF, so an event flop on the same leaf
       had -59 ps of hold into a counter bit.
     - high
     - Each new clock gate copies the structure of the configuration
       registers' gates, which the tree builder balanced: its clock pin joins
       the net that clocks ``u_cfg.g_config_gate[0].u_gate``, and it drives its
       32 flops through the same buffer that drives that gate's flops.
     - clock-pin slew and hold in the ECO's clock and scan stage report;
       ``signoff run signoff/scu_eco1.toml`` (``clocks``, ``slack``)
   * - U3
     - The interface answered a counter read while ``rst_n`` is low with
       ``CORE_RESET``. The core reset reaches the registers on the second
       ``clk`` edge after the fall, so a request that executes on the first
       or second edge returns ``READ_OK`` with the abandoned layer's count.
     - medium
     - None to the RTL. *SCU interface*, Where requests meet, gives both
       answers for a read in those two edges.
     - ``+test=core_reset`` runs of the patched bench, which accept exactly
       the documented answers
   * - U4
     - A layer that writes nothing back has no B response to anchor
       ``DONE``, and the interface gave no rule for it. Its wording "the
       number of edges from the first to the second" also read as inclusive.
     - medium
     - *SCU interface*, Layer counters, defines ``LAYER_CYCLES`` as the
       ``DONE`` edge minus the ``START`` edge and says which layers a bench
       can predict exactly (those whose last write response comes after the
       flush's scan) and which only within bounds.
     - the patched bench's counter checks after every layer of
       ``+test=layers`` and ``+test=offsets``
   * - U5
     - The plan buffered the output tag gates' ``scan_en`` net, but that
       branch lies over 50 um from ``u_cfg``, so the 136 new ``SE`` pins would
       have joined the root of the ``scan_en`` tree: 2.1 to 2.2 ns of slew at
       SS. One buffer in front of the tag branch leaves its 68 loads on one
       driver at 319.5 ps.
     - medium
     - The new ``SE`` pins get a branch of their own from the ``scan_en``
       net nearest to them, and the tag gates' branch is split between two
       drivers.
     - slew report of the ECO's clock and scan stage; ``signoff run
       signoff/scu_eco1.toml`` (``electrical``); ``tests/scan_shift`` at the
       new chain lengths
