tywyn-l1 interface specification
================================

tywyn-l1 is the shared level-one cache of a 16-core cluster. It holds 128 KB in eight banks of 16 KB, four-way set associative with 64-byte lines, and it implements hardware locks on cache lines. A core acquires a line with a test-and-set acquire. The acquire of a free line is granted at once. The acquire of a held line parks the core in the bank until the owner releases the line, and the release then hands the lock to the next waiting core in round-robin order. Cores never poll a lock.

This document specifies everything that is seen at the ports and in the registers. The level of detail is meant to be sufficient to verify the design from it.

Clocks and resets
-----------------

=========== ======================= ==================================================================
Port        Clock                   Description
=========== ======================= ==================================================================
``clk``     core clock, 851 ps      All core ports, the miss-unit link, the banks and the register file.
``rst_n``   asynchronous to ``clk`` Core-domain reset, active low. Synchronized inside.
``hclk``    fabric clock, 2.5 ns    AHB-Lite ports only. Asynchronous to ``clk``.
``hresetn`` ``hclk``                Fabric-domain reset, active low, deasserted synchronously to ``hclk``.
=========== ======================= ==================================================================

Both clocks must run while either reset is asserted.

Every port except the AHB-Lite ports, ``hclk`` and ``hresetn`` is sampled on and driven from the rising edge of ``clk``. The AHB-Lite ports are sampled on and driven from the rising edge of ``hclk``.

Core ports
----------

There are 16 core ports. Each per-core signal is a flat vector with core 0 in the lowest bits, so field ``f`` of width ``w`` for core ``i`` is bits ``[w*i+w-1 : w*i]``.

================== === ===== ===========================================================
Port               Dir Width Description
================== === ===== ===========================================================
``core_req_valid`` in  1     A request is launched in this cycle.
``core_req_op``    in  2     Operation: 0 read, 1 write, 2 acquire, 3 release.
``core_req_tag``   in  4     Returned unchanged in the response.
``core_req_addr``  in  33    Word address, physical address bits 35:3.
``core_req_be``    in  8     Byte enables of a write. Bit ``k`` enables byte ``k`` (bits ``8k+7:8k``).
``core_req_wdata`` in  64    Write data.
``core_req_stop``  out 1     Stop request to the core.
``core_rsp_valid`` out 1     A response is delivered in this cycle.
``core_rsp_kind``  out 2     Kind: 0 read data, 1 write acknowledge, 2 grant, 3 refused.
``core_rsp_tag``   out 4     Tag of the request answered.
``core_rsp_rdata`` out 64    Read data. Zero for every kind other than read data.
``core_rsp_stop``  in  1     Stop request from the core.
================== === ===== ===========================================================

Request fields other than ``core_req_valid`` are ignored in a cycle in which ``core_req_valid`` is low. ``core_req_be`` and ``core_req_wdata`` are ignored for operations other than write. Response fields other than ``core_rsp_valid`` carry no meaning in a cycle in which it is low.

Stop/go flow control
~~~~~~~~~~~~~~~~~~~~

Neither direction has a ready signal. A transfer takes place in every cycle in which valid is high, and the receiver must accept it.

* A core may assert ``core_req_valid`` in cycle *c* only if ``core_req_stop`` was low in cycle *c-2*.
* The L1 may assert ``core_rsp_valid`` in cycle *c* only if ``core_rsp_stop`` was low in cycle *c-2*.

A receiver that raises stop in cycle *s* therefore still receives the transfers of cycles *s* and *s+1*. Both sides hold stop in a register, and each receiver keeps two entries of skid buffer for those transfers. A core must not hold ``core_rsp_stop`` high indefinitely.

``core_req_stop`` is high while the core domain is in reset, and it is the only indication a core needs of when it may start. A request launched against these rules is lost, and the L1's later behaviour for that core is undefined.

Addressing
~~~~~~~~~~

