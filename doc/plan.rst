tywyn-l1 design plan
====================

tywyn-l1 is the L1 cache common to the 16 cores of one cluster, with hardware lock buffers, built in ASAP7 for a core clock of 851 ps (1.175 GHz). It is built as two levels. The top level ``tywyn_l1`` holds the crossbars, the core ports, the fill/evict merge and the AHB-Lite registers, and instantiates one hardened partition ``tywyn_bank`` eight times as ``u_bank0`` to ``u_bank7``. Each bank holds 16 KB of the 128 KB, four-way set associative, with its lock buffer and two line buffers.

The customer's requirements govern this plan. What is seen at the ports and in the registers is specified in the tywyn-l1 interface specification, and this plan does not repeat it. A figure marked *estimate* is a first estimate, replaced by the first synthesis and placement. Figures that include SRAM delay are estimates in any case, because the kit's SRAM views are abstract and typical-only.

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
     - ``LB_ENTRIES``, lock-buffer entries per bank (package ``tywyn_pkg``)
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
     - Core-domain reset, active low, asynchronous at the port. It is synchronized at the clock entry and carried to every bank and core port by a balanced pipeline of reset flops, so that all core-domain logic leaves reset on the same edge.
   * - ``hresetn``
     - Fabric-domain reset, active low, deasserted synchronously to ``hclk`` as AHB-Lite requires. It is the synchronous reset of the ``hclk`` flops without a synchronizer, and it is timed as an ``hclk`` input with the AHB-Lite budget.

Every flop has a synchronous reset, because no ASAP7 scan flop has an asynchronous one. In test mode the ``rst_n`` synchronizer is bypassed, so that the tester controls the core-domain reset directly.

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
     - One port. Entry = set. Bits hold the 21-bit tag, the lock bit and the 4-bit owner, and two bits are unused.
   * - Valid and dirty
     - flops, 256 each
     - A reset empties the cache in one cycle, and a write hit never writes a tag macro.

A lookup reads the four tag macros first and the data macro of the hit way one cycle later, so a lookup uses one data macro. A store is a read-modify-write of one 128-bit entry, since the data macro has no write mask. The project writes its own simulation models behind ``sram_data`` and ``sram_tag``, because the kit provides only a stub for the 64x28 macro and a model that ORs on write for the 256x128 macro.

Pipeline
--------

A request passes one register at each edge. The edge numbers count from the edge that samples the request at the core port.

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
     - bank input (X), release input (XR)
     - bank, at its pins
     - Request crossbar: bank decode at the port, the bank's 16-input round-robin matrix arbiter, the grant back to the port's queue, the 16:1 mux. A release is loaded into XR and every other request into X.
   * - 3
     - tag read (T)
     - bank tag macros
     - The four tag macros capture the set address of XR if it holds a release, otherwise of X. Every hold of a lookup is taken here, in X.
   * - 4
     - resolve (M)
     - bank
     - Tag compare and hit way, lock decision, lock-buffer match and hand-off, valid and dirty update. The hit way's data macro captures its entry address. Grants enter the grant table, and acks and refusals are formed.
   * - 5
     - data (D)
     - bank
     - Data macro output, word select, store merge into the data write buffer. Read data, acks and refusals enter the output queue in the order of stage M.
   * - 5 or 6
     - port output (O)
     - top, channel under the core's pins
     - Response crossbar: the core's 8-input round-robin arbiter, the grant back to the bank, the 8:1 mux. A grant reaches O at edge 5, and queued responses reach it at edge 6.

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
     - The core launches the release into an empty port queue. It is sampled into P at edge 1.
   * - 1
     - request crossbar
     - The release wins the bank's arbiter, which masks all other requests while a release waits. Edge 2 loads XR.
   * - 2
     - stage XR
     - The tag macros capture the set. A release is not held for the same-set stall, a write buffer or a fill, and it passes a lookup held in X.
   * - 3
     - stage M
     - The lock-buffer match selects the entry's precomputed next owner, writes the entry and sets the waiter's grant table entry ready at edge 4. The grant table offers the newest ready grant first.
   * - 4
     - response crossbar
     - The grant wins the waiter's response arbiter, since grants win there. Edge 5 loads O.
   * - 5
     - core port
     - ``core_rsp_valid`` carries the grant.

