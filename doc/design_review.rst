tywyn-l1 design review
======================

The plan was reviewed against the requirements before design work, by working concrete cases through it. Each fault that was shown with a failing case is listed below with its fix, which the tywyn-l1 design plan now contains, and the test or run that covers it. A test marked *planned* does not exist yet.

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
     - A lookup of a set is held one cycle while stage M changes that set's lock bit, owner or tag.
     - ``+test=locks`` (spacings 0 to 3, and both acquires replayed from one fill), ``+test=misses`` (same-set miss behind the acquire that locks the last free way), ``model: bank pipeline A0``, all planned
   * - R2
     - Fifteen cores park on one line with distinct tags, and at each hand-off no flop holds the waiter's tag for its grant.
     - serious
     - A grant table per bank with one entry per core (valid, ready, tag), one outstanding acquire per core, and a refusal with the protocol-error event for a second park of one core in one bank.
     - ``+test=locks`` (fifteen parks, chain of releases, tags and round-robin order, and a second park of one core), planned
   * - R3
     - Core 5 holds ``core_rsp_stop`` for 200 cycles with a read response at the head of bank 2's queue, and core 7's hand-off grant waits behind it.
     - serious
     - Grants leave from the grant table ahead of the output queue and win at the core's response arbiter.
     - ``+test=lock_order`` (that case, grant within 6 cycles), planned
   * - R4
     - Core 0 locks four lines of one set and then reads a fifth line of that set, and the miss finds no way until core 0 releases, which it never does.
     - serious
     - At most three ways of a set may be locked, and an acquire that would lock the fourth is refused with the full-set event.
     - ``+test=misses`` (the read of the fifth line completes), ``model: lock protocol`` (one set of two ways), planned
   * - R5
     - A master reads in the first cycle after ``hresetn`` rises, and a synchronizer keeps the slave in reset for that address phase, so the read returns 0 with OKAY.
     - serious
     - ``hresetn`` is the synchronous reset of the ``hclk`` flops without a synchronizer, timed as an ``hclk`` input.
     - ``+test=ahb`` (read of the identification register and a write-one-to-clear with read-back in the first cycle), ``+test=resets`` (the same with ``rst_n`` held, expecting ERROR), planned
   * - R6
     - Match, one-hot read, round-robin choice and write-back of the lock buffer add to about 848 ps in SLVT at SS with derate and uncertainty, leaving 3 ps of the reserve, and miss by about 150 ps in LVT.
     - serious
     - Each entry computes its own next owner every cycle in parallel with the match, and the stage-M lock paths keep 100 ps of setup slack.
     - bank trial placement (SS slack to the lock-buffer flops of at least 100 ps), planned
   * - R7
     - A B0 forward needs an AO22 per bit (60 to 90 ps with 20 um of wire), a new 27-bit compare alone would take 40 gates, and B0 can change no Vt.
     - serious
     - B0 reuses A0's set compare, at least 25 AO22 and 25 inverter spares of the stage-M Vt stand within 20 um of stage M, and the reserve is 100 ps.
     - B0 trial ECO on the candidate A0 bank database, timed at SS, with its spare-gate count, planned
   * - R8
     - Sized from the synthesized area, the bank reaches 65% to 70% utilization once scan, hold buffers on 696 SRAM inputs, the tree, spares and taps are added.
     - serious
     - The bank is sized from the routed area, about 19,700 um2.
     - bank trial placement (utilization script on the routed bank), planned
   * - R9
     - Two stores to words 0 and 1 of one 128-bit entry in consecutive cycles race for the one data-macro port, and the second writes back the old word 0, while a load behind a store reads old data.
     - serious
     - Tags are read first and data second, and a store merges into a two-entry data write buffer with bypass.
     - ``+test=stores`` (consecutive stores to words that differ in address bit 3, from one and from two cores, and a load behind a store), ``+test=workload`` (store mix), planned
   * - R10
     - A release loses the bank's arbiter, waits behind a tag write or a fill, or its grant loses the waiter's response arbiter to seven banks' read data.
     - serious
     - The arbiter masks other requests while a release waits, a release is not held for a write buffer or a fill, a grant wins at the core's arbiter, and the conditions of the bound are stated.
     - ``+test=lock_order`` (one directed case per cause), an assertion in every run that each hand-off within the conditions takes at most 6 cycles, planned
   * - R11
     - Core 4 misses and way 1 (line V) is chosen, core 9 stores to V during the eviction and hits, and the fill then overwrites way 1, losing the store (an acquire of V loses its lock the same way).
     - serious
     - The victim's valid flop is cleared in the stage-M cycle that picks it, link messages leave in allocation order, and the miss unit answers a refetch after an eviction with the evicted data.
     - ``+test=misses`` (50-cycle miss unit, store and acquire to V at several offsets, then a refetch), ``model: bank pipeline A0``, planned
   * - R12
     - With plain round-robin at each merge slice under sustained dirty misses, banks 3 and 7 get 1/54 of the link against 1/3 for banks 0 and 4.
     - serious
     - Each slice serves its upstream input in proportion to the banks behind it.
     - ``+test=link_share`` (always-ready miss unit, each bank within a few percent of one eighth), planned
   * - m1
     - A spare flop on a gated leaf gets no edge in a cycle with only a refusal event, so the B0 sticky bit would miss it.
     - minor
     - Spare flops stand on ungated leaves, and the floorplan and scan check traces their clock pins.
     - bank trial placement and top trial placement (floorplan and scan check), planned
   * - m2
     - An acquire by the owner would park the owner behind itself.
     - minor
     - It is refused and raises the protocol-error event.
     - ``+test=locks``, planned
   * - m3
     - ``rst_n`` alone could cut an eviction in mid-message.
     - minor
     - The miss unit's end is reset with the block, and ``mu_in_ready`` and ``mu_out_valid`` are low in reset.
     - ``+test=resets`` (``rst_n`` at its minimum length in each beat of an eviction and between a fill request and its data), planned
   * - m4
     - The 50 um channel cannot carry the about 2,900 crossbar nets at the middle cut.
     - minor
     - The payloads run on M6 over the banks.
     - top first global route (congestion at the middle cut), planned
   * - m5
     - The one-cycle crossbar loops of about 990 um round trip have about 0 ps of slack in LVT.
     - minor
     - The loops and their repeaters are SLVT, within the 28% limit.
     - top trial placement (SS timing), planned
   * - m6
     - The ``mu_*`` port registers stand beside the clock root and would arrive far from the mean of the port registers.
     - minor
     - Their leaves are delayed to match the core-port registers.
     - top trial placement (``port_skew_ns`` at both corners), planned
   * - m7
     - In-order port queues reach about 0.79 requests per bank cycle under uniform random traffic, by head-of-line blocking.
     - minor
     - The workload states its traffic pattern and counts only cycles in which a request waits for the bank.
     - ``+test=workload``, planned
   * - m8
     - A release at one bank can overtake the same core's store at another bank.
     - minor
     - A core holds a release until every earlier write has its ack, and the interface specification states it.
     - ``+test=random`` (the bench's cores keep the rule), planned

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
     - Every hold is taken in X, a fill's data-macro access waits for a free cycle and claims one at X, a release enters stage T from its own register XR past a held lookup, and a release is exempt from the same-set stall. The order of a release and a request held ahead of it is free.
     - ``+test=lock_order`` (release behind a same-set stall, a full data write buffer and a fill's macro access, each with a second release), ``model: bank pipeline A0``, planned
   * - R14
     - Core 2 releases three uncontended lines of sets 1, 2 and 3 of one bank in consecutive cycles, the tag macros are read in every cycle so the tag write buffer cannot drain, and the third release finds both entries in use and may not be held.
     - serious
     - While both entries are in use and a release is in stage M, the lookup behind it is held one cycle in X or XR and the oldest entry is written. The bound counts that hold as its one other release.
     - ``+test=locks`` (three line-freeing releases, then a hand-off), ``model: bank pipeline A0``, planned
   * - R15
     - Cores 2, 3 and 4 each have a release for bank 0 queued behind requests for other banks, and all three reach bank 0's arbiter in the cycle in which core 7's release arrives, so core 7's waiter is granted after 8 cycles although no other release was launched in the same cycle.
     - serious
     - The bound is specified with at most one other release for the bank reaching it in the same cycle or the cycle before, counting releases that waited in their port queues.
     - ``+test=lock_order`` (releases queued behind other banks' requests), and the bound assertion with that condition, planned
   * - R16
     - Core 7 releases line L of set 5 with no waiters, and in the next cycle core 6 acquires line L' of set 5, held by core 4, and a B0 forward selected by the set compare alone gives L' the free lock of L, so core 6 is granted a held line.
     - serious
     - The forward is selected per way, by the set compare and the way that stage M changed, both from registers, so one AO22 level per bit remains in the path.
     - ``model: bank pipeline B0``, ``+test=locks`` on the B0 netlist, planned
   * - R17
     - Cores 1, 2 and 3 read three non-resident lines of bank 0 in consecutive cycles with a 50-cycle miss unit, the third finds both line buffers busy, and holding it in the pipeline holds a release behind it for about 50 cycles.
     - serious
     - A request that finds no free line buffer, or a full replay queue, enters a three-entry miss wait queue, the arbiter then accepts only releases, and the waiting requests are issued again when a line buffer frees.
     - ``+test=misses`` (three misses in a row with a release behind them, and stores from every core to one missing line), ``model: bank pipeline A0``, planned
   * - R18
     - Core 5's hand-off grant from bank 2 waits while core 5 is stopped, and core 7's grant from the next hand-off in bank 2 waits behind it at the bank's single grant port.
     - serious
     - The grant table offers the newest ready grant first, then the others in round-robin order, moving on in any cycle in which the offered grant is not taken.
     - ``+test=lock_order`` (a stopped waiter and an unstopped waiter of two hand-offs in one bank), planned
   * - R19
     - Sixteen cores can park at most sixteen times in one bank, because each lock-buffer entry holds at least one parked core and a core parks at most once in a bank. With the planned 32 entries, entries 17 to 32 are never used and the refusal by a full lock buffer (case A6) can never occur, so the B0 refusal bit would never be set.
     - serious
     - ``LB_ENTRIES`` is 15, the largest size in the accepted range of 12 to 40 at which every entry and the refusal by a full lock buffer are reachable. The bank is then about 20,000 cells and not the planned 35,000, and no cells are added to reach that size.
     - first synthesis at 15, 16, 32 and 40 entries (runs record), ``+test=locks`` (sixteen cores park on sixteen lines of one bank, the sixteenth is refused), planned
   * - m9
     - Four banks of 146 um with their margins, three gaps and the 38 um west column do not fit in a 640 um width, and the 320 um height leaves no margin for the bank outline, so the bank would exceed 62% or the gaps would close.
     - minor
     - The die is about 652 x 326 um, with bank outlines of about 148 x 137 um and 6.5 um gaps.
     - top trial placement (floorplan check of utilization and gaps), planned
   * - m10
     - A core reads a word of bank 1 and acquires a free line of bank 1 in the next cycle, and the grant (5 cycles) reaches the port in the same cycle as the read data (6 cycles) and is delivered first, although the interface orders responses of one bank except for parked acquires.
     - minor
     - Every grant, also of a free line, leaves from the grant table, and the interface's exception covers every grant.
     - ``+test=lock_order`` (read followed by an acquire of a free line), planned
   * - m11
     - Banks 0 to 3 miss with dirty victims (five beats a miss) and banks 4 to 7 with clean ones (one beat), and a merge that counts messages gives banks 0 to 3 about 18% of the beats each against 7% for the others.
     - minor
     - The slices count their shares in beats and still choose per message.
     - ``+test=link_share`` (mixed dirty and clean misses), planned
   * - m12
     - Firmware cannot tell B0 from A0, because the revision field would need new cells, and synthesis merges constant register bits into the read mux.
     - minor
     - The revision field is driven by kept tie cells, and B0 moves it to 0x01 by reconnection, within the 30 gates of the register change.
     - ``+test=ahb`` on the A0 and B0 netlists (identification register), planned
   * - m13
     - The port budget for ``ahb_*`` does not match ``hresetn``, which has no synchronizer, so its path to the ``hclk`` flops could be left unconstrained.
     - minor
     - The SDC gives ``hresetn`` the AHB-Lite budget of 1.0 ns against ``hclk``.
     - top trial placement (timing setup check with no unconstrained endpoint), planned