================== ========================= ================================
Field              Physical address bits     ``core_req_addr`` bits
================== ========================= ================================
word in line       5:3                       2:0
bank               8:6                       5:3
set                14:9                      11:6
tag                35:15                     32:12
================== ========================= ================================

A line is 64 bytes, eight 64-bit words. Bank ``b`` holds the lines whose address bits 8:6 equal ``b``.

Operations
~~~~~~~~~~

**Read** returns the 64-bit word at the address with kind read data.

**Write** replaces the enabled bytes of the word at the address and returns a write acknowledge. A write with no byte enabled is acknowledged and changes nothing.

**Acquire** is a test-and-set of the lock of the addressed line. The word within the line is ignored. The lock of a line is free or held by one owner core. The outcome of an acquire by core *k* of line *L* in bank *b* is decided when the bank performs it, in this order of precedence.

==== ===================================================================================== ============================================
Case Condition                                                                             Outcome
==== ===================================================================================== ============================================
A1   *L* is held by core *k*                                                               refused, protocol-error event
A2   *L* is held by another core and core *k* is already parked in bank *b*                refused, protocol-error event
A3   *L* is free, and three other lines of the same set in bank *b* are held               refused, full-set event
A4   *L* is free                                                                           *k* becomes owner, grant
A5   *L* is held by another core, and *L* has a lock-buffer entry or a free entry remains  *k* is parked, no response yet, park event
A6   *L* is held by another core, *L* has no lock-buffer entry, and every entry is in use  refused, full-lock-buffer event
==== ===================================================================================== ============================================

A line has a lock-buffer entry while at least one core is parked on it. After a hand-off takes the last waiter the entry stays, with the new owner and no waiters, until the bank has written the new owner into the line's tag. That happens in the first cycle in which the bank's tag write buffer is empty, no lookup in the bank may write a tag, and no request for the line's set waits in the bank's pipeline. Until then the entry counts towards the capacity of case A6, and a contended acquire of the line parks on it.

A parked acquire is answered later with a grant, carrying the tag of the acquire, when the lock is handed to core *k*. A parked acquire is never refused and never times out.

**Release** by core *k* of line *L* returns no response.

==== ============================================================ ==================================================================
Case Condition                                                    Outcome
==== ============================================================ ==================================================================
R1   *L* is held by *k* and cores are parked on *L*               The lock passes to the first parked core after *k* in the order
                                                                  *k+1, k+2, ..., 15, 0, ..., k-1*. That core gets its grant and a
                                                                  hand-off event is raised.
R2   *L* is held by *k* and no core is parked on *L*              *L* becomes free.
R3   *L* is free or held by another core                          Nothing changes, protocol-error event.
==== ============================================================ ==================================================================

Locks are advisory. Reads and writes of a held line behave as for any other line, from every core. A line whose lock is held is never evicted, so its lock state survives until it is released. A line that is not held may be evicted, and its lock is then free when it is filled again.

Core obligations
~~~~~~~~~~~~~~~~

* A core has at most one acquire outstanding in the whole L1. An acquire is outstanding from its launch until its grant or refusal. The L1 checks this only within one bank (case A2).
* A core must not release a line while its own acquire of that line is outstanding.
* A core must not launch a release until every earlier write of that core has its acknowledge, since a release to one bank can overtake a write to another bank.
* Tags of outstanding requests of one core should be distinct if the core needs to match responses to requests, because responses can return out of order. The L1 does not use the tag.

Ordering
~~~~~~~~

Each port passes its core's requests to the banks in the order of launch. A request launched into an empty port queue while its bank holds no request and no other request waits for it is accepted in the next cycle. Each bank performs requests in the order in which it accepts them, with the exceptions below. A request that misses is performed when its line has been filled. A later request to a line that is being filled, from any core, is queued behind the miss and performed after it, in order. Requests to other lines can overtake a miss. A request that must wait for a line buffer, because both are busy or another line of its set is being filled, holds the later requests to its bank, except releases and an acquire of a held line right behind it, until it has one.

