Release queue, bank clock and Vt, and B0 on one new layout
==========================================================

A hand-off release behind a train of releases that free lines missed the release-to-grant bound, and the layouts of ``1e53b2a`` missed the bank's SLVT share and the skew across the hierarchy, which release 1.0 had met, and left the bank's skew at 99.7 ps. The B0 top also missed its minimum period from the B0 bank's timing view. This record gives the change of the bank's release path, the layout changes of the bank and of the B0 stages, the trials that chose them, and one ``make signoff`` of both levels from a clean clone with an empty HOME.

Release trains
--------------

Releases that free their lines leave stage X one every two cycles, since each writes a tag and the tag write buffer drains only in a cycle in which no lookup reads the single-port tag macros. A train of them, one a cycle, filled the input registers and both slot entries, and the bank's arbiter, which serves releases in their order of arrival, took a hand-off release behind the whole train. The testbench's new ``long_train`` cases failed on the RTL of ``aa5c4a4``::

  train of 9 releases that free lines      7 cycles to the grant, every bank
  train of 13                              11
  train of 16                              14
  trains of 10 and 11 with hand-offs       7 to 8

The tag macros cannot take one release a cycle indefinitely, since a lookup reads all four ways and a freeing release writes one, so the mend lets the hand-off release past the waiting releases instead (commit ``b34564d``). Slot entry 0 holds an arriving release for one cycle, in which the lock buffer's query tells whether it hands its line over; a release that stays moves to entry 1 or into a release queue of eight entries, in which a release whose line gains a waiter is flagged and leaves first. The bank takes a release in every cycle while the queue has room. ``long_train`` now gives 5 cycles in every case in A0 and B0, and the whole list of bench runs passes. Behind trains of releases that free lines, one a cycle, the bound holds up to 20 releases with two reads waiting in the input registers and up to 24 without; 21 give 7 cycles. The interface specification's Latency conditions now allow at most one other release for the bank in the same cycle or the cycle before, at most one in each earlier cycle and at most 20 in the 40 cycles before, and the bench's assertion holds every hand-off within those conditions to the bound (on the RTL before the mend it flags 31 late hand-offs in ``long_train``).

=========================================== ============== ==============
Bank synthesis                              ``1e53b2a``    ``b34564d``
=========================================== ============== ==============
cells                                       26,829         27,840
registers                                   5,740          5,917
=========================================== ============== ==============

Bank clock and SLVT
-------------------

The SRAM clock step hung four SRAM leaves on the tree's root net in the layout of ``1e53b2a``, from estimates 90 to 160 ps later than the extracted arrivals. It now takes no net of the tree's first four levels. A first trial that left out three levels hung data SRAMs 2 and 3 on a level-3 net, which extraction put 41 ps ahead of its estimate (bank skew 77.4 ps). After detailed routing the bank now returns SLVT cells with slack to LVT on extracted wires (``flow/vt_recover.tcl``, shared with the top), reading each cell's slack again after the swaps before it. A first trial of both changes on the netlist of ``1e53b2a`` (SRAM leaves from level 3) gave a bank skew of 30.6 ps, SLVT 26.9% (2,853 cells swapped, none taken back), setup +17.1 ps and hold +9.0 ps at sign-off's extraction, and a top laid out on it read a skew across the hierarchy of 84.2 ps and an insertion delay of 674.9 ps before its ECO.

B0 on the new bank
------------------

The first bank of the release queue left the B0 forward 66.8 ps short of setup into the tag write buffer's clock gate, since its stage-M select ran between three hook clusters and an LVT spare. The forward's spare gates now move nearer their nets once every gate is connected (``eco_refine``), which left 8.1 ps, on the input register's line compare through the hold's AO22 into the tag bypass. The layout now gives the tag macros, the bypass registers and the tag write buffer 30 ps more setup uncertainty than sign-off, as it gives the lock buffer 100 ps. A trial without that reserve also stopped at the forward's lock-bit loads (3 register inputs left unequal to the forwarding RTL's netlist).

In the make signoff below, the B0 stage stopped once more at the lock-bit loads: the second seed chose 5 of the 16 loads that the first seed chose 6 of, and left 40 register inputs unequal. The two seeds now choose together, and while inputs differ the load that leaves the fewest differences is added (commit ``f60e880``). With the A0 RTL's own netlist as the reference it still stops (0 of 16 loads, 3 register inputs left).