The path takes 5 cycles. The sixth cycle covers one lost cycle at the bank, which is either a second release that takes the arbiter first or the hold behind a release whose tag write found the tag write buffer full (see Tag write buffer). No other cause can delay the release, because every hold of another lookup is taken in X, which the release passes, a miss leaves the pipeline for the miss wait queue, and the arbiter needs no response credit for a release. The bound is therefore specified for a waiter whose port is not stopped, with at most one other release for that bank reaching the bank in the same cycle or the cycle before. Releases that were launched earlier and waited in their port queues count towards that limit, because each of them can take one cycle of the arbiter.

Bank partition
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Content
   * - ``bank_pipe``
     - Stage registers X, XR, T, M and D, hazard detection and stalls, the output queue with a credit per response, the miss wait queue, and the grant table of one entry per core (valid, ready and the parked acquire's 4-bit request tag), from which grants leave ahead of the queue.
   * - ``bank_tags``
     - Four ``sram_tag``, tag compare, the two-entry tag write buffer, valid and dirty flops, and a lock-aware pseudo-LRU replacement that skips locked ways and ways with a fill in flight.
   * - ``bank_data``
     - Four ``sram_data``, store merge by byte enable, the two-entry data write buffer with bypass, word select.
   * - ``bank_lock_buffer``
     - ``LB_ENTRIES`` entries of line address, owner and 16-bit waiter set, the CAM match, and per entry the round-robin choice of the next waiter after the owner.
   * - ``bank_line_buffer``
     - Two, each of 512 bits with its miss state, the request that missed and a replay queue for later requests to the same line.
   * - ``bank_miss``
     - The bank's side of the fill/evict link, eviction read-out, fill write-back and replay.

The output queue gives one credit per response. The arbiter accepts a request that will need a response only while a credit is free, so stage D never waits for the queue. A release has no response and needs no credit, so a stopped core that fills the queue cannot block releases or grants.

Every hold of a lookup is taken in X, before its tags are read, and lasts one cycle for each cause. A release is loaded into XR beside X and enters stage T ahead of a lookup held in X, because the held lookup leaves the tag macros idle. The release is then performed ahead of a request that the bank accepted before it and still holds in X. The two may meet on one line, so the order of such a pair is free.

The grant table offers one grant a cycle on the bank's grant port. It offers the grant that became ready most recently first, and otherwise the ready grants in round-robin order, moving on in any cycle in which the offered grant is not taken. A grant for a stopped core therefore never holds back the grant of a hand-off that has just been made. At most one grant per core exists in the whole L1, since a core has at most one acquire outstanding, so grants never compete at a core's response arbiter.

Lock buffer and hand-off
~~~~~~~~~~~~~~~~~~~~~~~~

A line's lock is held in its tag entry (lock bit and owner) while it is uncontended. The first acquire that parks on a held line allocates a lock-buffer entry with the owner from the tag and the waiter's bit set. While the entry is valid it holds the line's lock state. A release that hands the lock to the last waiter frees the entry and writes the new owner into the tag, and a release with no waiter frees the line in the tag.

The match and the hand-off sit in stage M and read and write the same flops, so a release and an acquire of a contended line can follow each other in consecutive cycles. To keep that loop within one cycle, each entry computes its own next owner every cycle from its own flops, in parallel with the match. The next owner is the first waiter after the owner in the order *k+1, ..., 15, 0, ..., k-1*, and the entry also flags whether that waiter is the last one. The serial path is then the 27-bit match, the one-hot selection of the matching entry's precomputed next owner, and the write of owner and waiter set.

The stage-M lock paths must close with at least 100 ps of setup slack at SS, using SLVT where needed. They are the paths from the tag macro outputs and the stage T register through the lock decision to the lock-buffer flops, the grant table and the tag write buffer. The reserve leaves room for the B0 forwarding.

Same-set stall in A0 and forwarding in B0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A0 has no forwarding from stage M to the lookup one cycle behind it. A lookup of a set is held one cycle while stage M changes that set's lock bit, owner or tag. The stall covers an acquire behind a release that frees its line or ends its waiter set, two acquires of one free line, and a miss whose victim choice would read a stale lock bit. The set compare that detects it uses registered set addresses.

A release is exempt from the stall. It reads only its own way's tag entry and the lock buffer. Stage M cannot change that way's entry in the cycle before, because the line is held, is never a victim, and only its owner may release it. The lock buffer is current in stage M.

B0 removes the stall for an acquire behind a release of its line by forwarding the new lock bit and owner from stage M into the following lookup. The forward is selected per way, by A0's set compare and the way that stage M changed, so that the new state of one line never replaces that of another line in the same set. The select is formed from registers at the start of the cycle, so only one AO22 level per forwarded bit enters the stage-M path. The waiter set needs no forwarding, because stage M reads it from the lock-buffer flops that the release wrote. The other cases of the stall remain in B0.

ASAP7 has no mux cell, and B0 can change no Vt because Vt is drawn on implant layers. A0 therefore places a cluster of at least 25 AO22 and 25 inverter spares of the stage-M Vt within 20 um of the stage-M lock logic.

Tag write buffer
~~~~~~~~~~~~~~~~

Tag updates (an acquire of a free line, a release that frees a line or ends a waiter set, and a fill) go into a two-entry tag write buffer. An entry for way *w* writes tag macro *w* in a cycle in which that macro is idle, or in which the lookup is of the same set and takes the entry in place of the macro. Otherwise the buffer holds the next lookup other than a release for one cycle to write its oldest entry. A lookup always reads the buffer's entries of its set in place of the macros.

Consecutive releases read the tag macros in every cycle, so the buffer cannot drain behind them. While both entries are in use and a release is in stage M, the lookup behind it, a release in XR included, is held one cycle and the oldest entry is written in that cycle, so that the release's own update always finds an entry. The hold is decided from registered state at the start of the cycle. When the held lookup is itself a release it loses one cycle, which the release-to-grant bound counts as its one other release.

Store path
~~~~~~~~~~

A store reads its 128-bit entry in stage M and merges its enabled bytes in stage D into a two-entry data write buffer. The buffer writes the macro in any cycle in which that macro is not read. While both entries are in use, the next lookup other than a release is held one cycle in X, and the oldest entry is written in that cycle. A lookup of the same way and entry reads the buffer or stage D in place of the macro, so a load behind a store, and a store behind a store to the other half of the same entry (address bit 3), see the merged data.

Misses and replay
~~~~~~~~~~~~~~~~~

A request that misses allocates a free line buffer. The victim is chosen by the lock-aware pseudo-LRU among unlocked ways without a fill in flight, and its valid flop is cleared in the stage-M cycle that picks it, so that no later request can hit the victim while it is evicted and refilled. A dirty victim is read out in four data-macro accesses and sent as an eviction ahead of the fill request. Messages leave in the order in which the bank allocates them, and the miss unit answers a fill of a line after an eviction of the same line with the evicted data.

Later requests to a line that is being filled, from any core, join that line buffer's replay queue. When the fill's four beats have arrived, the line is written into the data macro in four accesses, the tag is written through the tag write buffer, the valid flop is set, and the request that missed and then the replay queue are performed in order. Requests to other lines can overtake a miss.

Each of the four data-macro accesses of an eviction read-out or a fill write-back takes a cycle in which the lookup in stage M does not need that macro. If the lookup needs it, the access waits, and the next lookup other than a release is held one cycle in X to give the access its cycle, so a lookup is never held in stage M.

A request that finds no free line buffer, or a full replay queue for its line, enters the miss wait queue of three entries, which covers the requests in stages M, T and X when the first one waits. While that queue holds a request, the bank's arbiter accepts only releases, which never miss because a held line is resident. When a line buffer frees, the waiting requests are issued again, oldest first, ahead of other requests. The pipeline is never held for a miss, so a miss cannot delay a release.

At most three ways of a set may be locked. An acquire that would lock the fourth is refused with the full-set event, so a data miss always finds a way once any fill in that set ends.

Refusals and events
~~~~~~~~~~~~~~~~~~~

A contended acquire that finds the lock buffer full, and an acquire that would lock the fourth way of a set, are refused. An acquire by the line's owner, a second acquire that would park the same core in one bank, and a release by a core that does not own the line raise the protocol-error event. The outcomes are the cases A1 to A6 and R1 to R3 of the interface specification, section Operations. Each bank sends one-cycle event pulses (``EVT_ACCEPT`` to ``EVT_PROTOCOL`` in ``tywyn_pkg``) and its status word to the register file.

Top level
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Content
   * - ``core_port``
     - Sixteen. Input queue of four entries with stop/go (two of them are the skid for the two cycles after stop), bank decode, response output register with its two-entry skid.
   * - ``req_xbar``
     - 16x8. One ``rr_matrix_arbiter`` and one 16:1 mux per bank, placed by that bank's pins.
   * - ``rsp_xbar``
     - 8x16. One 8-input arbiter and mux per core, placed under that core's pins. Grants win over queued responses.
   * - ``fill_evict_merge``
     - One register slice per bank column along the channel, choosing per message with weights by the banks behind each input. Fill data is routed by ``mu_in_id``.
   * - ``ahb_regs``
     - AHB-Lite slave in ``hclk``, a four-phase request/acknowledge crossing, and the register file in ``clk``.
   * - ``reset_sync``, ``clock_gate``, ``sync_cell``
     - Wrappers for the reset synchronizers, ICG cells and synchronizer flops.

Fill/evict merge
~~~~~~~~~~~~~~~~

The link leaves the west column, and the slices form a chain east along the channel, one slice per bank column. Each slice merges the north and south bank of its column with the slice upstream of it, and serves each input in proportion to the banks behind it. A slice chooses per message, so that the four beats of an eviction stay together, and it counts the shares in beats, so that banks with different mixes of evictions and fill requests get equal link bandwidth. Every bank then gets one eighth of the link under sustained load.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Slice (column)
     - Own banks
     - Upstream input
     - Weights (own, own, upstream)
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

The register file sits in ``clk`` at the west end of the channel and holds the identification register, the per-bank status, the per-bank event counters (eight banks, seven events, 32 bits) and the sticky write-one-to-clear error register with reserved bits. The map is in the interface specification, section Register map. An AHB-Lite transfer crosses to ``clk`` by a four-phase request/acknowledge handshake through ``sync_cell`` flops and returns the same way. While ``rst_n`` holds the core domain in reset, the AHB-Lite side reads a synchronized copy of that reset, answers every transfer with ERROR and starts no crossing.

The revision field of the identification register is driven by kept tie cells, so that B0 can change it by reconnection. B0 adds its refusal bit to the error register, set from the existing full-lock-buffer events of the eight banks, with spare gates and a spare scan flop on an ungated ``clk`` leaf.

Throughput
----------

Each bank accepts one request a cycle. The throughput figure is the number of requests a bank accepts per cycle in which a request waits for it, and the specification's goal is at least 0.95. A bank cycle is lost when a lookup is held in X for the same-set stall, for a full tag or data write buffer, or to give a fill or an eviction its data-macro access.

The figure is measured by the testbench's workload run, which defines the traffic pattern. Under uniform random traffic, head-of-line blocking in the in-order port queues limits a bank to about 0.79 requests a cycle, so the workload sends each core's stream to one bank at a time and moves it to another bank after a run of requests. The same run gives the activity for the power analysis.

Floorplan
---------

The die is a 2:1 rectangle, wider than tall. A west column of full height holds the miss-unit link registers, the AHB-Lite slave, the clock entry and root buffers and the reset synchronizers. East of it the banks stand in two rows of four, banks 0 to 3 in the north row and banks 4 to 7 in the south row, west to east. A horizontal channel between the rows holds the rest of the top. North-row banks are placed R0 and south-row banks MX, so that the signal pins of every bank face the channel. The gaps between bank columns carry no cells.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Item
     - Value
     - Derivation
   * - Bank standard-cell area, routed
     - 6,200 um2, estimate
     - About 35,000 cells, of which about 5,600 are scan flops of 0.36 um2, plus hold buffers on the 696 SRAM inputs, the clock tree, spares, taps and repair buffers.
   * - Bank macro area
     - 5,969 um2
     - Four ``fakeram_256x128`` of 16.72 x 84.0 um (5,618 um2) and four ``fakeram7_64x28`` of 14.63 x 6.0 um (351 um2).
   * - Bank core
     - 146 x 135 um, estimate
     - (6,200 + 5,969) / 0.62 = 19,630 um2, rounded up to 19,710 um2 (61.7%).
   * - Bank outline
     - 148 x 137 um, estimate
     - Core plus a margin of about 1 um on each side for boundary cells and pins.
   * - Channel height
     - 50 um, estimate
     - Set by the port logic of eight cores in each half, the bank pin escape and the arbitration loops. The crossbar payloads do not fit in it and run on M6 over the banks.
   * - West column width
     - 38 um, estimate
     - Link registers, the AHB-Lite slave and its crossing, the clock root buffers and the reset synchronizers, kept narrow so that the root's wires stay short.
   * - Gap between bank columns
     - 6.5 um, estimate
     - What remains of the width below.
   * - Die height
     - 326 um, estimate
     - 2 x 137 + 50 + 2 x 1 (die margin).
   * - Die width
     - 652 um, estimate
     - Twice the height. It holds 38 + 4 x 148 + 3 x 6.5 + 2 x 1.

Bank utilization is the area of standard cells, taps and macros over the bank's core area, at most 62%. The project's own script measures it on the routed bank.

The channel holds about 7,000 um2 of top-level cells (estimate) in 30,600 um2, so its height is set by wiring and not by cell area. At the middle cut about 2,900 crossbar nets cross, against about 1,450 horizontal M4 and M6 tracks in the channel after power, so the payloads use M6 over the banks and drop into the channel for their repeaters.

Macro placement in a bank
~~~~~~~~~~~~~~~~~~~~~~~~~

The four data macros stand along the bank edge away from the channel, unrotated, in two mirrored pairs. Each pair is placed MY then R0, so that the pin edges of the two macros face a common logic column between them. The tag macros sit between the data macros and the pipeline, with their pins facing the lock logic. The lock buffer, the pipeline and the line buffers fill the band along the channel edge, about 40 um deep (estimate). Macros have a keep-out halo of 2 um (estimate).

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
     - North edge, in core order west to east, each core over its own span of about 76 um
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
     - 515
     - M5
     - Channel edge of the bank, ``clk`` at the middle of that edge

Core-port wires cross the bank under them on M7 to the port registers in the channel, at most 140 um and about 45 ps at SS. The crossbar payloads run on M6 over the banks, with repeaters in the channel, and the channel's own M6 carries the arbitration loops. The loops and their repeaters are SLVT. Banks route up to M5 and the top up to M7.

Clocks
------

``clk`` enters at the southwest corner, rises along the west column to the channel and runs east as a trunk along the channel. At each bank column a tap drives the clock pins of the north and south banks, which stand at the middle of their channel edges, and the channel's leaves at that column. The taps nearer the root are delayed to match the east end. Each bank builds its own tree from its clock pin and hangs its SRAM clock pins on the register tree. The ``mu_*`` port registers in the west column get leaves delayed to match the core-port registers. ``hclk`` drives only the AHB-Lite side in the west column.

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

The design figures are estimates. The skew across the hierarchy is measured by flat timing of the top with the banks' parasitics, since the top alone sees only its own registers.

Power
-----

Each bank has M1 and M2 rails and M3 and M5 straps, and its supply pins are its M5 straps. The macros' supply pins are M4 stripes, which the bank's M5 straps reach through V4. The top adds M6 and M7 straps over the banks and the channel, tied to the bank pins, and an M8 and M9 mesh whose M9 straps are the block's supply pins. The M7 straps stop short of the core-port pin strips at the north and south edges.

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

Every flop is a scan flop. Chains are per clock domain. Each bank has two ``clk`` chains, and the top has two ``clk`` chains and one ``hclk`` chain, each chain on its own port pair (numbering in the interface specification, section Scan ports). Clock gates are ICG cells behind ``clock_gate``, enabled by ``scan_en`` in shift. ``scan_en`` is distributed by a buffer tree. The bank chains hold about 2,800 flops each (estimate), and the top's ``clk`` chains are longer because the port queues dominate its flops.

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

Port budgets count from the mean clock arrival at the port registers. Timing exceptions are limited to the clock-domain crossings of the register interface and the asynchronous ``rst_n`` input, each bounded by a maximum delay with a written reason.

Sizing parameter
----------------

``LB_ENTRIES`` sets the lock-buffer entries per bank. The plan is 32, and 12 to 40 are accepted. It is set at the first synthesis of the bank from two figures, the bank's cell count (about 35,000 planned at 32 entries) and the stage-M slack, which must keep its 100 ps reserve. The identification register reports it.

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
     - ``ERR`` bit 8, set by any bank's full-lock-buffer refusal and cleared by a write of 1, and the revision field moved to 0x01 by reconnecting its tie cells, at most 30 spare gates

Each change is made in these steps.

1. An RTL patch in ``eco/``, which make applies to a copy of the frozen RTL.
2. A scripted ECO on the routed A0 database.
3. An equivalence proof of the changed netlist against the patched RTL.
4. A sign-off run under its own configuration with the same limits and a ``[frozen]`` table.
5. A layer XOR of the A0 and B0 GDS that shows no difference on the device layers (wells, active, gate and the Vt implants).

Before RTL freeze the B0 forwarding ECO is run as a trial on the candidate A0 bank database, timed at SS, and its spare-gate count is recorded.