An acquire of a held line can overtake a read, write or acquire that waits for a line buffer, an output-queue credit, room in the tag write buffer or the replays of a filled line, a read or write that waits for a data-macro access or for room in the data write buffer, and a release of another line that waits for room in the tag write buffer. An acquire can also overtake a release of its own line that waits in the bank for room in the tag write buffer, if it then parks (case A5), and that release hands the line over (case R1). The requests that it can overtake include the acquiring core's own requests to the line. A release can be performed ahead of an earlier request that its bank has accepted and still holds, such as an acquire of another line that waits for a fill in its set. The outcome of that acquire (for example a full-set refusal) is then decided after the release.

It follows that, apart from these overtakes by acquires and releases, requests of all cores to one line are performed in the order in which the line's bank accepted them, and the requests of one core to one line are performed in program order. A read returns the value of the last write to its word performed before it.

Responses of one bank to one core leave the bank in the order in which the requests were performed, except that grants leave ahead of waiting responses, so a grant can reach the core before the response to an earlier request of that core to the same bank. Responses from different banks to one core return in any order. A core that needs an order between banks must wait for each response.

When requests of several cores for one bank arrive in the same cycle, the bank's arbiter chooses among them in round-robin order, and the order is otherwise free. Releases for a bank are served ahead of every other request for it, in the order in which they reach its arbiter.

Latency
~~~~~~~

The latencies below are upper bounds. Cycles are counted from the cycle in which the request is launched at the port (cycle 0) to the cycle in which ``core_rsp_valid`` carries its response, for an unstopped port, an empty port queue and an idle bank.

===================================== ==========
Transfer                              Latency
===================================== ==========
read hit                              7 cycles
write hit acknowledge                 6 cycles
acquire of a free line that hits      5 cycles
refusal                               6 cycles
release to the waiter's grant         5 cycles
===================================== ==========

The release-to-grant bound of the specification is 6 cycles. It holds when the release is launched into an empty port queue, the waiter's port has ``core_rsp_stop`` low from the release until the grant, the released line is resident (which it is while it is held), no acquire of the released line is launched into an empty port queue in the cycle before the release or launched earlier and still waits in its port queue at the release, and the other releases for the same bank are limited. At most one other release for the same bank may be launched in the same cycle or the cycle before, at most one in each earlier cycle and at most 20 in any 40 consecutive cycles before the release, and no earlier release for the bank may still wait in its port queue behind other requests of its core. The sixth cycle covers the one other release of the same cycle or the cycle before, which can take the bank's arbiter first. Within these limits a bank takes a release in every cycle, and a release that hands its line over passes the releases that wait in the bank, so a train of releases launched ahead of it does not delay it. A miss, a full write buffer and a fill in progress never delay a release. A release launched behind earlier requests of its core waits in the port queue until each of them has passed to its bank, so a request to a bank that cannot take it (for example one whose line buffers both wait for fills) can hold the release for a whole fill, and the bound does not cover it.

Miss-unit link
--------------

The link has two valid/ready channels of 128 bits. A beat is transferred in a cycle in which valid and ready are both high. A sender holds valid and every field unchanged from the cycle in which it raises valid until the beat is transferred.

================= === ===== ===========================================================
Port              Dir Width Description
================= === ===== ===========================================================
``mu_out_valid``  out 1     A fill request or eviction beat is offered.
``mu_out_ready``  in  1     The miss unit takes the beat.
``mu_out_cmd``    out 1     0 fill request, 1 eviction.
``mu_out_addr``   out 30    Line address, physical bits 35:6.
``mu_out_id``     out 4     Bank in bits 3:1, line buffer in bit 0.
``mu_out_data``   out 128   Eviction data. Zero in a fill request.
``mu_out_last``   out 1     Last beat of the message.
``mu_in_valid``   in  1     A fill data beat is offered.
``mu_in_ready``   out 1     The L1 takes the beat.
``mu_in_id``      in  4     The ``mu_out_id`` of the fill request answered.
``mu_in_data``    in  128   Fill data.
``mu_in_last``    in  1     Last beat of the fill.
================= === ===== ===========================================================