============================== ========================= ========================= ==========================
Trial bank                     Trial 2 (first RTL)       Trial 3 (final RTL)       Trial 4 (final RTL)
============================== ========================= ========================= ==========================
forward reserve, SRAM levels   none, from level 3        none, from level 3        30 ps, from level 3
A0 setup / hold (sign-off)     +12.5 / +7.9 ps           not read                  +6.2 / +9.2 ps
B0 setup                       -66.8 ps, -8.1 ps refined lock-bit loads not found  +6.2 ps
bank skew, SLVT                not read                  not read                  77.4 ps, 23.5%
============================== ========================= ========================= ==========================

The make signoff
----------------

``make signoff`` ran from 10:35 in a clean clone of ``768cfde`` with an empty HOME. Its B0 stage stopped as described, and the B0 bank's stage and whole run were run again by hand in the same clone at ``f60e880``, which changes only the forward's load finder and documents.

::

  10:36:08 done b0-synthesis after 0 min
  10:44:43 done bank-final after 8 min
  10:51:10 done bank-parasitics after 6 min
  10:52:21 done bank-eco after 1 min
  10:53:36 FAILED (exit 2) b0-bank after 1 min
  11:30:29 done top-final after 38 min
  11:49:04 FAILED (exit 1) tywyn_bank after 56 min
  11:58:43 FAILED (exit 1) top-parasitics-1 after 28 min
  12:04:05 done top-eco-1 after 5 min
  12:32:32 done top-parasitics-2 after 28 min
  12:32:32 sign-off reads hold met after ECO round 1, so round 2 is not run
  12:32:49 done b0-bank-views after 0 min
  12:34:37 done b0-top after 1 min
  12:34:37 start tywyn_l1

The B0 stage by hand took 2 min (24 spare gates, 8 of them moved nearer their nets, no cell added, moved or changed), and the B0 bank's whole run ran from 11:01 to 12:00 beside the A0 bank's. The A0 top's whole run had not ended when this record was committed, and the B0 top's, which follows it, had not started.

The banks
~~~~~~~~~

The SRAM clock step hung every SRAM leaf on a level-4 net at global route (239.0 to 250.4 ps on its estimates, aim 241.9 ps), and the Vt step found the bank at 23.4% SLVT and swapped none. The bank's timing ECO added 12 hold cells. Both whole runs fail on mutants alone and are OPEN on the die-area goal::

  A0  FAIL  mutants      1 of 2 items passed, 3391 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
      SIGNOFF FAIL tywyn_bank (not signed off): 25 passed; failed: mutants; open: goals
  B0  PASS  frozen 7 of 7, equiv 6 of 6, slack 54 of 54, rtl 7 of 7
      SIGNOFF FAIL tywyn_bank_b0 (not signed off): 26 passed; failed: mutants; open: goals

Four of the six survivors of each draw lie in the new release slot and queue: no run had given a queued release a waiter. The ``queued_waiter`` cases (``5c46cdc``) fail with two of those mutations applied by hand to every instance of their loops, but a second mutation check of the A0 bank with them still caught 24 of 30, since sign-off's mutants change one instance. Two survivors cannot be seen at the ports, and two have no test yet (testbench notes, section Mutants).

