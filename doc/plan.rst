tywyn-l1 design plan
====================

tywyn-l1 is the L1 cache common to the 16 cores of one cluster, with hardware lock buffers, built in ASAP7 for a core clock of 851 ps (1.175 GHz). It is built as two levels. The top level ``tywyn_l1`` holds the crossbars, the core ports, the fill/evict merge and the AHB-Lite registers, and instantiates one hardened partition ``tywyn_bank`` eight times as ``u_bank0`` to ``u_bank7``. Each bank holds 16 KB of the 128 KB, four-way set associative, with its lock buffer and two line buffers.

The customer's requirements govern this plan. What is seen at the ports and in the registers is specified in the tywyn-l1 interface specification, and this plan does not repeat it. A figure marked *estimate* is a first estimate, and one marked *trial* comes from a layout trial that is not signed off. Figures that include SRAM delay are estimates in any case, because the kit's SRAM views are abstract and typical-only.

Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Name
   * - Levels
     - ``tywyn_l1`` (top), ``tywyn_bank`` (partition, eight instances ``u_bank0`` to ``u_bank7``)
   * - Sign-off configurations
     - ``signoff/tywyn_l1.toml`` and ``signoff/tywyn_bank.toml`` for A0, ``signoff/tywyn_l1_b0.toml`` and ``signoff/tywyn_bank_b0.toml`` for B0, all including the locked limits ``signoff/tywyn_l1.limits.toml`` and ``signoff/tywyn_bank.limits.toml``
   * - Port prefixes
     - ``core_`` (16 core ports), ``mu_`` (miss-unit fill/evict link), ``ahb_`` (AHB-Lite, beside ``hclk`` and ``hresetn``), ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
   * - Wrappers
     - ``sram_data`` (``fakeram_256x128``), ``sram_tag`` (``fakeram7_64x28``), ``clock_gate`` (ICG cell), ``sync_cell`` (synchronizer flops), ``reset_sync``
   * - Sizing parameter
     - ``LB_ENTRIES``, lock-buffer entries per bank (package ``tywyn_pkg``), set to 15
   * - Revisions
     - A0 (signed-off base), B0 (metal-only respin of A0)

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Signal
     - Use
   * - ``clk``
     - Core clock, 851 ps. Clocks the core ports, the miss-unit link, the banks and the register file.
   * - ``hclk``
     - Fabric clock, 2.5 ns (400 MHz), asynchronous to ``clk``. Clocks only the AHB-Lite slave in the west column.
   * - ``rst_n``
     - Core-domain reset, active low, asynchronous at the port. ``reset_sync`` passes it through a two-flop synchronizer and a root flop, then one flop for the west column and one for each bank column, and then one leaf flop for each bank, each core port and the west column. The pipeline is five flops deep from the pin to the leaves, so every core port, both crossbars and the link leave reset on the same edge. Each bank adds one reset flop of its own, so the logic inside the banks leaves reset one edge later.
   * - ``hresetn``
     - Fabric-domain reset, active low, deasserted synchronously to ``hclk`` as AHB-Lite requires. It is the synchronous reset of the ``hclk`` flops without a synchronizer, and it is timed as an ``hclk`` input with the AHB-Lite budget. A synchronized copy resets the ``clk`` side of the register crossing.

Control flops have a synchronous reset, because no ASAP7 scan flop has an asynchronous one. Data registers have no reset. In test mode the root flop also takes ``rst_n`` from the pin, ANDed with the synchronizer output, so the tester asserts the core-domain reset directly and its release follows through the synchronizer. The bypass is an AND and not a multiplexer, so that with ``test_mode`` low the raw ``rst_n`` reaches only the synchronizer. ``test_mode`` has no other use, and the banks leave their ``test_mode`` pin unused.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 851 ps, ``hclk`` 2.5 ns
   * - ``shift``
     - 1
     - 1
     - both 10 ns
   * - ``capture``
     - 0
     - 1
     - both 10 ns

Addressing and memories
-----------------------

A line is 64 bytes. Address bits 8:6 select the bank, bits 14:9 the set and bits 35:15 form the 21-bit tag, as the interface specification gives in its section Addressing. Inside a bank a line is named by its 27-bit line address (tag and set), which is the width that the lock buffer stores and compares.

Way *w* of a bank lives in data macro *w* and tag macro *w*.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Memory
     - Macro
     - Organisation
   * - Data, four a bank
     - ``fakeram_256x128``
     - One port, no write mask. Entry = set * 4 + 128-bit word, four entries a line.
   * - Tag, four a bank
     - ``fakeram7_64x28``
     - One port. Entry = set. Bits 20:0 hold the tag, bit 21 the lock bit and bits 25:22 the owner, and bits 27:26 are unused.
   * - Valid, dirty and pseudo-LRU
     - flops, 256, 256 and 192
     - A reset empties the cache in one cycle, and a write hit never writes a tag macro. Updates from stage M are applied one cycle late, and a lookup of the set reads the pending update in place of the flops.

A lookup reads the four tag macros first. Its hit way and entry are registered at the end of stage M, and the data macro of that way is read in the next cycle, so a lookup uses one data macro and no data-macro input waits for the tag compare. A store is a read-modify-write of one 128-bit entry, since the data macro has no write mask. The project writes its own simulation models behind ``sram_data`` and ``sram_tag``, because the kit provides only a stub for the 64x28 macro and a model that ORs on write for the 256x128 macro.

Pipeline
--------

A request that is not held passes one register at each edge. The edge numbers count from the edge that samples the request at the core port.

.. list-table::
   :header-rows: 1
   :widths: 7 18 17 58

   * - Edge
     - Register
     - Location
     - Work in the cycle that ends at this edge
   * - 1
     - port input (P)
     - top, channel under the core's pins
     - The core drives the port (380 ps input delay).
   * - 2
     - bank input (X)
     - bank, at its pins
     - Request crossbar: the bank's 16-input arbiter, with releases ahead of other requests and the bank's ready in the last gate of each grant, the grant back to the port's queue, the 16:1 mux. The request enters the input register, or the skid register when the input register is full. A release that finds both full enters the release slot.
   * - 3
     - tag read (T)
     - bank tag macros
     - Stage X: the holds of each waiting lookup are decided and one lookup is chosen. The four tag macros capture its set address, and register T captures the lookup.
   * - 4
     - resolve (M)
     - bank
     - Tag compare and hit way, lock decision, lock-buffer match and hand-off, victim choice, valid and dirty update. The hit way and entry address of a read or write are registered in register M, and the owner of each data macro in the next cycle is chosen (see Data macro access). A hand-off loads the grant register, and a free-line grant enters the output queue unless stage E holds a read or write hit, a refusal or a waiting grant (see Grant table).
   * - 5
     - data access (E)
     - bank data macros
     - Each data macro takes its entry address, write data and enables from the registers loaded at edge 4. Acks, refusals and free-line grants that waited in stage E enter the output queue.
   * - 6
     - data (D)
     - bank
     - Data macro output, word select, store merge into the data write buffer. Read data enters the output queue.
   * - 5 to 7
     - port output (O)
     - top, channel under the core's pins
     - Response crossbar: the core's 8-input arbiter, with hand-off grants ahead of responses and the port's room in the last gate of each grant, the grant back to the bank's ready flops, the 8:1 mux. Grants reach O at edge 5, acks and refusals at edge 6 and read data at edge 7.