A fill request is one beat. An eviction is four beats, and a fill is four beats. Byte *16n + j* of the line is carried in bits *8j+7:8j* of beat *n*. ``mu_out_addr`` and ``mu_out_id`` are the same on every beat of a message, and ``mu_out_last`` is high on the last. No beat of another message is transferred between the four beats of an eviction, although valid may drop between them. No beat of another fill may come between the four beats of one fill, although ``mu_in_valid`` may drop between them. Fills may return in any order.

A bank sends its messages in the order in which it allocates them. For a miss with a dirty victim, the eviction of the victim leaves before the fill request. The miss unit must answer a fill request for a line that follows an eviction of that line with the evicted data. Each bank has at most two fills outstanding, one for each line buffer. While every bank has a message waiting, the link gives each an equal share of its messages, and a bank with none waiting passes its turn to the others. A bank whose misses evict dirty lines therefore gets more of the beats than one whose victims are clean.

``rst_n`` resets the miss unit's end of the link together with the L1. ``mu_out_valid`` and ``mu_in_ready`` are low while the core domain is in reset, and outside reset ``mu_in_ready`` may be high whether or not a fill is expected. A message in progress when the reset is asserted is abandoned on both sides.

AHB-Lite slave
--------------

The slave decodes a 4 KB region and supports single 32-bit transfers. Bursts are accepted as sequences of single transfers. ``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are not used.

================== === ===== =========================================
Port               Dir Width Description
================== === ===== =========================================
``ahb_hsel``       in  1     Slave select.
``ahb_haddr``      in  12    Byte address.
``ahb_htrans``     in  2     IDLE, BUSY, NONSEQ or SEQ.
``ahb_hwrite``     in  1     Write transfer.
``ahb_hsize``      in  3     Transfer size. Only 2 (32 bits) is supported.
``ahb_hburst``     in  3     Not used.
``ahb_hprot``      in  4     Not used.
``ahb_hmastlock``  in  1     Not used.
``ahb_hwdata``     in  32    Write data, in the data phase.
``ahb_hready``     in  1     The previous transfer is complete.
``ahb_hreadyout``  out 1     This slave's transfer is complete.
``ahb_hrdata``     out 32    Read data.
``ahb_hresp``      out 1     0 OKAY, 1 ERROR.
================== === ===== =========================================

A transfer whose address phase has ``ahb_hsel`` high, ``ahb_htrans`` NONSEQ or SEQ and ``ahb_hready`` high is taken. Every register sits in the core clock domain, so a taken transfer inserts wait states (``ahb_hreadyout`` low) while it crosses to ``clk`` and back. The number of wait states is not fixed. A transfer with ``ahb_hsize`` other than 2, or with ``ahb_haddr`` bits 1:0 not zero, gets an ERROR response and changes nothing. A read of an address that holds no register returns zero with OKAY, and a write to it is ignored with OKAY.

An ERROR response takes two cycles, as AHB-Lite requires: ``ahb_hresp`` high with ``ahb_hreadyout`` low, then ``ahb_hresp`` high with ``ahb_hreadyout`` high. ``ahb_hrdata`` is zero in every cycle that does not complete a read with OKAY.

Register map
~~~~~~~~~~~~

======================= ======== ====== ======================================================================
Offset                  Name     Access Content
======================= ======== ====== ======================================================================
``0x000``               ``ID``   RO     Bits 31:16 ``0x7431``, bits 15:8 revision (``0x00`` for A0), bits 7:0 lock-buffer entries per bank.
``0x004``               ``ERR``  W1C    Bit *b* (7:0) is set when bank *b* raises a protocol-error event. Bits 31:8 are reserved, read zero and ignore writes. B0 uses bit 8 (see Revision B0).
``0x020 + 4b``          ``STAT`` RO     Status of bank *b*. Bits 5:0 lock-buffer entries in use. Bit 6 + *n* is set while line buffer *n*, the one that bit 0 of ``mu_out_id`` names, is busy. Bits 31:8 zero.
``0x100 + 32b + 4e``    ``CNT``  RO     Count of event *e* in bank *b*, 32 bits, wrapping.
======================= ======== ====== ======================================================================

