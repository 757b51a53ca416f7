Protocol models
===============

The lock protocol and the bank pipeline that carries it are checked by two Murphi models in ``model/``. The first is a message model of the protocol, in which each request is performed in one step when the bank takes it. The second follows one bank cycle by cycle through stages X, T, M and D, with the tag macros, the tag write buffer and every table that stage M reads and writes. Both compare each acquire and release with the case tables of the interface specification (cases A1 to A6 and R1 to R3), which the models hold as a separate reference state.

Running the models
------------------

``make -f model/model.mk model``, run from the top of the checkout, builds and runs every configuration below. It is not part of CI. The models need rumur (Debian package ``rumur``, version 2025.02.02 was used). Each configuration is translated by rumur into a checker with one thread, compiled with ``cc -O2 -mcx16`` and run with a limit of 300 s. Sources, checkers and logs are written to ``build/model/``, with the full counterexample trace of a failing configuration in ``build/model/NAME.log``.

A configuration either must pass or must produce one named counterexample. The target prints one line per configuration and a summary line, and it exits non-zero when a configuration that must pass fails, when an expected counterexample does not appear, or when a run does not complete. ``make -j`` runs the configurations side by side.

``model/check.sh`` runs one configuration. It copies the model, sets the constants given as ``NAME=VALUE``, and checks the result.

Lock protocol model
-------------------

``model/lock_protocol.m`` has cores, one bank, and the lines of one set. The bank holds the tag of each way (line, lock bit and owner), the valid bits, the lock buffer (line, owner and waiter set per entry), the grant table (valid and request tag per core) and the line buffers with their replay queues. The messages are read, acquire and release from a core, and read data, grant and refused from the bank. A park is recorded in the grant table and the lock buffer and sends nothing.

Each core has a port queue to the bank. The bank takes the head of any port, except that a release at the head of a port is taken ahead of every other request. A request that hits is performed at once. A request to a line that is being filled joins that line buffer's replay queue, and a miss allocates a line buffer and a victim way that is neither locked nor in flight. A fill may return at any time, and its requests are then performed in queue order.

Cores keep the core obligations. A core has at most one acquire outstanding, releases only lines that it owns, and waits for the data of a read before it issues anything else, as a core does inside a critical section. Core 0 also makes the protocol errors that the bank must survive: an acquire of a line it owns, a second acquire while one is outstanding (request tag 1), and a release of a line that it neither owns nor has an acquire outstanding for. A response that a core does not expect, or a second response to one request, is an error.

================================== ================================================================================
Property                           Check
================================== ================================================================================
outcome of every acquire, release  the bank's outcome equals the case table evaluated on the reference state
at most one owner per line         a core that holds a line, or has a grant for it on the way, is its only owner
bank state                         lock bits, owners and lock-buffer entries agree with the reference state
no lost waiter                     every parked core is in its line's waiter set and has a grant-table entry
round-robin hand-off               each hand-off goes to the first parked core after the owner, and no waiter is
                                   overtaken by more than ``CORE_COUNT - 2`` hand-offs
lock limit                         no more than ``LOCK_LIMIT`` ways of the set are locked
every parked core is granted       from every reachable state a state is reachable in which the core is not parked
every read completes               from every reachable state a state is reachable in which the core's read is done
deadlock                           every reachable state has a transition to another state
coverage                           each of A1 to A6 and R1 to R3 occurs, where the configuration allows it
================================== ================================================================================

The two liveness properties are of the form "a good state can always be reached". Together with the bound on overtaking they mean that a parked core is granted as soon as the owners in front of it release.

Bank pipeline model
-------------------

``model/bank_pipeline.m`` steps one bank a clock edge at a time. At each edge one request may enter stage X, the victim way of a miss is chosen among the eligible ways, and the outstanding fill may return. The stages are registers and follow each other as in the architecture plan (Pipeline and latency).

