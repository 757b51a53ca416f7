Stale tags, the release-to-grant bound and a new A0 layout
==========================================================

Three mends changed the RTL after release 1.0, so both levels were laid out again from the RTL, signed off again, and B0 was made again on the new A0 databases. The figures below come from one ``make signoff`` in a clean checkout (commit ``1e53b2a``, with the empty HOME of a release run) and from a rehearsal of ``make ci`` in another (same RTL).

Stale tags after a reset
------------------------

``rst_n`` clears the valid flops and not the tag macros, so an invalid way can keep an entry of a line from before the reset. A fill operation wrote its tag into the tag write buffer at the edge at which the lookup one cycle behind it read the macros, while the compare already took the fill's valid bit from the pending update. A release of a line whose old entry sat in the filled way therefore hit twice. In bank 3 the owners ORed to an R3 with a protocol-error event and the line stayed locked. In bank 4 the release wrote its free tag over the line just filled, which was then requested again and read back another line's data. The tag bypass now also takes the tag write that stage M makes in the cycle of the lookup, so every lookup compares the entry that belongs to the valid bit it reads, and no release waits for it.

Release-to-grant bound
----------------------

An acquire of the released line that stage X held (behind releases that free lines, for the tag write buffer, for a fill's replays or for credits that a stopped core held) kept the release behind it. Such an acquire now leaves once on a held-only trial, which is performed only when it parks and takes no credit and no room in the tag write buffer. A release that hands its line over now leaves ahead of held releases of other lines, also from the release slot, whose entries the lock buffer now queries. The request arbiter serves releases in the order in which they came.

=================================================== ======================= =======
Case (testbench, at 0.851 ns, cycles)               A0 before (``741f3b2``) Now
=================================================== ======================= =======
acquire 2, 3, 4 cycles ahead, behind four R2        9, 8, 7                 6, 5, 5
hand-off behind four R2, every bank                 8                       5
later release at the arbiter (core 14's grant)      7                       6
held acquire: tag write buffer, fill, stopped core  7, 10, 37               6, 5, 5
hand-off release in the slot                        7                       6
stale tags in bank 3 and bank 4                     ERR bit 3; refetch      pass
acquire one cycle behind a release of its line (A0) 7                       7
bank throughput in the workload                     0.985                   0.985
=================================================== ======================= =======

The cases run at the end of the locks run, since sign-off takes at most 12 runs. 60 further random seeds and 16 reset seeds pass.

Trials that failed
------------------

* The first bank of the mended RTL stopped at its B0 hook step: the forward's finder found no net computing the input register's acquire decode, its hold or the compare of its line with stage M's, once the held-only trials read those terms apart. The four terms are now kept nets, and the finder finds them on the placed and the routed bank.
* The first ordered arbiter kept a second matrix of 120 flops and a select for each pair. Its top overflowed at global route by about 16,000 after repair (182 at release 1.0), and the router still had 7,900 violations in its sixth pass, so the layout was stopped. The arbiter now keeps its one matrix with one flop an input (top synthesis 53,400 cells, 52,622 at release 1.0 and 60,752 with the second matrix), and the top's global route ended with an overflow of 141.
* Sign-off's design check refused 20 bench runs (at most 12), and its mutants caught 25 of 30 in the bank and 25 of 30 and 13 of 20 at the top. The new cases moved into the locks run, and two directed cases killed the survivors that only hold lookups behind a read miss or a hand-off release (a free-line acquire of another set is granted after 5 cycles behind either).

Layouts and sign-off
--------------------

``make signoff`` ran from 17:14 in a clean checkout of ``1e53b2a`` with an empty HOME, beside the CI rehearsal and a run of the function checks, so its times are longer than the release run's. The tywyn_bank layout stage was reused from a first start of the same checkout (its content stamps match)::

  17:15:18 done bank-final after 0 min
  17:20:18 done bank-parasitics after 5 min
  17:21:29 done bank-eco after 1 min
  17:23:02 done b0-bank after 1 min
  18:01:18 done top-final after 39 min
  18:12:42 done tywyn_bank after 51 min
  18:27:58 FAILED (exit 1) top-parasitics-1 after 26 min
  18:32:16 done top-eco-1 after 4 min
  18:59:01 done top-parasitics-2 after 26 min
  18:59:01 sign-off reads hold met after ECO round 1, so round 2 is not run
  19:03:59 FAILED (exit 1) tywyn_bank_b0 after 100 min
  19:05:28 done b0-top after 1 min
  19:06:33 done equivalence after 1 min
  19:15:19 FAILED (exit 2) equivalence-b0 after 8 min
  19:45:10 done gds-xor after 29 min

The A0 bank ends SIGNOFF OPEN on its die-area goal alone, with setup at SS +2.8 ps and hold at FF +10.1 ps (release 1.0: +5.7 and +10.1)::

  OPEN  goals        0 of 1 items passed, 0 s
  SIGNOFF OPEN tywyn_bank (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The top's global route ended with an overflow of 141. One ECO round mended hold and improved setup::

  [INFO ECO-0032] done: 24 hold and 901 setup endpoint misses before, summed over the scenes, 986 cells added, 230 resized, 0 markers left.
  fail setup/func/SS: -0.1046 ns (at least 0), u_req_xbar.g_bank[7].u_arbiter.g_in_order.waiting[2]$_DFF_P_/QN to u_bank7/req_line[4]; 892 of 30506 endpoints miss, by 17.09 ns in all

===================== ========================= ===================
Top after the ECO     Release 1.0 (``880cf91``) ``1e53b2a``
===================== ========================= ===================
setup at SS           -136.9 ps, 1,771 ends     -104.6 ps, 892 ends
setup TNS at SS       -80.2 ns                  -17.1 ns
hold                  met                       met
global-route overflow 182                       141
top synthesis         52,622 cells              53,400 cells
===================== ========================= ===================

The A0 top's whole run (from 19:05) had not ended when this record was written: after 2 h 17 min its routing check was still running. Of the checks that had ended, slack is OPEN on the listed setup miss and mutants FAIL (25 of 30 and 13 of 20 with the testbench of ``1e53b2a``), and the other 23 pass, DRC, LVS, power, IR drop, equiv, rtl and gatesim among them. The make signoff was stopped there, before the B0 top's whole run.

The A0 equivalence proofs pass at both levels, and the device-layer XOR of A0 and B0 finds no difference (bank: 4 metal and 4 via layers differ, top: 6 and 6).

The B0 bank
-----------

The forward was made on the new A0 bank with 23 spare gates, and its touched nets routed without a marker. Its whole run fails::

  fail setup/func/SS: -0.016317 ns (at least 0), u_pipe.x_input[17]$_DFFE_PP_/QN to u_tags.g_way[2].u_tag.u_macro/addr_in[0]; 39 of 12208 endpoints miss, by 0.2423 ns in all
  fail registers: 630 of 5740 registers' next states differ from the synthesised netlist: u_pipe.credits[0], u_pipe.credits[1], u_pipe.credits[2], u_pipe.event_pulse[2], u_pipe.event_pulse[4] and 625 more
  SIGNOFF FAIL tywyn_bank_b0 (not signed off): 24 passed; failed: equiv, rtl, slack; open: goals

The equivalence tool gives no verdict on the same bank (INCONCLUSIVE after 513 s). The finder took the input register's hold at a gate that layout repair rebuilt (``remap10999``), not at the driver of the kept net, and the ECO lifts that gate's net for all its loads. Which loads differ from the forwarding RTL was not traced. A cut that no other logic can read, such as a kept module around the hold, needs a new A0 layout, so B0 is not signed off on this design, and the B0 top's whole run was not run. The misses are listed in the pending list.

Not run or not read
-------------------

* The own checks (utilization, skews, insertion delay, flat timing, spares, scan shift, four-state) and the hand-off views were not run on these layouts.
* The A0 top's whole run was judged with the testbench of ``1e53b2a``. Its mutants fell one short of both bars; ``make function`` at ``5ed00c0`` passes them at both levels (top: 2 of 2 items), with the two directed cases that kill those survivors.