Events, numbered *e*:

=== ====================== ==============================================================
*e* Event                  Raised when
=== ====================== ==============================================================
0   accepted               the bank accepts a request from the request crossbar
1   miss                   a request allocates a line buffer
2   parked                 an acquire is parked (case A5)
3   hand-off               a release hands a lock to a waiter (case R1)
4   full lock buffer       an acquire is refused in case A6
5   full set               an acquire is refused in case A3
6   protocol error         cases A1, A2 and R3
=== ====================== ==============================================================

A write of 1 to an ``ERR`` bit clears it, and a write to ``ID``, ``STAT`` or ``CNT`` is ignored with OKAY. If a bank raises a protocol-error event in the cycle in which its bit is cleared, the bit stays set. ``STAT`` and ``CNT`` are sampled in the core clock domain when the read crosses, so a read returns a value that the register held at some time during the transfer.

Scan ports
----------

=============== === ===== =================================================================
Port            Dir Width Description
=============== === ===== =================================================================
``scan_en``     in  1     Shift enable. Low in functional mode.
``test_mode``   in  1     Test mode. Low in functional mode, high in shift and capture.
``scan_in``     in  19    Chain inputs. Bits 15:0 are the bank chains (bank *b* on bits 2b and 2b+1), bits 17:16 the top's ``clk`` chains and bit 18 its ``hclk`` chain.
``scan_out``    out 19    Chain outputs, numbered as ``scan_in``.
=============== === ===== =================================================================

In functional mode both ``scan_en`` and ``test_mode`` are held low.

Resets
------

No port accepts a transfer while the logic behind it is in reset. The minimum lengths cover the reset synchronizer, the reset pipeline to the banks and the clock-domain crossing of the register interface.

=========== =================================================== ========================================================
Reset       Minimum length                                      Effect
=========== =================================================== ========================================================
``rst_n``   16 cycles of ``clk`` and 4 cycles of ``hclk``       The core domain is emptied. Every line becomes invalid and
                                                                dirty data is lost, every lock becomes free, the lock
                                                                buffers, grant tables, line buffers, port queues and
                                                                write buffers are emptied, and ``ERR`` and every ``CNT``
                                                                read zero. The AHB-Lite slave keeps running and answers
                                                                every transfer with ERROR while the core domain is in reset.
``hresetn`` 4 cycles of ``hclk``                                The AHB-Lite slave returns to idle with ``ahb_hreadyout``
                                                                high. A transfer in progress is abandoned. A write of that
                                                                transfer that has already crossed into the core domain
                                                                takes effect, one that has not is lost. Core-domain state is
                                                                not changed.
=========== =================================================== ========================================================

Edges are counted from the event that they follow, so the first rising edge of ``clk`` after a change of ``rst_n`` is the first edge after it, and edges of ``hclk`` are counted in the same way. From the eighth edge after ``rst_n`` falls, ``core_req_stop`` is high on every port and ``core_rsp_valid``, ``mu_out_valid`` and ``mu_in_ready`` are low. They stay so until ``core_req_stop`` falls, at or before the eighth edge after ``rst_n`` rises. The first cycle in which ``core_req_stop`` is low ends the reset for the cores, and a request may be launched two cycles later. All core ports and the link leave reset in the same cycle.

A reset by ``rst_n`` drops every request that the L1 holds when ``rst_n`` falls, parked acquires, requests in the port queues and misses among them, and from the eighth edge after the fall answers none of them. A request launched from the cycle in which ``rst_n`` falls until the ports leave reset is dropped in the same way, even where ``core_req_stop`` allowed it. Before that eighth edge, responses and link beats of requests that the reset drops may still appear. ``core_req_stop`` alone does not tell a reset from a stop, so the cores must be reset whenever ``rst_n`` is asserted, or must drop every request outstanding when it falls and ignore the responses delivered before the eighth edge. After the reset no request of any core is outstanding and every line is free.