===== ==========================================================================================================
Stage Work in the cycle that the request spends there
===== ==========================================================================================================
X     none, the request waits for the tag macros to take its set address at the next edge
T     tag macro data is out, merged with the tag write buffer's entries. Tag compare, hit way, lock decision,
      lock-buffer match and hand-off, victim choice, valid and dirty update. Grants and refusals are answered
      at the edge that ends the cycle.
M     a tag change from T (lock bit and owner) waits here, and goes into the tag write buffer at the next edge
D     read data and write acknowledges leave at the edge that ends the cycle
===== ==========================================================================================================

The lock buffer, grant table, valid and dirty bits are flops that the lookup in T reads and writes in the same cycle. Tag changes reach the tag macros only through stage M and the two-entry tag write buffer, which writes one entry into its macro at each edge and is read by every lookup. A fill writes its tag into the buffer directly and sets the valid bit. A line buffer holds the request that missed and a replay queue. After its fill, the queued requests go back into stage X one a cycle, ahead of new requests, and the line buffer and its way stay reserved until the last of them has been performed. The miss unit is a memory of line values, written by an eviction when the victim is chosen, so that a refetch returns the evicted data.

The constant ``FORM`` selects the revision.

===== ================ ===================================================================================
FORM  Revision         Rule
===== ================ ===================================================================================
0     A0               a lookup in T is held one cycle, and stage X with it, while stage M holds a tag change
                       of its set
1     B0               no hold; the lookup in T sees stage M's tag change as if it were written
2     neither          no hold and no forwarding; must fail
===== ================ ===================================================================================

The properties are the outcome check against the case tables, at most one owner per line, a held line stays resident and locked, no lost waiter, read data equal to the last write performed to the line, order, every parked core is granted, every request completes, and no deadlock. Order is checked with a ticket that each request takes when it enters stage X, counting the earlier unperformed requests to its line. A request must have ticket 0 when it is performed, and performing it lowers the tickets of the later ones.

Configurations and results
--------------------------

All figures come from one run of ``make -f model/model.mk model -j 4``, with one thread per configuration. Run one after the other, the ten configurations take about five and a half minutes. Lines are in one set, and lock limit is the number of ways that may be locked at once.

======================== ======== ===== ==== ===== ========== ========================= ============================== ======= ====
Configuration            Model    Cores Ways Lines Lock limit Other                     Result                         States  Time
======================== ======== ===== ==== ===== ========== ========================= ============================== ======= ====
lock_contention          lock     3     3    3     2          lines resident from reset pass                           572,992 66 s
lock_full_set            lock     2     2    3     1          reads and fills           pass                           736,804 48 s
lock_all_ways            lock     2     2    3     2          no protocol errors        deadlock (expected)            33,998  1 s
lock_late_release        lock     3     3    3     2          late release allowed      two owners (expected)          310     0 s
pipeline_a0              pipeline 2     2    3     1          FORM 0                    pass                           507,689 73 s
pipeline_b0              pipeline 2     2    3     1          FORM 1                    pass                           557,609 81 s
pipeline_no_stall        pipeline 2     2    3     1          FORM 2, ownership checks  two owners (expected)          3,411   0 s
pipeline_no_stall_victim pipeline 2     2    3     1          FORM 2, every check       locked line evicted (expected) 3,375   0 s
pipeline_release_same    pipeline 2     2    3     1          FORM 2, ISOLATE_RELEASE 1 wrong outcome (expected)       2,700   0 s
pipeline_release_other   pipeline 2     2    3     1          FORM 2, ISOLATE_RELEASE 2 wrong outcome (expected)       2,266   0 s
======================== ======== ===== ==== ===== ========== ========================= ============================== ======= ====

Every lock configuration has one lock-buffer entry, two line buffers and port queues of one entry. The late release of lock_late_release is a release of a line whose acquire is still outstanding. Every pipeline configuration has one lock-buffer entry, one line buffer with a replay queue of three, and data values 0 and 1 on line 0. In lock_contention, A3 and A6 are both reachable, and every case of the tables was hit. In lock_full_set, A6 cannot occur because only one line can be held.

What the models leave out
-------------------------

The sizes were cut until each run finished within five minutes, and the cuts leave the following unchecked.