The latencies of the interface specification, section Latency, follow from these edges. A response is seen at the core port in the cycle after it reaches O.

Release-to-grant bound
~~~~~~~~~~~~~~~~~~~~~~

The requirement allows 6 cycles from a release at a core port to the grant at the waiter's port. The release takes this path.

.. list-table::
   :header-rows: 1
   :widths: 8 24 68

   * - Cycle
     - Place
     - Work
   * - 0
     - core
     - The core launches the release into an empty port queue. It is sampled into P at edge 1, and the head's registered release vector names its bank.
   * - 1
     - request crossbar
     - The release wins the bank's arbiter, which holds back every other request while a release waits at a port head and serves releases in the order in which they came. Edge 2 loads the input register, the skid register or the release slot.
   * - 2
     - stage X
     - The release is chosen ahead of every other lookup, and the tag macros capture its set.
   * - 3
     - stage M
     - The lock-buffer match selects the entry's precomputed next owner, writes the entry, sets the waiter's grant table entry ready and loads the grant register at edge 4.
   * - 4
     - response crossbar
     - The grant wins the waiter's response arbiter, since grants win there. Edge 5 loads O.
   * - 5
     - core port
     - ``core_rsp_valid`` carries the grant.

The path takes 5 cycles, and the sixth covers one other release that takes the bank's arbiter first. The bound is therefore specified for a waiter whose port is not stopped, with at most one other release for that bank reaching the bank in the same cycle or the cycle before. Releases that were launched earlier and waited in their port queues count towards that limit, because each of them can take one cycle of the arbiter.

Releases launched one a cycle in the cycles before the release do not take the arbiter from it while the bank takes a release in every cycle. A release that hands its line over then arrives in the input register, the skid register or slot entry 0, all of which the lock buffer queries, and leaves stage X in cycle 2 ahead of every release that waits for the tag write buffer (see Release slot and release queue). Releases that free their lines leave stage X one every two cycles while more follow (see Tag write buffer), so about half of such a train waits in the bank when its last release arrives. The two slot entries and the eight queue entries hold ten of them, and the input and skid registers two more while no other request waits there, so the bank takes a release in every cycle of a train of about twice that many. The testbench measures the limit with a hand-off release launched in the cycle after a train of releases that free lines of other sets, one a cycle.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Requests in the input and skid registers
     - 20 releases
     - 21 releases
     - 24 releases
   * - two reads that wait for a line buffer
     - 6 cycles
     - 7 cycles
     - 10 cycles
   * - none
     - 5 cycles
     - 5 cycles
     - 6 cycles

With the train's last release launched in the cycle of the release instead, where it can take the arbiter first, the limits are the same. A train in which some releases hand their lines over gives the same or fewer cycles, because those releases leave at once. The conditions of the bound therefore also allow one other release for the bank in each earlier cycle, and at most 20 in any 40 consecutive cycles before the release, since the bank performs releases that free their lines at one every two cycles.

A release needs no output-queue credit and no line buffer, and it passes every held request except an acquire or release of its own line that the bank accepted before it. The bound therefore excludes an acquire of the released line launched in the cycle before the release, and one launched earlier that still waits in its port queue at the release, since it can reach the bank as late. An acquire of the released line that was launched two or more cycles before the release leaves stage X by cycle 0, also when it waits for a line buffer, a replay, a credit, the tag write buffer or a held release, because it then leaves on trial (see Stage X). It parks in stage M by cycle 1 and its register is freed in cycle 2, so the release leaves stage X in cycle 2, or in cycle 3 behind one other release. In stage X a release also waits behind an acquire, release or fill of its own line in stage M. A release that hands its line over never waits for the tag write buffer and leaves ahead of releases that do, so neither a chain of such releases at one bank, one a cycle, nor releases that free lines waiting ahead of it delay it.

