tywyn-l1 design review
======================

The plan was reviewed against the requirements before design work, by working concrete cases through it. Each fault that was shown with a failing case is listed below with its fix as the RTL builds it, which the tywyn-l1 design plan describes, and the test or run that covers it. A test marked open does not exist yet.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Acquires of one free line from cores 3 and 9 reach a bank one cycle apart, the second reads the tags before the first's update and both are granted, and a same-set miss behind an acquire can evict the line just locked.
     - serious
     - A lookup other than a release is held in stage X while stage M holds an acquire, a release or a fill operation of its set, and only one miss per set is in progress at a time.
     - ``+test=locks`` (acquires of one free line at spacings 0 to 3, resident and both replayed from one fill; a same-set miss behind the acquire that locks the last free way), model configurations ``pipeline_a0`` and ``pipeline_no_stall`` (counterexamples T1 and T2)
   * - R2
     - Fifteen cores park on one line with distinct tags, and at each hand-off no flop holds the waiter's tag for its grant.
     - serious
     - A grant table per bank with one entry per core (valid, ready, tag), one outstanding acquire per core, and a refusal with the protocol-error event for a second park of one core in one bank.
     - ``+test=locks`` (chains of parked cores with distinct tags, round-robin order, and a second park of one core in one bank)
   * - R3
     - Core 5 holds ``core_rsp_stop`` for 200 cycles with a read response at the head of bank 2's queue, and core 7's hand-off grant waits behind it.
     - serious
     - Hand-off grants leave from the grant table on their own channel, ahead of the output queue, and win at the core's response arbiter.
     - ``+test=locks`` (a stopped core's response does not delay another core's grant)
   * - R4
     - Core 0 locks four lines of one set and then reads a fifth line of that set, and the miss finds no way until core 0 releases, which it never does.
     - serious
     - At most three ways of a set may be locked, and an acquire that would lock the fourth is refused with the full-set event.
     - ``+test=locks`` (the read of a fifth line completes), model configurations ``lock_full_set`` and ``lock_all_ways`` (counterexample T5)
   * - R5
     - A master reads in the first cycle after ``hresetn`` rises, and a synchronizer keeps the slave in reset for that address phase, so the read returns 0 with OKAY.
     - serious
     - ``hresetn`` is the synchronous reset of the ``hclk`` flops without a synchronizer, timed as an ``hclk`` input.
     - ``+test=ahb`` and ``+test=reset`` (first transfer after ``hresetn`` rises gets OKAY, and ERROR with ``rst_n`` held)
   * - R6
     - Match, one-hot read, round-robin choice and write-back of the lock buffer add to about 848 ps in SLVT at SS with derate and uncertainty, leaving 3 ps of the reserve, and miss by about 150 ps in LVT.
     - serious
     - Each entry computes its own next owner every cycle in parallel with the match, and the stage-M lock paths keep 100 ps of setup slack.
     - bank trial placement (stage-M lock paths at SS after the clock tree)
   * - R7
     - A B0 forward needs an AO22 per bit (60 to 90 ps with 20 um of wire), a new 27-bit compare alone would take 40 gates, and B0 can change no Vt.
     - serious
     - B0 reuses A0's set compare, at least 25 AO22 and 25 inverter spares of the stage-M Vt stand within 20 um of stage M, and the reserve is 100 ps.
     - open: the B0 trial ECO needs a routed A0 bank
   * - R8
     - Sized from the synthesized area, the bank reaches 65% to 70% utilization once scan, hold buffers on 696 SRAM inputs, the tree, spares and taps are added.
     - serious
     - The bank is sized from its routed layout. The planned 146 x 135 um core holds it at about 52% after the clock tree but does not route cleanly, and the current trial core is about 158 x 147 um.
     - bank trial placement (utilization check); the routed figure is open
   * - R9
     - Two stores to words 0 and 1 of one 128-bit entry in consecutive cycles race for the one data-macro port, and the second writes back the old word 0, while a load behind a store reads old data.
     - serious
     - Tags are read first and data second, and a store merges into a two-entry data write buffer with bypass.
     - ``+test=data`` (stores to both words of one entry, from one core and from two, and a load behind a store), ``+test=workload`` (store mix)
   * - R10
     - A release loses the bank's arbiter, waits behind a tag write or a fill, or its grant loses the waiter's response arbiter to seven banks' read data.
     - serious
     - The arbiter holds back other requests while a release waits and serves releases in the order in which they came, a release takes no credit or line buffer and passes held requests through the skid register or its own slot, a hand-off grant wins at the core's arbiter, and the conditions of the bound are stated. Only a release that frees its line can wait for a full tag write buffer (R14).
     - ``+test=locks`` (one directed case per cause), ``+test=release_age`` (a later release at the arbiter), and the release-to-grant assertion in every run, including random seeds 8, 19 and 20, whose late hand-offs led to the release slot and the passing rules
   * - R11
     - Core 4 misses and way 1 (line V) is chosen, core 9 stores to V during the eviction and hits, and the fill then overwrites way 1, losing the store (an acquire of V loses its lock the same way).
     - serious
     - The victim's valid flop is cleared in the stage-M cycle that picks it, link messages leave in allocation order, and the miss unit answers a refetch after an eviction with the evicted data.
     - ``+test=data`` (store and acquire to the victim at six offsets with a 50-cycle miss unit, then a refetch), model configuration ``pipeline_a0``
   * - R12
     - With plain round-robin at each merge slice under sustained dirty misses, banks 3 and 7 get 1/54 of the link against 1/3 for banks 0 and 4.
     - serious
     - Each slice serves its upstream input in proportion to the banks behind it.
     - ``+test=link`` (always-ready miss unit, each bank's share of the beats 0.125)
   * - m1
     - A spare flop on a gated leaf gets no edge in a cycle with only a refusal event, so the B0 sticky bit would miss it.
     - minor
     - Spare flops stand on ungated leaves, and the floorplan and scan check traces their clock pins.
     - open: spare flops are not placed yet
   * - m2
     - An acquire by the owner would park the owner behind itself.
     - minor
     - It is refused and raises the protocol-error event.
     - ``+test=locks`` (owner re-acquire refused), model configuration ``lock_contention``
   * - m3
     - ``rst_n`` alone could cut an eviction in mid-message.
     - minor
     - The miss unit's end is reset with the block, and ``mu_in_ready`` and ``mu_out_valid`` are low in reset.
     - ``+test=reset`` (``rst_n`` at its minimum length in each beat of an eviction and between a fill request and its data)
   * - m4
     - The 50 um channel cannot carry the about 2,900 crossbar nets at the middle cut.
     - minor
     - The payloads run on M6 over the banks.
     - top trial placement (congestion at the middle cut from the first global route)
   * - m5
     - The one-cycle crossbar loops of about 990 um round trip have about 0 ps of slack in LVT.
     - minor
     - The loops and their repeaters are SLVT, within the 28% limit.
     - top trial placement (SS timing of the crossbar loops)
   * - m6
     - The ``mu_*`` port registers stand beside the clock root and would arrive far from the mean of the port registers.
     - minor
     - Their leaves are delayed to match the core-port registers.
     - open: port skew needs the routed top
   * - m7
     - In-order port queues reach about 0.79 requests per bank cycle under uniform random traffic, by head-of-line blocking.
     - minor
     - The workload states its traffic pattern and counts only cycles in which a request waits for the bank.
     - ``+test=workload`` (each core streams to one bank at a time)
   * - m8
     - A release at one bank can overtake the same core's store at another bank.
     - minor
     - A core holds a release until every earlier write has its ack, and the interface specification states it.
     - ``+test=locks`` and the random runs (the bench's cores keep the rule)

Found while writing the specification
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R13
     - Core 3's acquire of a free line of set 5 is in stage M while core 9's read of set 5 is held one cycle in X, and core 7's release of a contended line, launched into an empty queue, waits behind the read, so with a second release at the arbiter its waiter's grant takes 7 cycles. A lookup held in stage M for a fill's data-macro access delays a release the same way.
     - serious
     - Every hold is taken in stage X, and a fill's data-macro access claims its cycle by holding reads and writes there. A release that finds the input and skid registers full waits in the release slot (``req_release_ready``), and stage X takes releases ahead of the replay register and held requests. A release waits only behind an earlier acquire or release of its own line, a stage-M acquire, release or fill of its own line, and, if it frees its line, a full tag write buffer. The order of a release and a request held ahead of it is free.
     - ``+test=locks`` (release behind a held request), random runs; the plan's separate release register was not built, the bank's release slot and hold rules take its place
   * - R14
     - Core 2 releases three uncontended lines of sets 1, 2 and 3 of one bank in consecutive cycles, the tag macros are read in every cycle so the tag write buffer cannot drain, and the third release finds both entries in use and may not be held.
     - serious
     - A release is held one cycle in stage X while the buffer's entries and an acquire, release or fill in stage M add up to two, and the idle tag macros drain the buffer in that cycle. An acquire or a fill leaves stage X only with an empty buffer and no such lookup in stage M. A release that hands its line over is never held for the buffer and passes held releases of other lines, so the hold delays no grant.
     - ``+test=release_train`` (four freeing releases ahead of a hand-off, in every bank, 5 cycles)
   * - R15
     - Cores 2, 3 and 4 each have a release for bank 0 queued behind requests for other banks, and all three reach bank 0's arbiter in the cycle in which core 7's release arrives, so core 7's waiter is granted after 8 cycles although no other release was launched in the same cycle.
     - serious
     - The bound is specified with at most one other release for the bank launched in the same cycle or the cycle before, at most one in each earlier cycle and at most 20 in any 40 consecutive cycles before, and with no earlier release for the bank still waiting in its port queue behind other requests of its core, so that a release that waited in its port queue falls outside the conditions.
     - the release bound's conditions in the interface specification, checked by the bench's assertion
   * - R16
     - Core 7 releases line L of set 5 with no waiters, and in the next cycle core 6 acquires line L' of set 5, held by core 4, and a B0 forward selected by the set compare alone gives L' the free lock of L, so core 6 is granted a held line.
     - serious
     - The forward is selected per way, by the set compare and the way that stage M changed, both from registers, so one AO22 level per bit remains in the path.
     - model configuration ``pipeline_b0``; the B0 netlist is not built yet
   * - R17
     - Cores 1, 2 and 3 read three non-resident lines of bank 0 in consecutive cycles with a 50-cycle miss unit, the third finds both line buffers busy, and holding it in the pipeline holds a release behind it for about 50 cycles.
     - serious
     - A request that may miss waits in stage X while no line buffer is free or its set has a miss in progress, and releases pass it from the skid register or the release slot. An acquire that is known to hit also passes a read or write that waits so, and a probe of the idle tag macros lets the waiting request through when it hits.
     - ``+test=data`` (set overflow with a slow miss unit); the bank holds such a request in stage X and lets releases pass through its release slot, instead of the planned miss wait queue
   * - R18
     - Core 5's hand-off grant from bank 2 waits while core 5 is stopped, and core 7's grant from the next hand-off in bank 2 waits behind it at the bank's single grant port.
     - serious
     - A new hand-off loads the grant register at once. In other cycles the register moves to the next ready entry after the one it offers, in core order, and a grant not taken stays ready in the table.
     - ``+test=locks`` (a stopped waiter and an unstopped waiter of two hand-offs in one bank)
   * - R19
     - Sixteen cores can park at most sixteen times in one bank, because each lock-buffer entry holds at least one parked core and a core parks at most once in a bank. With the planned 32 entries, entries 17 to 32 are never used and the refusal by a full lock buffer (case A6) can never occur, so the B0 refusal bit would never be set.
     - serious
     - ``LB_ENTRIES`` is 15, the largest size in the accepted range of 12 to 40 at which every entry and the refusal by a full lock buffer are reachable. The bank is then about 20,000 cells and not the planned 35,000, and no cells are added to reach that size.
     - first synthesis record (cells at 15, 16, 32 and 40 entries), ``+test=locks`` (A6 with fifteen entries in use)
   * - m9
     - Four banks of 146 um with their margins, three gaps and the 38 um west column do not fit in a 640 um width, and the 320 um height leaves no margin for the bank outline, so the bank would exceed 62% or the gaps would close.
     - minor
     - The top's floorplan is derived from the bank outline, with a 38.016 um west column, a 50.22 um channel and gaps of at least 6 um. The planned 147.096 x 136.08 um outline gives a die of about 646 x 323 um with 6.264 um gaps.
     - top trial placement (die and gaps from the floorplan check)
   * - m10
     - A core reads a word of bank 1 and acquires a free line of bank 1 in the next cycle, and the grant (5 cycles) reaches the port in the same cycle as the read data (6 cycles) and is delivered first, although the interface orders responses of one bank except for parked acquires.
     - minor
     - A free-line grant enters the output queue from stage M, behind the responses that stage D writes at the same edge, and leaves on the response channel. Only hand-off grants leave from the grant table.
     - ``+test=locks``; grants of free lines leave on the response channel behind older responses, so this order is kept
   * - m11
     - Banks 0 to 3 miss with dirty victims (five beats a miss) and banks 4 to 7 with clean ones (one beat), and a merge that counts messages gives banks 0 to 3 about 18% of the beats each against 7% for the others.
     - minor
     - Not built. The slices choose per message and count their shares in messages, so the failing case stands.
     - ``+test=link`` (beat shares, with every bank missing with dirty victims, so the mix of this case is not run)
   * - m12
     - Firmware cannot tell B0 from A0, because the revision field would need new cells, and synthesis merges constant register bits into the read mux.
     - minor
     - Not built. The revision field is a constant 0x00 in the register file, which synthesis merges into the read mux, so B0 cannot move it by reconnection until A0 drives it from kept tie cells.
     - open: the revision field stays 0x00 in A0 and B0 until the register ECO is planned
   * - m13
     - The port budget for ``ahb_*`` does not match ``hresetn``, which has no synchronizer, so its path to the ``hclk`` flops could be left unconstrained.
     - minor
     - The SDC gives ``hresetn`` the AHB-Lite budget of 1.0 ns against ``hclk``.
     - top early sign-off (``hresetn`` has the AHB-Lite budget)

Second review of the plan
-------------------------

A second reading of the plan against the requirements gave five cases. Each was run as a directed test on the design of the time, and the design was changed where the test failed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - Ways 0 to 2 of a set are locked, a store hits way 3, and a read of a fifth line of the set picks way 3 as victim one cycle later, so the eviction could read the word before the buffered store and the store could later land in the new line.
     - minor
     - None needed. The read is held one cycle behind a write in stage M that may allocate, and an eviction's data-macro access waits for an empty data write buffer, no store in stage D and no read or write in stage M.
     - ``+test=data`` (store to the only unlocked way with the miss 0 to 3 cycles behind it, eight words, with the eviction data, the new line and the refetched line checked)
   * - S2
     - Cores 0 to 7 each release a line of one bank with one waiter, one a cycle, each into an empty port queue. Each release read all four tag macros and wrote the new owner into a tag, so the tag write buffer never drained, every second release was held, and grants came up to 12 cycles after the release. An acquire of a free line one or two cycles ahead of two such releases gave 7 cycles.
     - serious
     - A release that hands a line over writes no tag. The last waiter's hand-off leaves the lock-buffer entry valid, holding the new owner and the line's way, until an owner write-back enters the empty tag write buffer and frees the entry. Stage X knows from the lock-buffer query that such a release writes no tag, so it never holds it for the buffer.
     - ``+test=locks`` (eight hand-off releases one a cycle, two hand-off releases behind a free-line acquire, 6, 12 and 15 releases of one bank in one cycle followed by new acquires of every line); all grants within the bound
   * - S3
     - With 32 lock-buffer entries a bank can never fill its lock buffer, so the refusal by a full lock buffer and the B0 status bit are dead.
     - serious
     - Already handled by R19 (15 entries).
     - ``+test=locks`` (fifteen entries in use, the next contended acquire refused with the full-lock-buffer event)
   * - S4
     - Both line buffers of a bank wait for fills, a read that misses waits in the pipeline, and a release behind it waits for a whole fill. A core's read to a busy bank ahead of its release to an idle bank holds the release in the port queue.
     - minor
     - Inside the bank the release passes the waiting read through the skid register or the release slot. The port-queue case is outside the bound's conditions (the release is not launched into an empty port queue), and the interface specification, section Latency, now says so.
     - ``+test=locks`` (release behind reads waiting for line buffers, 5 cycles; release behind a read to a full bank in its own port queue, outside the bound)
   * - S5
     - Core 3 is parked and core 4 streams reads when ``rst_n`` alone is asserted. The reset drops the parked acquire and the reads in flight or launched in the first cycles of the reset, so a core that is not reset with the L1 waits for them forever.
     - minor
     - The interface specification, section Resets, now states that a reset drops every outstanding and newly launched request without an answer, and that the cores must be reset with ``rst_n`` or drop their outstanding requests.
     - ``+test=reset`` (reset with cores 3 and 4 running and launching by the stop/go rule alone; nothing launched before the ports leave reset is answered, the first request after it is)

Review of the stage-E data access and the trials
------------------------------------------------

The change that reads the data macros one stage later from registers (plan, sections Pipeline and Data macro access) and replaces the probe of stage X by trials (plan, section Stage X) was reviewed from the requirements and the specification alone. Findings C2, C3, C5 and C9 were already in the plan before the change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - Two stores to one 128-bit entry, one cycle apart, with a bubble behind the second: the write port is loaded with the first store's entry at the edge at which the second store reads the macro, the entry is written and freed at the edge at which the second store merges into it, and the second store's bytes are lost after their ack.
     - serious
     - The write port never takes an entry whose way and entry match a store in stage E, which merges into it in the next cycle.
     - ``+test=data`` (two stores to the two halves of one entry, zero and one lookups apart, then a load)
   * - C2
     - An acquire of the released line waits in stage X ahead of the release, held for the tag write buffer behind an earlier release that frees another line (grant after 7 cycles), for a fill operation and its replays (11 cycles), or for an output-queue credit while another core's stopped responses hold every credit (unbounded).
     - serious
     - An acquire that cannot leave stage X normally leaves once on a held-only trial, which passes the replay register and held releases, needs no credit and no room in the tag write buffer, and is performed only when the acquire parks. The release behind it then hands the line over.
     - ``+test=held_acquire`` with ``hold=tag_buffer`` (6 cycles), ``hold=fill`` (5) and ``hold=credit`` (5 with a core stopped for 40 cycles), ``+test=acquire_ahead`` (behind four freeing releases, launched 2 to 8 cycles ahead, at most 6)
   * - C3
     - A release that hands its line over waits in the release slot, which the lock buffer does not query, and is held for the tag write buffer like a release that may write a tag; with one other release the grant comes after 7 cycles.
     - serious
     - The lock buffer answers two more queries, for the slot entries, so a slot release that hands its line over is never held for the buffer.
     - ``+test=slot_release`` (6 cycles), ``+test=release_train``
   * - C4
     - One line buffer is free, a read of set 1 in stage M takes it, and a read of set 2 leaves stage X in the same cycle and misses with no line buffer free.
     - serious
     - A lookup that may need a line buffer is held, or leaves on trial, while no line buffer is free after a possible allocation in stage M.
     - ``+test=random`` and ``+test=link`` (both line buffers busy with lookups of other sets behind)
   * - C5
     - In B0 an acquire one cycle behind a release of its line is still held by the tag write buffer's hold of acquires (stage M holds a release), so the forward alone does not remove the stall.
     - serious
     - Open for B0. The B0 change must also lift that term for an acquire of the released line while the buffer is empty, and A0 must build the term as its own net within reach of spares.
     - open, B0 trial ECO
   * - C6
     - A release that waits behind an acquire of its own line is first in the leave order, and read literally nothing leaves, so the bank stops.
     - serious
     - Such a release is skipped in the order, so that the acquire can leave.
     - ``+test=locks`` (release behind a waiting acquire of its line at gaps 2 to 4)
   * - C7
     - An acquire in the skid register passes a write that is held for the data write buffer, and its core sees a free-line grant before the ack of its earlier write to the same bank.
     - serious
     - Every passing trial is performed only on a held line, so it parks or is refused and no free-line grant overtakes the write's ack, and the interface specification's section Ordering allows an acquire of a held line to overtake a read or write held for the data macro or the data write buffer. Dropping that pass instead left a release 12 cycles behind the acquire (``+test=random,seed=2``).
     - ``+test=locks`` and ``+test=data`` (acquire behind a write held for the data write buffer)
   * - C8
     - An acquire in the skid register passes the input register in the cycle in which that register is freed after its trial was performed, finds its line free, returns, and then waits a whole fill with its one trial spent.
     - serious
     - In that cycle the skid lookup leaves as a normal lookup, and an acquire whose passing trial returned may leave on trial again once it is first in line.
     - ``+test=locks`` (acquire of a free line behind a parking acquire that leaves on trial)
   * - C9
     - A stream of stores to distinct entries is accepted at 0.5 a cycle (0.6 over four ways), because the write hold counts the buffer and the writes in stages M, E and D against three.
     - minor
     - None in this change. The workload run, which defines the traffic for the throughput figure, gives 0.985; store bursts are slower and the plan's section Throughput says so.
     - ``+test=workload``
   * - C10
     - The pipeline table let a free-line grant enter the output queue while a read hit of the same core in stage E had not yet written its data, so the grant would overtake the read data.
     - minor
     - The grant waits in stage E while stage E holds a read or write hit, a refusal or a waiting grant, as the section Grant table states.
     - ``+test=locks`` (free-line acquire one cycle behind a read hit of the same core)
   * - C11
     - The 100 ps reserve of the stage-M lock paths rested on trials made before the trial logic added a gate to those paths.
     - minor
     - The reserve is measured again on the routed bank of the change.
     - routed bank, stage-M paths report

Review of the core port's head registers
----------------------------------------

The run record "Worst crossbar paths of the routed top" found that the grant back to a port, and a bank's ready into it, lose about 100 ps to the clock gate of the head registers, whose enable is captured at the gate's own clock pin. The head's bank vectors and read slot became enabled registers on the port's free clock (plan, section Top level).

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - The gate's enable held ``!rst_n`` so that the head loaded its reset values. An enabled register that tests the enable before the reset would keep stale vectors through a reset.
     - serious
     - The reset is tested first, so the head loads its reset values in every reset cycle.
     - ``+test=reset`` and every run's start
   * - P2
     - The pop now reaches twenty register inputs through their enable multiplexers, not one gate, and its late arrival meets a larger load.
     - minor
     - None in the RTL. Repair buffers the pop, and the routed top's report of the grant-to-port class measures it.
     - routed top, path class "Grant to port"

Review of the registered ready inputs
-------------------------------------

The change registers ``rsp_ready`` and ``gnt_ready`` at the bank's pins (plan, section Registered ready inputs). The bank's pins must show the same values as before in every cycle, so each use of the pop, the credits, the take, the grant table and ``gnt_valid`` was worked through the cases below and checked by comparing the pin traces of the new bank with those of the bank before the change.

.. list-table::
   :header-rows: 1
   :widths: 6 38 32 24

   * - ID
     - Case
     - Decision
     - Check
   * - D1
     - The response and grant loops of the routed top miss setup by up to 215 ps, and about 240 ps of each lies inside the bank behind ``rsp_ready`` and ``gnt_ready`` (the pop, the queue shift, the credit counter, the take, the next offer's choice).
     - Each ready enters one flop, and the bank uses the registered take one cycle later.
     - bank synthesis (one flop behind each ready pin); the routed top is not timed with the change yet
   * - D2
     - A credit that returns at the edge at which the taken entry leaves the queue comes one cycle later than before, so a read hit holds a credit for six cycles, five credits no longer answer a read in every cycle, and stage X holds lookups in other cycles than before.
     - The credit hold counts the taken entry's credit as free in the cycle before it returns. Five credits and five queue entries stay.
     - pin traces; a copy that counts the credit only once the entry has left differs from the first seed on
   * - D3
     - Responses are taken in consecutive cycles.
     - The queue shifts once a cycle, by the take of the cycle before, and the pins show entry 1 in each cycle after a take.
     - pin traces
   * - D4
     - The last entry is taken, and in the next cycle the pins show entry 1, which is empty.
     - Entries above the count hold zeros, because every shift fills the last entry with zeros, so ``rsp_valid`` is low and the fields are zero as before.
     - pin traces
   * - D5
     - Read data or an answer is written into the queue in the cycle after the last entry was taken, while that entry still waits in entry 0.
     - The count and the write positions include the taken entry, and the write lands in the place that the shift moves to entry 0.
     - pin traces
   * - D6
     - The taken entry holds a register for one more cycle, and its credit is counted free one cycle before the entry leaves, so the queue could overflow.
     - No lookup that leaves stage X writes the queue before the end of stage M, two edges after the taken entry has left, so the entries never exceed the credits taken.
     - by analysis; an overflow would change the pin traces
   * - D7
     - The grant is taken while no other entry is ready, where the grant register would drop ``gnt_valid`` at that edge.
     - The register keeps the taken offer for one cycle with ``gnt_valid`` low at the pin and ``gnt_core`` and ``gnt_tag`` unchanged, and drops it at the end of that cycle unless a hand-off or a ready entry loads it.
     - pin traces
   * - D8
     - Grants are taken in consecutive cycles, the second from an offer that the first take's edge loaded.
     - Each take clears its own entry one edge later, and the entry of the first take is hidden while the second offer is chosen.
     - pin traces (0 to 2 such takes a run)
   * - D9
     - A core whose grant was taken parks in the next cycle, before its table entry is cleared. Only a second acquire of the same core, which breaks the protocol, can reach stage M then.
     - ``parked`` hides the entry in that cycle, as the cleared entry did before, and the park wins over the pending clear. A park and a take of one core in the same cycle cannot occur, because an offered core is parked and a park needs a core that is not.
     - both banks side by side under free random inputs that break the protocol (3 to 21 such parks in each run of 200,000 cycles, no difference at the pins); the bank's random testbench never reaches the case
   * - D10
     - A hand-off comes in the cycle after a take.
     - The hand-off loads the grant register ahead of the held offer. Its waiter is never the core just taken, which is no waiter any more.
     - pin traces (0 to 2 such hand-offs a run), and 5 to 27 a run with both banks side by side under free random inputs
   * - D11
     - A reset comes while a response or a grant is taken.
     - ``popped``, ``taken`` and ``offer_held`` reset low, so the pending shift and clear are dropped with the queue and the table. ``taken_core`` has no reset and is read only with ``taken``.
     - pin traces with the bench's mid-traffic resets, ``+test=reset``
   * - D12
     - The ``rsp_*`` pins now pass a 2:1 mux after the queue registers, with ``popped`` on 75 selects, and ``gnt_valid`` passes one gate after its flop. The output budget of 600 ps leaves about 120 ps after the register's edge, and synthesis estimates that the bank misses the clock by 88 ps from ``popped`` to ``rsp_rdata`` and by 15 ps at ``gnt_valid``, where the bank before the change missed by 3 ps.
     - Open. The ``rsp_*`` and ``gnt_valid`` output budget must give the bank about 100 ps more, which the loops can spare once the ready ends at a flop, or the pins must be driven from flops by other means.
     - synthesis estimate; the bank's layout is not timed with the change
   * - D13
     - ``parked`` gains the decode of ``taken_core`` and a gate on its way into the lock cases of stage M.
     - Accepted. ``parked`` comes from flops and is an early input of the lock cases.
     - open: the stage-M lock paths are not timed on a layout of the change

Review of the request crossbar after the registered ready inputs
----------------------------------------------------------------

The routed top of the registered ready inputs misses setup at SS on the request side (run record "Registered ready inputs, trunk and grid on the routed levels"). These findings are open and decide the next change of the crossbar.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - X1
     - The request payload leaves a port queue entry through the head multiplexer (4:1 over the entries, 137 ps) and crosses the die to the request crossbar's 16:1 multiplexer and the bank's request pins in one cycle (-141.1 ps, 304 endpoints).
     - serious
     - Open. A head payload register at the port, loaded like the head's bank vectors from the entry behind the head or the arriving request, takes the head multiplexer off the path without a cycle.
     - routed top, class "request"
   * - X2
     - The head vectors reach the bank's 16-input arbiter, whose grant selects the 115-bit payload multiplexer (-133.5 ps, 451 endpoints). No register at the port shortens this path.
     - serious
     - Open. A register stage after the multiplexer spends the sixth cycle of the release bound, and a cycle must first be recovered in the release path (plan, section Release-to-grant bound).
     - routed top, class "request arbiter"
   * - X3
     - The bank's registered ``req_ready`` and ``req_release_ready`` reach the port's pop and head registers in the same cycle (-72.0 ps, 136 endpoints), so a clock skew that helps X1 and X2 hurts this path by as much.
     - serious
     - Open. A credit count of the bank's free input registers kept beside each bank's arbiter would take the ready off the path to the ports.
     - routed top, class "bank ready to the port"

Release trains
--------------

The release path was worked through for trains of releases for one bank, launched one a cycle from empty port queues, ahead of a release that hands its line over.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R20
     - Cores 2 to 10 release lines of one bank that have no waiters, one a cycle, and in the next cycle core 0 releases a line on which core 1 is parked. Releases that free their lines leave stage X one every two cycles behind the tag write buffer (R14), the input registers and both slot entries fill, and the bank's arbiter, which serves releases in their order, takes core 0's release last, so core 1 is granted after 7 cycles, and each further release of the train adds one.
     - serious
     - Slot entry 0 holds an arriving release for one cycle, in which the lock buffer's query tells whether it hands its line over, and a release that stays there moves to entry 1 or to a release queue of eight entries, which flags a queued release whose line gains a waiter. The bank takes a release in every cycle while the queue has room, and a hand-off release leaves stage X at once. The bound's conditions limit such a train to 20 releases in any 40 consecutive cycles (R15).
     - ``+test=long_train`` (trains of 9, 13 and 16 releases that free lines and of 10 and 11 with hand-offs among them, 5 cycles), and the bench's assertion of the bound under these conditions in every run