* Both models have one bank and one set. The set compare of the A0 hold and the B0 forwarding therefore always matches, and a lookup of another set is never checked. For the same reason the tag write buffer drains one entry at every edge, so the hold of a lookup for a full tag write buffer never occurs.
* The lock buffer has one entry, against 32 in the design, and at most three cores take part. Round-robin order is checked only in the lock model, since the pipeline model has two cores.
* Only core 0 makes protocol errors in the lock model, and cores in the pipeline model make none. Port queues hold one request.
* The pipeline model has no data write buffer and no word within a line. A read takes its data and a write stores it at the lookup in T, so the store merge, the data write buffer and its bypass (design review R9) are not checked. Data is tracked on line 0 only.
* The request crossbar, its masking for releases, the output queue, stop/go and the grant table's ready bit are left out. Grants reach their core at the edge that ends T and read data at the edge that ends D.
* Fills and evictions are single events, without the four beats of the link and the data macro cycles that they take.
* Stage X has one register. The skid register, the release slot, the trials of lookups that wait for a line buffer, the held-only trials, the passing of a waiting request by an acquire and of a held release by a release that hands its line over are left out, as is the data-macro access in stage E. The bench's directed cases cover them (design review, rows C1 to C10).
* Both models start from an empty cache and have no reset, so tag entries that ``rst_n`` leaves in the macros under invalid ways are not checked. The bench's ``stale_tags`` run covers them.
* Events and counters are not modelled.

Counterexamples as test cases
-----------------------------

Each counterexample below is written for the testbench as requests and bank cycles. Cycle n is the cycle after the edge at which the first request of the case enters stage X of the bank, and the bank is idle before it. Lines L0, L1 and L2 are lines of one set of one bank, with no way of the set locked.

**T1. Acquire one cycle behind an acquire of a free line** (pipeline_no_stall). L0 is not resident. Core 0 acquires L0 and misses. After the fill, the replay of core 0's acquire enters stage X, and core 1's acquire of L0 enters stage X one cycle later. The replay is granted, and core 1's lookup reads the tag before the grant's tag write reaches the tag write buffer, so it is granted too. Expected: core 1 is parked, and gets its grant when core 0 releases L0. The test must also run with L0 resident, with the two acquires at spacings of 0 to 3 bank cycles, and with both acquires queued behind one fill (design review R1).

**T2. Miss one cycle behind an acquire that locks a way** (pipeline_no_stall_victim). Core 0's acquire of L0 is granted as in T1, and core 1 reads L1, which misses. The read enters stage X one cycle after the replay of core 0's acquire, and its victim choice reads L0's way as unlocked and evicts the line just locked. Expected: L0 stays resident and locked, and the read of L1 takes another way. In the design the set must be full (four valid, unlocked ways before the acquire), so that the victim choice has to skip a way.

**T3. Acquire by the same core one cycle behind its release** (pipeline_release_same). Core 0 owns L0, which has no waiters. Core 0 releases L0 in cycle 1 and acquires L0 in cycle 2. Without the A0 hold the acquire reads lock 1 with owner 0 and is refused as case A1, with a protocol-error event. Expected: the release frees L0 (R2) and the acquire is granted (A4).

**T4. Acquire by another core one cycle behind a release** (pipeline_release_other). As T3, but core 1 acquires L0 in cycle 2. Without the A0 hold the acquire reads lock 1 with owner 0, allocates a lock-buffer entry with owner 0 and parks, and no release will ever hand it the lock. Expected: core 1 is granted (A4).

T3 and T4 come from form 2 with ``ISOLATE_RELEASE`` set to 1 and 2. That constant removes reads and writes and the acquire pairs of T1, and with 2 also an acquire by the releasing core, so that the shortest counterexample is the one of the case.

**T5. A set with every way locked** (lock_all_ways). In a set of two ways with no lock limit, core 1 acquires L1 and L2 and then reads L0. The read finds no way that it may evict and waits, and core 1 never releases because it waits for the read. The design's rule (design review R4) is checked by the test in which core 0 acquires three lines of one set, its acquire of a fourth line of that set is refused with the full-set event, and its read of a fifth line of that set completes.