After ``hresetn`` rises the slave takes a transfer in the first address phase, at the next rising edge of ``hclk``. A transfer whose address phase ends at the fourth rising edge of ``hclk`` after ``rst_n`` falls, or later, gets ERROR, and one still waiting for its crossing then ends with ERROR. After ``rst_n`` rises, the slave answers ERROR until the core domain has left reset. A transfer whose address phase ends at the fifth rising edge of ``hclk`` after the first cycle with ``core_req_stop`` low, or later, is answered normally.

Revision B0
-----------

B0 is a metal-only respin of A0. Its ports, their timing and the AHB-Lite protocol are the same as in A0, and every register other than ``ERR`` reads and writes as in A0. B0 adds one bit to ``ERR`` and removes a stall from an acquire that follows a release of its own line.

Error register
~~~~~~~~~~~~~~

======== ============ ====== ==========================================================================
Bits     Name         Access Content
======== ============ ====== ==========================================================================
7:0      protocol     W1C    Bit *b* is set when bank *b* raises a protocol-error event, as in A0.
8        ``REFUSED``  W1C    Set when any bank refuses an acquire because its lock buffer is full (case A6).
31:9     reserved     RO     Read zero, writes are ignored.
======== ============ ====== ==========================================================================

Bit 8 is provisional. It takes the lowest reserved bit, and its position may change until the register map is approved for firmware.

Bit 8 is set at the same rising edge of ``clk`` at which the ``CNT`` of event 4 of the refusing bank counts the refusal, and refusals in several banks in one cycle set it once. It stays set until a write of 1 to bit 8 clears it. The clear takes effect at the edge at which the write reaches the core domain, and a write of 0 to bit 8 leaves it unchanged. Bits 7:0 and bit 8 are cleared independently by the bits of one write. A refusal that is counted at the edge of the clear leaves the bit set, so a refusal counted at or after that edge is never lost. ``rst_n`` clears bit 8 together with the rest of ``ERR``, and ``hresetn`` does not change it.

The revision field of ``ID`` reads ``0x00`` in B0 as in A0.

Acquire behind a release
~~~~~~~~~~~~~~~~~~~~~~~~

In A0 an acquire of a line that reaches its bank in the cycle after a release of the same line waits in the bank until the release's change of the line's tag has been written. B0 passes the released line's state directly to the acquire. The latencies below are counted as in section Latency, for an acquire launched into an empty port queue one or two cycles after a release of the same line that frees it (case R2), at an idle bank with no other request for the line's set, so that the acquire is granted (case A4).

======================================== ======== ========
Acquire of the released line, launched   A0       B0
======================================== ======== ========
1 cycle after the release                7 cycles 5 cycles
2 cycles after the release               6 cycles 6 cycles
3 or more cycles after the release       5 cycles 5 cycles
======================================== ======== ========

The same change applies when the release hands the line to a waiter (case R1) and the acquire parks. Its park event is then raised one cycle earlier in B0. The outcome of every request, the order of responses and the release-to-grant bound are the same in both revisions.

Differences for software
~~~~~~~~~~~~~~~~~~~~~~~~

============================================== =========================== ================================
Item                                           A0                          B0
============================================== =========================== ================================
``ERR`` bit 8                                  reads zero, writes ignored  ``REFUSED``, write 1 to clear
``ID`` revision field                          ``0x00``                    ``0x00``
Acquire 1 cycle behind a release of its line   7 cycles                    5 cycles
============================================== =========================== ================================

Firmware that clears ``ERR`` by writing back the value it read, or by writing all ones, also clears bit 8 in B0. Because the revision field is the same, firmware can tell the revisions apart only after a refusal by a full lock buffer. After a reset with no write to ``ERR``, bit 8 reads 1 in B0, and zero in A0, once a read of event 4 of any bank's ``CNT`` has returned a value other than zero.