Bank partition
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Content
   * - ``bank_pipe``
     - Stage X (input register, skid register, the release slot of two entries and the replay register) with its holds and trials, the release queue of eight entries behind the slot, registers T, M and E, the output queue of five entries with a credit per entry, the grant table of one entry per core (valid, ready and the parked acquire's 4-bit request tag), the grant register, and one flop for each of ``rsp_ready`` and ``gnt_ready``.
   * - ``bank_tags``
     - Four ``sram_tag``, tag compare, the two-entry tag write buffer with its bypass, the valid, dirty and pseudo-LRU flops, and the victim choice.
   * - ``bank_data``
     - Four ``sram_data``, the owner flags of each macro, the write port (write-data and access address registers), the three-entry data write buffer, store merge by byte enable, word select.
   * - ``bank_lock_buffer``
     - ``LB_ENTRIES`` entries of line address, owner, 16-bit waiter set and waiter count, the CAM match, per entry the round-robin choice of the next waiter after the owner, four queries for the lines waiting in stage X, and the decision among the cases A1 to A6 and R1 to R3.
   * - ``bank_line_buffer``
     - Two, each of 512 bits with its miss state and a replay queue of four requests, the first of which is the request that missed.
   * - ``bank_miss``
     - The bank's side of the fill/evict link, the line buffers' data-macro requests for eviction read-out and fill write-back, granted in the cycle before the access, and the choice of the next fill operation or replay.

The output queue has five entries and a credit for each. A read, write or acquire takes a credit when it leaves stage X, and it waits in stage X while no credit is free. The credit returns when its response leaves the queue, or in stage M when the lookup parks, misses, joins a replay queue or returns from a trial. Stages E and D therefore never wait for the queue. A read hit holds its credit for five cycles, from the cycle in which it leaves stage X to the cycle in which its data is taken at the pins, so five credits let the bank answer a read in every cycle. With four, reads would be held for credits in one cycle of five. Releases and fill operations take no credit, so a stopped core that fills the queue cannot block releases or grants.

Stage X
~~~~~~~

Stage X holds up to five lookups: the input register and its skid register, which take requests from the crossbar in order, the two entries of the release slot, and the replay register, which holds the next fill operation or replay from a line buffer. ``req_ready`` is high while the skid register is free. A release that finds both input registers full enters slot entry 0, and ``req_release_ready`` is high while entry 0 is free at the next edge or the release queue behind the slot has room (see Release slot and release queue).

One lookup leaves stage X a cycle, in this order: a release that hands its line over, a held-only trial of an acquire (see below), any other release, the replay register, an acquire in the skid register that may pass the input register, and the input register, or the skid register in the cycle in which the input register is freed after a trial. Releases are taken in the order input register, skid register, slot entry 1 and slot entry 0, and a held release is passed by releases of other lines. A release that waits behind an acquire or release of its own line is skipped, so that the earlier lookup can leave. While a release waits and none can leave, only a held-only trial leaves, and if the replay register or the input register is first in that order and held, no lookup leaves in that cycle unless a held-only trial can. Every hold is taken in stage X and decided from registers, and a lookup is never held after it. A trial that misses is not held in stage M either, because its request never left its register.

.. list-table::
   :header-rows: 1
   :widths: 20 26 54

   * - Hold
     - Lookups
     - Condition
   * - Same set
     - all but releases
     - Stage M holds an acquire, a release or a fill operation of the same set.
   * - Same line
     - releases
     - Stage M holds an acquire, a release or a fill operation of the same line.
   * - Credit
     - reads, writes, acquires
     - No output-queue credit is free.
   * - Tag write buffer
     - acquires, fill operations
     - The buffer is not empty, or stage M holds an acquire, a release or a fill operation.
   * - Tag write buffer
     - releases
     - The buffer's entries and an acquire, release or fill operation in stage M add up to two.
   * - Data write buffer
     - writes
     - The buffer's entries and the writes in stages M, E and D add up to three.
   * - Data macro
     - reads, writes
     - A line buffer waits for a data-macro access.
   * - Line buffer
     - reads, writes and acquires that are not replays
     - The replay queue of a line buffer holding its line is full. With no line buffer holding its line, it is held while no line buffer is free after a possible allocation in stage M, while a line buffer of its set is busy, or while stage M holds a lookup of another line of its set that may allocate, unless it is known to hit or leaves on trial.

A release waits behind an earlier acquire or release of its own line in the input register or the skid register and passes every other held request. An acquire whose trial has been performed does not hold a release back, also in the cycle in which its register is freed. Two slot entries of one line leave in order. The order of a release and a request held ahead of it is free, as the interface specification allows.

A lookup of a line with a lock-buffer entry is known to hit, because such a line is held and therefore resident. The lock buffer compares the lines of the input register, the skid register and both slot entries with its entries in every cycle. Any other lookup that waits for a line buffer leaves stage X once on trial, when it is first in line, or when it is an acquire in the skid register that passes the input register, and no other hold applies. The trial takes a credit and reads the tag macros as any lookup, and its register keeps the request.

In stage M a trial that hits, or that finds its line in a line buffer and joins the replay queue, is performed as any lookup, and its register is freed in the next cycle. A trial that misses returns. It allocates nothing, gives its credit back, changes no valid, dirty or replacement bit and raises no event, and its request waits in its register for a line buffer, known to miss. A miss found so stays true while the request waits, because a line is filled only through a line buffer, and a request whose line has a line buffer joins its replay queue instead of waiting. A request moves from the skid register to the input register with its trial state.

An acquire in the skid register passes the input register when that register holds a read, write or acquire that has left on trial or waits known to miss, or a read or write held for the data macro or the data write buffer. A release of the acquired line would otherwise wait behind the acquire for a whole fill, or for as long as line-buffer accesses hold the read or write. It does not pass in the cycle in which the input register is freed after its trial was performed, and then leaves as a normal lookup. The passing acquire leaves normally if its line has a lock-buffer entry and on a held-only trial otherwise. It does not pass again, and it may leave on trial again once it is first in line. A request that hits is therefore passed only while it is held for the data macro or the data write buffer, and only by an acquire that parks, as the interface specification allows in its section Ordering. The skid acquire's trial can follow the input register's trial in the next cycle.

An acquire in the input register or the skid register that cannot leave normally leaves once on a held-only trial when a release waits ahead of it, when the replay register goes first, when no credit is free, or when the tag write buffer holds, or stage M makes, a tag write of another set. The trial takes no credit and is held only by the same-set hold. It is performed only if the acquire parks (case A5). Otherwise it returns, and the acquire waits in its register and takes no such trial again. It never locks a way, joins a replay queue or answers, so it needs no room in the tag write buffer and no credit, and a release of its line behind it then finds the waiter parked and hands the line over. An acquire held only for tag writes of its own set takes no such trial, because those entries drain in the cycle in which it reads the set, and a returned trial would leave a cycle later than the acquire.

The result of a trial is known only in stage M, so it reaches flops alone. The returned trial gates the allocation, the credit and the replacement update, and a held-only trial suppresses the free-line grant (case A4), both refusals (cases A3 and A6) and an acquire's protocol error (cases A1 and A2) with a registered flag in their last gate. The stage-M lock paths gain one gate from an early input.

Release slot and release queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slot entry 0 holds a release for one cycle only, the cycle in which the lock buffer's query of its line tells whether it hands the line over. A release that does not leave stage X in that cycle moves to slot entry 1 or to the release queue, so entry 0 is free again at the next edge. Every release that arrives is therefore a lookup in its first cycle, and one that hands its line over leaves at once, however many releases that free lines wait in the bank. Entry 1 holds the older release.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Entry 1 at the edge
     - Moves
   * - keeps its release
     - Entry 0's release enters the queue. If entry 0's release hands its line over and entry 1's does not, the two change places instead. While entry 0 is empty, or its release hands its line over and has left, the queue's oldest release with waiters changes places with a release in entry 1 that has none.
   * - free
     - Entry 0's release moves up if it hands its line over or the queue is empty. Otherwise the queue's oldest release with waiters, or else its oldest release, moves up, and entry 0's release enters the queue.

At most one release enters the queue and one leaves it in a cycle, and none enters a full queue. A release in entry 0 that finds nowhere to go stays there, which happens only while the queue is full, and ``req_release_ready`` is low in that cycle. The slot entries hold the core and the line of a release (31 bits), because a release uses no other field.

Each queued release keeps its line, its core, a flag that its line has waiters, and the two flags of a slot entry that tell whether the input and skid registers still hold requests accepted before it. The waiter flag is the lock buffer's answer when the release enters the queue, and it is set one cycle after an acquire of the line parks in stage M, by a compare of every entry with a registered copy of stage M's line. A release whose line gets a waiter while it waits therefore leaves the queue ahead of releases that free lines. Queue entries stay in place and an age matrix keeps their order, so that every selection and data enable of the queue comes from registers. Of its flops only the valid bits and the flags of the input and skid registers depend on the lookup chosen in the cycle.

Entry 1 holds a release whenever the queue holds one, because it takes the next release at the edge at which its own leaves. Queued releases therefore hold back the replay register and the other lookups of stage X through entry 1, as slot releases do, and a held-only trial still leaves while they wait. While entry 1 waits behind an earlier acquire or release of its own line in the input register or the skid register, that earlier request may leave. Releases of one line leave in order within the slot and within the queue. A release that arrives in entry 0 does not wait for a queued release of its line. By the core obligations of the interface specification a line has at most one release in the bank that does not raise the protocol-error event (case R3), and the order of a release and such an R3 release of one line changes no outcome.

Grant table
~~~~~~~~~~~

Only hand-off grants use the grant table and the grant channel (``gnt_*``). A hand-off in stage M sets the waiter's entry ready and loads the grant register at once, so the newest hand-off is offered first. In every other cycle in which another entry is ready, the grant register moves to the next ready entry after the one it offers, in core order, and an offered grant that is not taken stays ready in the table. A grant for a stopped core therefore never holds back another. At most one grant per core exists in the whole L1, since a core has at most one acquire outstanding, so grants never compete at a core's response arbiter.

A free-line grant (case A4) enters the output queue at edge 4, behind the read data that stage D writes at the same edge. While stage E holds a read or write hit, a refusal or a grant that waits there, the grant waits one cycle in stage E and enters at edge 5, behind the read data that stage D writes at that edge. It leaves on the response channel (``rsp_*``) and therefore keeps the bank's order of responses to its core. The queue takes at most two responses at one edge, the read data of stage D and one response of stage E or stage M.

Registered ready inputs
~~~~~~~~~~~~~~~~~~~~~~~

``rsp_ready`` and ``gnt_ready`` each enter one flop at the bank's pins, and no other logic reads them, so the response and grant loops through the core's response arbiter end at the bank's input. The bank acts on a take one cycle late, while its pins show in every cycle the same values as a bank that acts on the take at its own edge.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Register
     - Content
   * - ``popped``
     - ``rsp_valid`` and ``rsp_ready`` in the cycle before. The pins show queue entry 1 while it is set, else entry 0, and the queue shifts at the end of the cycle.
   * - ``taken``, ``taken_core``
     - ``gnt_valid`` and ``gnt_ready`` in the cycle before, and the core that was offered.
   * - ``offer_held``
     - The grant register kept its offer at the last edge, with no hand-off and no other ready entry.

A taken response stays in entry 0 until the end of the next cycle, so the queue's count and the write positions of new responses include it. Its credit returns at that edge, and the credit hold of stage X counts it as free in the cycle before, so credits are free in the same cycles as with a pop at the pins.

A taken grant clears its table entry one edge later. Until then the entry is hidden from the choice of the next offer and from the ``parked`` vector of the lock buffer, and a park of the same core wins over the clear. Where a take leaves no hand-off and no other ready entry, the grant register keeps the taken offer for one cycle with ``gnt_valid`` low at the pin, and drops it at the end of that cycle unless a hand-off or a ready entry loads it.

Lock buffer and hand-off
~~~~~~~~~~~~~~~~~~~~~~~~

A line's lock is held in its tag entry (lock bit and owner) while it is uncontended. The first acquire that parks on a held line allocates a lock-buffer entry with the owner from the tag and the waiter's bit set. While the entry is valid it holds the line's lock state. A release that hands the lock to the last waiter leaves the entry valid with the new owner and no waiters, so that no release that hands a line over writes a tag. The entry keeps the line's way from its allocation, and the new owner is written into the tag later by an owner write-back (see Tag write buffer), which frees the entry. Until then the entry holds the lock state as before, a new waiter may park on it, and a release by its owner frees both the entry and the line in the tag. A release with no entry frees the line in the tag.

The match and the hand-off sit in stage M and read and write the same flops, so a release and an acquire of a contended line can follow each other in consecutive cycles. To keep that loop within one cycle, each entry computes its own next owner every cycle from its own flops, in parallel with the match. The next owner is the first waiter after the owner in the order *k+1, ..., 15, 0, ..., k-1*, and the entry's waiter count tells whether that waiter is the last one. The serial path is then the 27-bit match, the one-hot selection of the matching entry's precomputed next owner, and the write of owner and waiter set. Each entry's flops are on a clock gate enabled by a park or hand-off of that entry, so the late outcome reaches only the gate.

The stage-M lock paths must close with at least 100 ps of setup slack at SS, using SLVT where needed. They are the paths from the tag macro outputs and the stage T register through the lock decision to the lock-buffer flops, the grant table and the tag write buffer. The reserve leaves room for the B0 forwarding; the layout gives the lock buffer's registers 100 ps more setup uncertainty than sign-off does, and the tag macros, the tag bypass registers and the tag write buffer's valid flops and clock gates 30 ps more, since the forward's hold lift and lock-bit masks lengthen the lookup's paths into them by 20 to 30 ps. Spares for the forward stand at its hook points: after global placement the layout runs the forward's own finder on the placed netlist and puts groups of fifteen SLVT gates (five AO22, four inverters, three NAND2, two NOR2 and an OAI22) at the centre of each cluster of hooks within 12 um of each other, one group and one more for every two hooks past the first, besides the stage-M cluster beside the lock buffer. With the forward's gates within 12 um of the logic they join, the forward costs at most 47 ps on any path, and the B0 bank meets setup although the A0 bank keeps less than 100 ps on the tag write buffer, tag macros, output queue, grant table and register T. A layout that gave all those registers the reserve too rebuilt the stage-M logic round them, so that the forward's hooks no longer cut every path it changes, and its B0 bank differed from the patched RTL (run record "B0 reserve in the A0 bank").

Same-set stall in A0 and forwarding in B0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A0 has no forwarding from stage M to the lookup one cycle behind it. A lookup other than a release is held in stage X while stage M holds an acquire, a release or a fill operation of its set, which are the lookups that can change the set's lock bit, owner or tag. The stall covers an acquire behind a release that frees its line or ends its waiter set, two acquires of one free line, and a miss whose victim choice would read a stale lock bit. The set compare that detects it uses registered set addresses.

A release is held only behind such a lookup of its own line. It reads only its own way's tag entry and the lock buffer. A change of another line in stage M cannot alter that entry, because the released line is held, is never a victim, and only its owner may release it. The lock buffer is current in stage M.

B0 removes the stall for an acquire behind a release of its line by forwarding the new lock bit and owner from stage M into the following lookup. The forward is selected per way, by A0's set compare and the way that stage M changed, so that the new state of one line never replaces that of another line in the same set. The select is formed from registers at the start of the cycle, so only one AO22 level per forwarded bit enters the stage-M path. The waiter set needs no forwarding, because stage M reads it from the lock-buffer flops that the release wrote. The other cases of the stall remain in B0.

ASAP7 has no mux cell, and B0 can change no Vt because Vt is drawn on implant layers. A0 therefore places a cluster of at least 25 AO22 and 25 inverter spares of the stage-M Vt within 20 um of the stage-M lock logic.

Tag write buffer
~~~~~~~~~~~~~~~~

Tag updates (an acquire of a free line, a release that frees a line, and a fill operation) go into a two-entry tag write buffer at the end of stage M. An entry writes its macro in any cycle in which no lookup leaves stage X, or in which the lookup reads the entry's set and takes the entry through a bypass in place of the macro. The update that stage M writes at the edge at which a lookup reads the macros takes the same bypass. A lookup therefore always sees the buffered entries of its set together with the valid bits that they belong to. That matters after ``rst_n``, which clears the valid flops and not the macros, so an invalid way can still hold an entry of the line looked up.

An acquire or a fill operation leaves stage X only while the buffer is empty and stage M holds no acquire, release or fill operation, so that the buffer has room for its update and for one more that may follow. A held-only trial writes no tag and is not held. A release of a line whose lock-buffer entry has waiters hands the line over and writes no tag, so it never waits for the buffer. The query of the lines in the input and skid registers and the slot entries tells stage X which releases these are. Another release leaves while the buffer's entries and a lookup in stage M that may write a tag add up to less than two, and a held release leaves the tag macros idle, so the buffer drains in that cycle. A train of releases that free lines therefore leaves stage X at one release every two cycles, and the rest wait in the release slot and the release queue.

The owner write-back of a lock-buffer entry whose last waiter has taken the line enters the buffer in a cycle in which the buffer is empty, stage M may write no tag, and no lookup of the entry's set waits in stage X or is in stage M. Such a lookup could otherwise read the old owner from the macro after the entry is freed. A lookup of the set that comes later takes the entry from the buffer's bypass. The write-back frees the lock-buffer entry at the same edge.

Store path
~~~~~~~~~~

A store reads its 128-bit entry in stage E and merges its enabled bytes in stage D into the three-entry data write buffer, into the buffer entry that already holds the same way and entry if there is one. A write is held in X while the buffer's entries and the writes in stages M, E and D add up to three, so that a store in stage D always finds an entry. Three stages (M, E and D) lie between stage X and the merge, and with three entries the hold stays rare in the workload. The entries write their macros through the bank's one write port, one entry a cycle, in cycles in which the lookup in stage E does not read that macro (see Data macro access). In stage D a lookup of a way and entry that the buffer holds takes the buffered data in place of the macro's, so a load behind a store, and a store behind a store to the other half of the same entry (address bit 3), see the merged data. An entry is never written into its macro in the cycle in which a lookup reads that macro, so the entry that a load needs is still in the buffer when the load reaches stage D.

Data macro access
~~~~~~~~~~~~~~~~~

Every input of a data macro comes from registers loaded at the edge before the access. The four macros share one write port, a 128-bit write-data register and an access address register, which the data write buffer and the line buffers use in turn. At the end of stage M the owner of each macro in the next cycle is registered as one flag per owner and macro.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Owner
     - Access
   * - Lookup
     - The read or write hit of stage M reads the macro of its hit way at the entry address of register M.
   * - Line-buffer access
     - The eviction read-out or fill write-back granted in that cycle. Its entry address is loaded into the access address register and its fill data into the write-data register.
   * - Buffer entry
     - The first entry in buffer order after the edge, including the one that stage D merges at that edge, writes its macro, unless a store in stage E (register M) has the same way and entry and will merge into it in the next cycle. Its entry address and data are loaded into the write port.

The address of a macro is thus chosen by its flags between two registers, the entry address of register M and the access address register. Its write data is the write-data register itself, and its enable and write enable are ORs of its flags. A line-buffer access is granted only while the data write buffer is empty and stage M holds no read or write (see Misses and replay), so it never meets the other owners. The buffer entry is chosen, and the write port loaded, from registers alone. The hit way of stage M reaches only the flags. When the lookup hits the macro of the chosen entry, the write is dropped for that cycle and the entry stays in the buffer. The tag compare therefore reaches register M and the flags and no macro pin.

The flags of a macro, and a copy of the entry address of register M and of the access address register for each macro pair, stand in the logic column of that pair. The write-data register feeds the four macros on one 128-bit bus.

Misses and replay
~~~~~~~~~~~~~~~~~

A read, write or acquire that misses in stage M allocates a free line buffer. A release that misses is performed as case R3 and takes no line buffer. The victim is an invalid way if there is one, else the pseudo-LRU way, and never a locked way or a way with a fill in flight. Its valid flop is cleared in the stage-M cycle that picks it, so that no later request can hit the victim while it is evicted and refilled. A dirty victim is read out in four data-macro accesses and sent as a four-beat eviction ahead of the one-beat fill request. Messages leave in the order in which the bank allocates them, and the miss unit answers a fill of a line after an eviction of the same line with the evicted data.

A later request to a line that a line buffer holds, from any core, joins that buffer's replay queue in stage M. When the fill's four beats have arrived, the line is written into the data macro in four accesses. A fill operation then passes the pipeline from the replay register, writes the tag through the tag write buffer, sets the valid flop and clears the dirty flop, and the queued requests follow it in order through the replay register, ahead of new requests. The line buffer stays busy, and its way in flight, until the last of them has left stage X, and a new request to the line joins the queue until then. Requests to other lines can overtake a miss.

Only one miss per set is in progress at a time. A lookup that may need a line buffer waits in stage X while a line buffer of its set is busy, while stage M may allocate for another line of its set, or while no line buffer is free (the line buffer hold of Stage X). A miss therefore always finds a victim, and a replay always hits. The wait never holds a release, which passes the waiting request from the skid register or the release slot.

Each data-macro access of an eviction read-out or a fill write-back is granted at the end of a cycle in which stage M holds no read or write, stages E and D hold no store, and the data write buffer is empty, and it is made in the next cycle. The read-out data comes out of the macro in the cycle after the access and is captured by the line buffer at the end of that cycle. While a line buffer waits for its access, reads and writes are held in stage X, so the access gets its cycle within a few cycles and a lookup is never held in stage M. The four accesses of one line then follow one a cycle.

At most three ways of a set may be locked. An acquire that would lock the fourth is refused with the full-set event, so a data miss always finds a way once any fill in that set ends.

Refusals and events
~~~~~~~~~~~~~~~~~~~

A contended acquire that finds the lock buffer full, and an acquire that would lock the fourth way of a set, are refused. An acquire by the line's owner, a second acquire that would park the same core in one bank, and a release by a core that does not own the line raise the protocol-error event. The outcomes are the cases A1 to A6 and R1 to R3 of the interface specification, section Operations. Each bank sends one-cycle event pulses (``EVT_ACCEPT`` to ``EVT_PROTOCOL`` in ``tywyn_pkg``) and its status word to the register file. A request taken into the release slot counts as accepted.

Top level
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Content
   * - ``core_port``
     - Sixteen. Input queue of four entries, each on its own clock gate, with stop/go. Stop rises once two entries are in use, which leaves two for the requests launched before the core sees it. The head's registered per-bank request and release vectors are decoded from the entry behind the head, or from the arriving request, and load with the read slot whenever the head pops or the queue is empty. They are enabled registers on the port's free clock, because the enable of a clock gate is captured at the gate's own clock pin, about 100 ps ahead of the registers, and the pop arrives late from a bank's request arbiter. The response output register loads only while the core's stop of two cycles before was low, so it needs no skid.
   * - ``req_xbar``
     - 16x8. One ``rr_matrix_arbiter`` and one 16:1 mux per bank, placed by that bank's pins. Releases are the urgent class, which holds back every other request for the bank. Releases are served in the order in which they came: while a release waits from an earlier cycle only waiting releases compete, and a release drops below every other input when it arrives. Releases that came in the same cycle keep the matrix's order. A release is granted while the bank's ``req_ready`` or ``req_release_ready`` is high, and other requests while ``req_ready`` is high. The payload mux follows the arbiter's choice made without the ready.
   * - ``rsp_xbar``
     - 8x16. One 8-input ``rr_matrix_arbiter`` and one 8:1 mux per core, placed under that core's pins. Hand-off grants are the urgent class and win over responses. The port's room enters the last AND of each grant.
   * - ``rr_matrix_arbiter``
     - Matrix arbiter in which the winner drops below every other input, with an urgent class. In the request crossbar an urgent request also drops below every other input when it arrives, and while one waits only waiting urgent requests compete. The ready of each class enters the last AND of each grant, so the late requests from the channel pass no gate for it.
   * - ``fill_evict_merge``
     - One merge slice per bank column along the channel, and a register slice for each direction in the west column. Fill data is held in the west column and offered to the bank that ``mu_in_id`` names.
   * - ``ahb_regs``
     - AHB-Lite slave in ``hclk``, a four-phase request/acknowledge crossing, and the register file in ``clk``.
   * - ``reset_sync``, ``clock_gate``, ``sync_cell``
     - Wrappers for the reset synchronizers and pipeline, ICG cells and synchronizer flops.

Fill/evict merge
~~~~~~~~~~~~~~~~

The link leaves the west column, and the slices form a chain east along the channel, one slice per bank column. Each slice merges the north and south bank of its column with the slice upstream of it, and serves each input in proportion to the banks behind it. A slice chooses per message, so that the four beats of an eviction stay together, and it also counts the shares in messages. While every bank has a message waiting, each then gets one eighth of the messages, and one eighth of the beats while the banks send the same mix of evictions and fill requests. A bank with none waiting passes its turn to the others.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Slice (column)
     - Own banks
     - Upstream input
     - Messages a turn (north, south, upstream)
   * - 3 (east end)
     - 3, 7
     - none
     - 1, 1, none
   * - 2
     - 2, 6
     - slice 3, 2 banks
     - 1, 1, 2
   * - 1
     - 1, 5
     - slice 2, 4 banks
     - 1, 1, 4
   * - 0 (west end)
     - 0, 4
     - slice 1, 6 banks
     - 1, 1, 6

With plain round-robin at each slice banks 0 and 4 would get one third of the link each and banks 3 and 7 one fifty-fourth.

Register file
~~~~~~~~~~~~~

The register file sits in ``clk`` at the west end of the channel and holds the identification register, the per-bank status, the per-bank event counters (eight banks, seven events, 32 bits) and the sticky write-one-to-clear error register with reserved bits. The map is in the interface specification, section Register map. Event pulses are registered beside the counters, and each counter is on a clock gate enabled by its event and carries by byte.

An AHB-Lite transfer crosses to ``clk`` by a four-phase request/acknowledge handshake through ``sync_cell`` flops and returns the same way. The AHB-Lite side sees the core-domain reset through two synchronized copies, one of the ``rst_n`` pin, which shows a falling reset first, and one of the west column's leaf reset, which shows a rising reset last. While either is low it answers every transfer with ERROR, starts no crossing, and ends a transfer that waits for its crossing with ERROR.

The revision field of the identification register is a constant 0x00, which synthesis merges into the read mux. The kept tie cells that would let B0 change the field by reconnection are not built. B0 adds its refusal bit to the error register, set from the existing full-lock-buffer events of the eight banks, with spare gates and a spare scan flop on an ungated ``clk`` leaf.

Throughput
----------

Each bank accepts one request a cycle, and a release in every cycle while its release queue has room. The throughput figure is the number of requests a bank accepts per cycle in which a request waits for it, and the specification's goal is at least 0.95. A bank cycle is lost when the lookup first in line in stage X is held, most often for the same-set stall, for a full tag or data write buffer, for a data-macro access of a fill or an eviction, or while its set has a miss in progress. The output queue's five credits and the data write buffer's three entries are sized for the read in stage E (see Bank partition and Store path). With four credits or two entries the workload figure falls below the goal. A burst of stores to distinct entries is accepted at half a request a cycle (0.6 over four ways), since the hold of the data write buffer counts its entries and the writes in stages M, E and D against three.

The figure is measured by the testbench's workload run, which defines the traffic pattern. Under uniform random traffic, head-of-line blocking in the in-order port queues limits a bank to about 0.79 requests a cycle, so the workload sends each core's stream to one bank at a time and moves it to another bank after a run of requests. The same run gives the activity for the power analysis.

Floorplan
---------

The die is a 2:1 rectangle, wider than tall. A west column of full height holds the miss-unit link registers, the AHB-Lite slave, the clock entry and root buffers and the reset synchronizers. East of it the banks stand in two rows of four, banks 0 to 3 in the north row and banks 4 to 7 in the south row, west to east. A horizontal channel between the rows holds the rest of the top. North-row banks are placed R0 and south-row banks MX, so that the signal pins of every bank face the channel. The gaps between bank columns carry no cells.

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Item
     - Value
     - Derivation
   * - Bank cells
     - about 20,000
     - 20,350 cells and 4,969 registers at 15 entries in the first synthesis, against 35,000 planned at 32 entries. The synthesis of the current layout trial gives 22,619 cells. Both counts come before scan, hold buffers, the clock tree, spares and taps.
   * - Bank macro area
     - 5,969 um2
     - Four ``fakeram_256x128`` of 16.72 x 84.0 um (5,618 um2) and four ``fakeram7_64x28`` of 14.63 x 6.0 um (351 um2).
   * - Bank core
     - 151.848 x 146.880 um, routed
     - The planned 146 x 135 um (19,710 um2) holds the bank at about 52% after the clock tree, but neither it nor a 152 x 141 um trial routes cleanly, because the nets that both logic columns read cannot pass over the macros below M6. The core is therefore set by routing, not by area, and the routed bank fills 47.7% of it.
   * - Bank outline
     - core plus 0.54 um on each side
     - One site of margin for the supply and signal pins.
   * - Channel height
     - 100.44 um
     - 372 rows. The planned 50.22 um (186 rows) overflowed at global route by about 318,000 with M2 and M4 full in the channel, while M6 over the banks stayed 25% used, and nets held to M6 and M7 by a layer rule of their own left the detailed router with millions of shorts. At 100.44 um the routed top has no router marker. The request and response arbiters stand in a strip in the middle of the channel, where their round trips to the ports and banks are shortest.
   * - West column width
     - 164.16 um
     - Link registers, the AHB-Lite slave and its crossing, the clock root buffers and the reset synchronizers. Its width is derived from the other sizes so that the die stays at 2:1 once the channel is 100.44 um tall.
   * - Bank column pitch
     - bank width plus at least 6 um
     - Rounded up to 0.432 um, so that every bank sits on the sites and on the M5 tracks.
   * - Die
     - from the bank outline
     - The core is the west column plus three pitches plus one bank wide, and two banks plus the channel tall. The die adds 0.432 um in x and 0.54 um in y on each side. The planned 147.096 x 136.08 um outline with a 50.22 um channel gave a die of about 646 x 323 um. The routed 152.928 x 147.960 um outline, a column pitch of 158.976 um and the 100.44 um channel give a die of 794.880 x 397.440 um (core 794.016 x 396.360 um).

The specification's outline goals are 18,000 um2 for the bank die and 230,000 um2 for the top die. The bank's goal is its 62% utilization over the cells, taps and macros of the routed bank of the frozen RTL (10,629 um2), which gives a core of 17,143 um2, about 129.6 x 133.9 um, and a die of about 17,640 um2 with the pin margin. The top's goal is the 2:1 rectangle round eight such banks with plain gaps: two banks of 135 um and a channel of about 68 um give a die of about 339 x 677 um. Neither is met yet. At the square bank every wire between the logic columns shares the 46 um beside the macro row (about 1,400 tracks), which fits only the data macros' shared buses and not reliably, and the top's crossbar overflows a 68 um channel (run record "Bank at its outline, with the data macros read from registers").

Bank utilization is the area of standard cells, taps and macros over the bank's core area, and the specification sets it at 62%. The project's own script measures it on the routed bank and fails above 62%, where the bank would not route (review finding R8), and more than one point below, where the bank is larger than planned.

The top synthesizes to about 52,000 cells and 8,400 um2 (banks as black boxes), most of which stand in the channel of about 30,500 um2, so the channel's height is set by wiring and not by cell area. At the middle cut about 2,900 crossbar nets cross, against about 1,450 horizontal M4 and M6 tracks in the channel after power, so the payloads use M6 over the banks and drop into the channel for their repeaters.

Macro placement in a bank
~~~~~~~~~~~~~~~~~~~~~~~~~

The four data macros stand along the bank edge away from the channel, unrotated, in two mirrored pairs. Each pair is placed MY then R0, so that the pin edges of the two macros face a common logic column between them. The logic column of each pair holds the owner flags and address registers of its two macros (see Data macro access). The tag macros sit between the data macros and the pipeline, with their pins facing the lock logic. The lock buffer, the pipeline and the line buffers fill the band along the channel edge, about 40 um deep (estimate). Macros have a keep-out halo of 2 um.

Pins and layers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 46

   * - Pins
     - Count
     - Layer
     - Place
   * - Core ports 0 to 7
     - 8 x 185
     - M7
     - North edge, in core order west to east, each core over its own span
   * - Core ports 8 to 15
     - 8 x 185
     - M7
     - South edge, in core order west to east
   * - ``mu_*``
     - 301
     - M6
     - West edge, at the height of the channel
   * - ``ahb_*``, ``hclk``, ``hresetn``
     - 96
     - M6
     - West edge, north of the link pins
   * - ``scan_*``, ``test_mode``
     - 40
     - M6
     - West edge, south of the link pins
   * - ``clk``, ``rst_n``
     - 2
     - M6
     - Southwest corner, on the west edge
   * - Bank signal pins
     - 516
     - M5
     - Channel edge of the bank, ``clk`` at the middle of that edge

Core-port wires cross the bank under them on M7 to the port registers in the channel, at most 140 um and about 45 ps at SS (estimate, at the planned outline). The crossbar payloads run on M6 over the banks, with repeaters in the channel, and the channel's own M6 carries the arbitration loops. The loops and their repeaters are SLVT. Banks route up to M5 and the top up to M7.

Clocks
------

``clk`` enters at the southwest corner. A trunk of SLVT BUFx16f buffers, at most 240 um apart on M6 and M7 with a rule of double width and spacing, rises along the middle of the west column to the channel and runs east along it, an eighth of the channel's height above its south edge. At each bank column the trunk ends in one tap for each bank row, which drives that bank's clock pin and the root of the channel's leaves in its half of the column. The west column hangs off the westmost column's node with as many buffers as a tap. Every tree of ``clk`` at the top is built before the clock-tree step: the nets behind the clock gates first, so that the tree builder then balances a gate against free registers, and the leaf nets next. BUFx8 trim buffers then bring each group of leaves up to the latest group, or to the banks' own register latency (the bank pin's arrival plus the middle of the view's clock-tree range), whichever is later. The clock-tree step builds only ``hclk``, which drives only the AHB-Lite side in the west column. Clock nets that drive no register route on M6 and M7. Each bank builds its own tree from its clock pin and hangs its SRAM clock pins on the register tree. Each SRAM's leaf buffer is then driven from the net of the tree's fifth level or below whose global-route estimate clocks the SRAM nearest 30 ps ahead of the registers' median, since the nets of the first four levels span much of the bank and their estimates were up to 160 ps off the extracted arrivals.

.. list-table::
   :header-rows: 1
   :widths: 52 18 30

   * - Budget at SS
     - Design
     - Limit
   * - Clock port to any bank clock pin
     - 330 ps
     -
   * - Bank clock pin to its registers and macros
     - 260 ps
     -
   * - Insertion delay, total
     - 590 ps
     - 646 ps
   * - Skew within a bank
     - 50 ps
     - 60 ps
   * - Skew across the hierarchy
     - 100 ps
     - 120 ps
   * - Port registers against their mean arrival
     - 30 ps
     - 30 ps

The design figures are estimates. In the clock-tree trials the bank's tree takes 232 to 250 ps with 18 ps of skew, and the top's stock tree reaches the bank clock pins at 383 to 407 ps, so the total of up to about 657 ps is above the limit (trial). The skew across the hierarchy is measured by flat timing of the top with the banks' parasitics, since the top alone sees only its own registers.

Power
-----

Each bank has M1 and M2 rails and M3 and M5 straps, and its supply pins are its M5 straps. The macros' supply pins are M4 stripes, which the bank's M5 straps reach through V4. The top adds M6 straps (0.288 um at a 16.2 um pitch) and M7 straps (0.288 um at 21.6 um) over the banks and the channel, tied to the bank pins, and an M8 and M9 mesh (1.6 um at 5.4 um) whose M9 straps are the block's supply pins. Every M6 and M7 strap lies under an M8 or M9 strap of its own net, so that its current rises without running along M7. The bank's abstract gives each M5 supply strap as pieces of 1.35 um that overlap by 0.6 um, because the drop analysis hangs a block's current on the middle of each of its supply pin shapes: with whole straps it drew all of a bank's current at the bank's middle row, and the M6 pitch over the banks decided the drop (3.45% at 4.32 um, trial). With the pieces the worst drop lies in the channel, where the top's own cells reach the M6 straps. The overlap keeps the via of any top strap inside one piece, since the grid generator drops a via that spans two abutting pieces. The sparser straps leave about 700 M6 and 430 M7 tracks more over each bank for the crossbars. The M7 straps stop short of the core-port pin strips at the north and south edges.

Static IR drop is limited to 2.5% of the supply on each rail. The drops of the two levels add, so the limit is split between them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Part of the drop
     - Limit
     - Path
   * - Inside a bank
     - 1.0%
     - Bank M5 pins to the cells and macros
   * - Top
     - 1.5%
     - Block M9 pins to the bank M5 pins and the top's cells
   * - Total
     - 2.5%
     -

The analysis uses 3.0 mW for each ``fakeram_256x128`` and 0.6 mW for each ``fakeram7_64x28``, which gives 14.4 mW of macro power per bank. With the cells of a bank at about 8 mW (estimate), a bank draws about 32 mA at 0.7 V and the block about 270 mA (estimate). The cell power is replaced by the power of the workload run.

Test and spares
---------------

Every flop is a scan flop. Chains are per clock domain. Each bank has two ``clk`` chains, and the top has two ``clk`` chains and one ``hclk`` chain, each chain on its own port pair (numbering in the interface specification, section Scan ports). Clock gates are ICG cells behind ``clock_gate``, enabled by ``scan_en`` in shift. ``scan_en`` is distributed by a buffer tree. The bank chains hold about 2,540 flops each (trial), and the top's ``clk`` chains are longer because the port queues dominate its flops.

Spare cells are at least 2% of the instances of each level. The mix is AO22, AOI22, OAI22, NAND2, NOR2, XNOR2, inverters, buffers and tie cells, since ASAP7 has no mux cell. The spares are spread over the area, with a cluster near stage M of each bank (at least 25 AO22 and 25 inverters of the stage-M Vt within 20 um of the lock logic) and a cluster near the register file. Spare scan flops stand on existing ungated clock leaves of both clocks and on existing chains, because a flop on a gated leaf receives no edge in a cycle in which only a refusal event occurs. The floorplan and scan check traces their clock pins.

Timing targets
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Value
   * - Setup
     - 851 ps at SS, 0.63 V, 100 C, with 5% OCV derates
   * - Hold
     - at SS and at FF
   * - Clock uncertainty
     - 26 ps setup, 8 ps hold
   * - Port delays, ``core_*``
     - 380 ps input and output
   * - Port delays, ``mu_*``
     - 425 ps input and output
   * - Port delays, ``ahb_*`` and ``hresetn``
     - 1.0 ns input and output, against ``hclk``
   * - Stage-M lock paths
     - at least 100 ps setup slack at SS
   * - SLVT share
     - at most 28% of cells at each level
   * - Shift and capture
     - 10 ns on both clocks

Repair takes SLVT wherever it gains a little, so each level returns SLVT cells with slack to their LVT twins, the most slack first, until the share is 27%. The top does so after placement, the clock tree and global route and on the extracted wires of the routed top. The bank does so on the extracted wires of the routed bank, where each swap is checked against the slack that the swaps before it left, and its B0 spares stay SLVT.

Port budgets count from the mean clock arrival at the port registers. Timing exceptions are limited to the clock-domain crossings of the register interface and the asynchronous ``rst_n`` input, each bounded by a maximum delay with a written reason.

Sizing parameter
----------------

``LB_ENTRIES`` sets the lock-buffer entries per bank, and the identification register reports it. The requirement plans 32 and accepts 12 to 40. It is 15. Every entry holds at least one parked core, and a core parks at most once in a bank, so no more than 16 entries can be in use at once. More entries would add cells that are never used, and at 16 or more the refusal by a full lock buffer (case A6) could never occur. 15 is the largest size in the accepted range at which every entry and that refusal can both be reached. The bank is then about 20,000 cells and not the planned 35,000, and no cells are added to make up the difference. The stage-M lock paths keep their 100 ps reserve at this size, with more than 120 ps in the placement and clock-tree trials.

Model checking
--------------

The lock protocol is model-checked as messages between cores and one bank, and the bank pipeline as one model cycle by cycle, in A0 and B0 forms, with its tables and only the stalls and forwards that this plan states. The models check ownership, data, order and deadlock at the smallest size at which requests collide. What they leave out is recorded with them, and each counterexample becomes a testbench case.

Revisions
---------

A0 is the signed-off base and is frozen. B0 is a metal-only respin of the routed A0 databases with two changes. No cell is added, moved or resized.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Change
     - Level
     - Content
   * - Stage-M forwarding
     - bank
     - Forward of the new lock bit and owner into the acquire one cycle behind a release of its line, at most 30 spare gates in the bank, made once on the bank database so that every instance gets it
   * - Refusal status bit
     - top
     - ``ERR`` bit 8, set by any bank's full-lock-buffer refusal and cleared by a write of 1, at most 30 spare gates (spare flops on existing leaves and chains included). The revision field stays 0x00, because it could be moved only if A0 drove it from kept tie cells, which the RTL does not have.

Each change is made in these steps.

1. An RTL patch in ``eco/``, which make applies to a copy of the frozen RTL.
2. A scripted ECO on the routed A0 database.
3. An equivalence proof of the changed netlist against the patched RTL.
4. A sign-off run under its own configuration with the same limits and a ``[frozen]`` table.
5. A layer XOR of the A0 and B0 GDS that shows no difference on the device layers (wells, active, gate and the Vt implants).

Before RTL freeze the B0 forwarding ECO is run as a trial on the candidate A0 bank database, timed at SS, and its spare-gate count is recorded.

B0 at the ports and registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Neither change touches a port. Both levels keep their outline, pins, port budgets and timing exceptions, so the B0 views replace the A0 views without a change to the chip's floorplan, wiring or constraints. The register map gains ``ERR`` bit 8, the lowest of the reserved bits, and no other register changes. The bit is provisional until firmware approves the register map, and it is specified with its set, clear and reset behaviour in the interface specification, section Revision B0.

Acquire behind a release in B0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The edges below follow the pipeline table for a release of line *L* launched in cycle 0 that frees the line (case R2), and an acquire of *L* launched in cycle 1 into an empty port queue, at an idle bank. The release is in stage M in cycle 3, and the acquire reaches the input register at edge 3.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Cycle
     - A0
     - B0
   * - 3
     - The acquire is held by the same-set hold and by the tag write buffer hold, since stage M holds a release. The release writes the free tag into entry 0 of the tag write buffer at edge 4.
     - The acquire leaves stage X, because stage M holds a release of its line and the tag write buffer is empty.
   * - 4
     - The acquire is held by the tag write buffer hold, since the buffer holds the release's tag. No lookup leaves, so the entry writes its macro.
     - Stage M finds entry 0 valid and unlocked and reads the line as free (case A4). The acquire's tag write replaces entry 0, and the grant enters the output queue at edge 5.
   * - 5
     - The acquire leaves stage X.
     - The grant crosses the response crossbar and reaches O at edge 6.
   * - 6 to 8
     - Stage M at cycle 6, output queue at edge 7 and O at edge 8.
     -

The grant is seen at the core port in cycle 8 in A0 and in cycle 6 in B0, which gives 7 and 5 cycles from the acquire's launch. An acquire launched in cycle 2 reaches stage X in cycle 4, when the release has left stage M, so it waits one cycle for the buffer in both revisions and takes 6 cycles. A release that hands its line over writes no tag and holds the acquire for the same-set hold alone, one cycle in A0 and none in B0. The other cases of the stall remain in B0 (see Same-set stall in A0 and forwarding in B0). These figures are derived from the RTL and the patch. They are not measured.

Refusal bit in B0
~~~~~~~~~~~~~~~~~

The register file registers each bank's event pulses beside the counters (``event_seen``), and the same register sets bit 8 and clocks the counter of event 4, so the bit and that count change at one edge. The bit's next state is the OR of the eight registered full-lock-buffer pulses with the old bit masked by its clear, so a pulse in the cycle of the clear wins, as for bits 7:0. The clear is an access that writes the ``ERR`` word with bit 8 of the write data set. Its flop is a spare scan flop on an ungated ``clk`` leaf by the register file, because a refusal pulse can be the only change in its cycle, and spare gates give it the synchronous reset of the west column's leaf reset. A0 registers only bits 7:0 of ``hwdata``, behind the write-data clock gate, so bit 8 is held by a spare ``hclk`` scan flop on an ungated leaf that loads with the gate's enable. That flop has no reset, like the other write-data bits, and it is read only by an access that writes.