======================== ======================= ======================= ========================
Bank                     ``1e53b2a``             A0 of ``768cfde``       B0 of ``768cfde``
======================== ======================= ======================= ========================
setup at SS              +2.8 ps                 +13.7 ps                +12.9 ps
hold at FF               +10.1 ps                +10.1 ps                +10.1 ps
bank skew (own check)    99.7 ps                 43.0 ps                 as A0
SLVT (own check)         35.0%                   23.3%                   as A0, 24 spares
utilization              50.1%                   50.5%                   as A0
power                    51.2 mW                 51.4 mW                 51.4 mW
minimum period of view   850.7 ps                849.6 ps                845.9 ps (sign-off's SS)
mutants                  86.7%                   80%                     80%
======================== ======================= ======================= ========================

The top
~~~~~~~

The top's global route ended at -146.8 ps (estimates) and its first sign-off reading at -134.7 ps before the ECO. One ECO round added 63 cells and resized 60, and sign-off then read hold met::

  fail setup/func/SS: -0.11417 ns (at least 0), g_port[1].u_port.head_release[7]$_DFFE_PP_/QN to u_bank7/req_wdata[8]; 1709 of 30506 endpoints miss, by 63.55 ns in all [open: ...]
  figures: period_ns=0.851 setup_slack_ns=-0.11417 hold_slack_ns=0.015118

The B0 bank's views, written from its whole run's extraction, give a minimum period of 845.9 ps, so the B0 top's reading of each bank's clock pin is met by that view; the B0 top's sign-off run has not read it yet. The B0 top took 19 spare gates and 2 spare flops. The equivalence tool proves both A0 levels equal to their RTL (EQUIVALENT, 11 s and 27 s) and the B0 bank equal to the forwarding RTL (14 s). On the B0 top it again gives no verdict (INCONCLUSIVE after 843 s), as listed.

Own checks
~~~~~~~~~~

``make -f checks/checks.mk own-checks`` ran with the top's extraction of its sign-off slack check after the ECO (copied before the whole run cleared its folder)::

  FAIL tywyn_bank: utilization 50.47% (11257 um2 of cells, taps and macros, of which 5969 um2 macros, over a core of 22303 um2), target 62% (61% to 62%)
  PASS tywyn_bank: SLVT 23.29% (8371 of 35939 standard cells, 997 spares counted, 63865 fill, decap and tap cells left out), limit 28%
  PASS tywyn_l1: SLVT 26.87% (31426 of 116976 standard cells, 3365 spares counted, 452065 fill, decap and tap cells left out), limit 28%
  PASS tywyn_bank: bank skew 43.0 ps over 5925 sinks (206.1 at u_data.g_way[2].u_data.u_macro/clk to 249.1 at u_miss.g_buffer[1].u_line_buffer.victim_tag[5]$_DFF_P_/CLK, ps at SS without derates, from clk), limit 60 ps
  FAIL tywyn_l1: insertion delay 701.3 ps at SS without derates, from clk to u_bank1/u_miss.g_buffer[1].u_line_buffer.victim_tag[5]$_DFF_P_/CLK, limit 646 ps
  PASS tywyn_l1: skew across the hierarchy 81.4 ps over 61536 sinks (619.9 at u_bank6/u_data.g_way[2].u_data.u_macro/clk to 701.3 at u_bank1/u_miss.g_buffer[1].u_line_buffer.victim_tag[5]$_DFF_P_/CLK), limit 120 ps
  FAIL tywyn_l1: flat func setup at SS worst slack -113.2 ps (levels alone: tywyn_bank 13.7 ps, signoff_top_round2 -114.2 ps)
  PASS tywyn_l1: flat func hold at FF worst slack 6.3 ps (levels alone: tywyn_bank 10.1 ps, signoff_top_round2 15.1 ps)

=========================== ======================= ======================= ==============
Own check                   ``1e53b2a``             ``768cfde``             Limit
=========================== ======================= ======================= ==============
bank SLVT                   35.0%                   23.3%                   28%
skew across the hierarchy   131.2 ps                81.4 ps                 120 ps
bank skew                   99.7 ps                 43.0 ps                 60 ps (77.2 ps in release 1.0)
insertion delay             706.5 ps                701.3 ps                646 ps
flat setup at SS            -102.8 ps               -113.2 ps               0
=========================== ======================= ======================= ==============

Sign-off's mutation check of the top, run alone at ``5c46cdc`` (``--only mutants``), caught 24 of 30 and 14 of 20 of the control draw. Its survivors include the release queue's choice of the oldest flagged entry and the bank's release acceptance with ``req_release_ready`` held at 1, besides two response arbiters, the reset synchronizer's test-mode bypass and the data merge's address compare. Of the A0 top's whole run, design, bench, coverage, equiv, rtl, gatesim, crossings, corners and power had passed and slack was OPEN on the listed setup miss when this record was committed.

Not run or not read
-------------------

* The A0 top's whole run (started 12:34) had not ended, and the B0 top's whole run, the device-layer XOR (started 12:50), the hand-off views of both revisions and the B0 own checks, which follow it or read it, had not run or ended when this record was committed.
* Random seeds 4 and 5 of the testbench, which are not in its list, fail the bound's assertion on the mended RTL as on the RTL before it: an acquire of the released line reaches the bank from its port queue one cycle ahead of the release.
* The release queue's limit of 20 releases was measured with trains launched one a cycle; a train with gaps was not built.