**T6. Release of a line whose acquire is outstanding** (lock_late_release). Core 0 acquires free line L0 and launches a release of L0 in the next cycle, before the grant reaches it. The bank performs the release as R2, so L0 is free, and the grant then arrives. A core that acts on that grant owns a line that the bank has freed. This breaks a core obligation proposed below, and the test checks only the L1's side: after the release L0 is free, no protocol-error event is raised, and an acquire of L0 by core 1 is granted.

Decisions and proposed specification text
-----------------------------------------

The models had to fix points that the specification leaves open. Each is given with the text proposed for the interface specification or the architecture plan.

**Lifetime of a lock-buffer entry.** The models allocate an entry when a core parks on a line that has none, and free it when a hand-off takes its last waiter, at which time the new owner is written to the tag through the tag write buffer. Proposed text for the interface specification, after the acquire table: "A line has a lock-buffer entry exactly while at least one core is parked on it." The RTL has since changed this (review case S2): the last waiter's hand-off keeps the entry until a later owner write-back, so that no hand-off writes a tag. The pipeline model still frees the entry at the hand-off, and it has not been run on the new rule.

**Release of a line whose own acquire is outstanding.** This is not forbidden today, and T6 shows that the core is then misled. Proposed core obligation: "A core must not release a line while its own acquire of that line is outstanding. If it does, the release is performed as case R1 or R2 when the bank has already granted the lock, and the grant that arrives later does not make the core the owner."

**Release that misses.** A release of a line that is not resident is performed at once as case R3 and allocates no line buffer. A held line is always resident, so only a wrong release can miss. Proposed text for the architecture plan: "A release that misses in the tags is answered as case R3 in stage M and takes no line buffer."

**Replays and new requests.** After a fill, the line buffer's requests return to stage X one a cycle and ahead of new requests. The line buffer stays allocated, and its way may not be chosen as a victim, until the last of them has been performed, and a new request to the line joins the replay queue even though the fill has already written the tag. Otherwise a new request could hit and be performed ahead of an older queued one, against the ordering rule. Proposed text for the architecture plan: "A line buffer stays allocated, and its way is in flight, until its last replayed request has been performed. A lookup of its line joins its replay queue until then, and replays enter stage X ahead of new requests."

**Release behind a replay.** It follows that a release can wait in a replay queue. This happens when the owner was granted by a replay of the same fill while later requests to the line were still queued. A release that overtook them would change the outcome, because an acquire queued ahead of the release would be granted at once instead of being parked and handed the lock in round-robin order. The release-to-grant bound therefore does not hold in that case, and the interface specification's statement that a fill in progress never delays a release is not true. Proposed text for the interface specification, in Latency: "The bound also requires that no request to the released line waits behind a fill." This point was found by analysis of the model, not by a counterexample, since the pipeline model has two cores.

**Miss without a line buffer.** The architecture plan does not say what a miss does when no line buffer is free, or when every way of its set is locked or in flight. Holding it in stage T would block the replays that free a line buffer, so the model returns such a request to its core, which offers it again, and counts it as accepted only when it is performed or joins a replay queue. The model checks this only for cores with one outstanding request. A design that does this must also return every later request of the same core to the same line that is already in the pipeline, or program order to one line can break. Proposed text for the architecture plan: "A request that misses when no line buffer is free, or when no way of its set may be evicted, is returned to its port queue unperformed, together with every later request of its core to the same line, and is offered again." This needs a decision before the bank RTL is written.

**Fill against the tag write buffer.** A fill writes its tag through the tag write buffer, so it waits for a free entry after the edge's write from stage M. Proposed text for the architecture plan: "A fill's tag write waits for a free entry of the tag write buffer, and a release's tag write never waits."

**Lock limit for any number of ways.** Case A3 is read as "the number of other held lines of the set equals the number of ways less one". The lock model checks it with two ways (one lock) and shows the deadlock of T5 without it.
