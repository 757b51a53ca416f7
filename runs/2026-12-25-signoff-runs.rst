Sign-off runs of this round
===========================

Three sets of sign-off runs were made in this round: the whole run of the B0 top that the round before could not finish, a rehearsal of the new ``make signoff`` from a clean checkout of commit ``dd34872``, and the whole runs of the bank of commit ``6020bba`` (trial 6 of the run record "B0 reserve in the A0 bank") in both revisions. None of them is the release run: the bank of the rehearsal is trial 4, whose B0 is not equal to the patched RTL, and the bank of ``6020bba`` has not yet had a top laid out on its views.

B0 top on the final A0 top of the round before
----------------------------------------------

``signoff run signoff/tywyn_l1_b0.toml --record -j 8`` on the B0 top of the run record "B0 refusal bit on the routed top" ran from 17:32 to 19:18 (1 h 46 min), alone but for layout trials of the bank. It is the first whole run of the B0 top::

  PASS  frozen       6 of 6 items passed, 458 s
  ERROR power        0 of 1 items passed, 1150 s
          error run: power.workload is plusargs, or one of the bench's runs: test=workload,revision=1, test=locks,revision=1, ...
  ERROR ir           0 of 1 items passed, 1150 s
  OPEN  slack        49 of 54 items passed, 1330 s
          fail setup/func/SS: -0.11397 ns (at least 0), g_port[1].u_port.head_release[7]$_DFFE_PP_/QN to u_bank7/req_line[13]; 1727 of 30252 endpoints miss
          fail min_period/func/SS: -0.045565 ns (at least 0), u_bank0/clk; 8 of 8 endpoints miss
  PASS  lvs          7 of 7 items passed, 1576 s
  PASS  mutants      2 of 2 items passed, 3373 s
  PASS  drc          3 of 3 items passed, 6261 s
          note: the deck ran on 648 of the die's 3240 windows; --seed draws others
  PASS  routing      5 of 5 items passed, 6387 s
  OPEN  levels       0 of 1 items passed, 0 s
  OPEN  goals        4 of 5 items passed, 0 s
  SIGNOFF FAIL tywyn_l1_b0 (not signed off): 24 passed; failed: power, ir; open: slack, levels, goals; not applicable: lock, antenna, rebuilt, faults, record

The other passing checks are size, structure, placement, coverage, bench (the refusal bit set 1 and cleared 0 over AHB-Lite), equiv, design, crossings, rtl, grid, macros, gatesim, parasitics, electrical, corners, exceptions, clocks, constrained and sdc. Power and IR drop stopped with an error: the configuration shared by both revisions named the bench's run ``test=workload``, which the B0 bench, whose runs all carry ``revision=1``, does not have. Each top configuration now names its own workload run (commit ``5c3184c``), and ``signoff run signoff/tywyn_l1_b0.toml --only power,ir -j 2`` on the same layout gave::

  PASS  power        4 of 4 items passed, 537 s
  PASS  ir           2 of 2 items passed, 1482 s
  figures: power_mw=471.34

The open slack items are the A0 top's request crossbar and the B0 bank's minimum period at its clock pin, which came from that B0 bank's setup miss; the bank of ``6020bba`` closes the latter (below). Levels is open because the B0 bank's whole run was, and the die-area goal is the A0 outline's. The memory left free never fell below 12.1 GB (one sample every 20 s, the sign-off process at up to 16.4 GB).

Rehearsal of make signoff from a clean checkout
-----------------------------------------------

``make signoff`` now runs ``flow/signoff.sh``. It was run in a fresh clone of commit ``dd34872`` with an empty ``build/`` and an empty HOME, from 19:31; the times are those that the script prints::

  19:31:12 start synthesis                     done after 0 min
  19:31:33 start bank-final                    done after 5 min
  19:36:42 start bank-parasitics               done after 3 min
  19:40:33 start bank-eco                      done after 0 min
  19:41:13 start top-final, b0-bank, tywyn_bank
  19:42:00 start tywyn_bank_b0
  19:58:23 done top-final after 17 min
  20:13:28 FAILED (exit 1) top-parasitics-1 after 15 min
  20:15:05 FAILED (exit 1) tywyn_bank after 33 min
  20:16:30 done top-eco-1 after 3 min
  20:18:05 FAILED (exit 1) tywyn_bank_b0 after 36 min
  20:31:31 done top-parasitics-2 after 15 min
  20:34:05 done top-eco-2 after 2 min
  20:48:45 FAILED (exit 1) top-parasitics-3 after 14 min
  20:48:45 sign-off reads hold met after ECO round 2, so round 3 is not run
  20:49:44 done b0-top after 0 min
  20:49:44 start tywyn_l1

The layouts of both levels, both banks' whole runs, the top's two ECO rounds and the B0 top took 1 h 18 min. The failures of the sign-off parts before the tops' whole runs are expected: a reading of the routed top before its ECO fails on its hold misses, and the last reading on the pending row of the hold that it no longer misses.

The A0 bank's whole run passed every check but two: ``record``, since the bank's figures had moved from those of ``runs/signoff.csv`` (cell area 5,134.6 against 4,898.7 um2, wire length 3.402e+05 against 3.272e+05 um, and three bench figures not yet recorded), and its die-area goal, which is listed. ``make signoff`` now records the whole runs' figures (``--record``, commit ``4348e20``). The B0 bank's whole run failed rtl, equiv and gate-level simulation: this bank is trial 4 of the run record "B0 reserve in the A0 bank", whose B0 differs from the forwarding RTL in 526 registers. That run is why the bank of ``6020bba`` gave up the wider reserve.

The top, laid out on that bank's views::

  routed      setup SS -189.8 ps (1,863 endpoints); hold FF -32.7 ps (946), TT -25.0 ps (105), SS -17.1 ps (17): core inputs and rst_n
  ECO round 1 setup SS -106.7 ps (1,846); hold FF -0.13 ps (2 endpoints)
  ECO round 2 setup SS -102.9 ps (1,841), u_bank0/rsp_core[1] to u_bank3/rsp_ready; hold met, +17.5 ps

The ECO's first round resized 750 cells and added 2,251, which took setup from -189.8 to -106.7 ps. After the second round hold meets in every mode and corner, so the loop of ``flow/signoff.sh`` ran no third round, and the pending rows of hold at FF of both tops leave the list. Setup at SS is 11 ps better than on the final top of the round before and the worst path is now a response path, but the routed top before the ECO was 49 ps worse: the top's layout varies with the banks' views.

The A0 top's whole run (``signoff run signoff/tywyn_l1.toml -j 12``, with the pending list of ``dd34872``) took 110 min, against 106 min for the B0 top's at 8 jobs, so more jobs do not shorten it; its routing check ended last (6,598 s). The memory left free never fell below 13.8 GB, with the bank's whole runs of the next section beside it, but one sign-off process reached 28 GB, so the tops' whole runs stay one at a time::

  FAIL  slack        53 of 55 items passed, 1400 s
          fail pending/hold/*/FF: nothing fails under the pending row tywyn_l1:slack:hold/*/FF: remove the row
          fail setup/func/SS: -0.10289 ns (at least 0), u_bank0/rsp_core[1] to u_bank3/rsp_ready; 1841 of 30249 endpoints miss
  PASS  drc          3 of 3 items passed, 3708 s
  FAIL  clocks       23 of 24 items passed, 4253 s
          fail port_skew/func/SS/clk: 0.044494 ns (at most 0.04255), g_port[3].u_port.g_entry[2].wdata[41]$_DFF_P_/CLK at 0.6678, mean 0.6233; 17 of 9091 port registers over
  PASS  ir           2 of 2 items passed, 4292 s
  PASS  lvs          7 of 7 items passed, 4749 s
  PASS  routing      5 of 5 items passed, 6598 s
  OPEN  levels       0 of 1 items passed, 0 s
  OPEN  goals        2 of 3 items passed, 0 s
  FAIL  record       31 of 32 items passed, 0 s
          fail hold_slack_ns: 0.017486, recorded as -0.00386 (within 0.017)
  SIGNOFF FAIL tywyn_l1 (not signed off): 24 passed; failed: slack, clocks, record; open: levels, goals; not applicable: lock, frozen, antenna, rebuilt, faults

Static IR drop is 0.86% on VDD and 0.85% on VSS, power 472.3 mW. Two of the failures are of the pending list and the record, which follow the layout (the hold row, now gone, and a hold figure that improved); the third is new: the port registers' clock arrivals spread 44.5 ps at SS against the 42.55 ps that the port budgets allow, at 17 of 9,091 port registers, where the top of the round before met it. It is not in the pending list, since it was seen only on the views of the trial bank; the release run will show whether the top of this commit's bank meets it. The rehearsal was stopped at 22:40, when the B0 top's whole run had started on the B0 bank of trial 4, which is not equal to its RTL.

The bank of 6020bba in both revisions
-------------------------------------

``signoff run signoff/tywyn_bank.toml --record -j 3``, then ``signoff run signoff/tywyn_bank_b0.toml --record -j 3``, in the work tree of trial 6 (its layout files equal those of ``6020bba`` but for a comment), from 21:06 to 22:31, beside the rehearsal's top whole run::

  SIGNOFF OPEN tywyn_bank (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  figures: ... bench_acquire_after_release_cycles=7 ... cell_area_um2=4820.7 wire_length_um=3.275e+05 power_mw=50.859 ... setup_slack_ns=0.005688 hold_slack_ns=0.010087

  PASS  frozen       7 of 7 items passed, 99 s
  PASS  equiv        6 of 6 items passed, 105 s
  PASS  rtl          7 of 7 items passed, 880 s
  PASS  slack        54 of 54 items passed, 1013 s
  PASS  drc          3 of 3 items passed, 1874 s
  PASS  gatesim      24 of 24 items passed, 1886 s
  PASS  mutants      2 of 2 items passed, 2414 s
  OPEN  goals        6 of 7 items passed, 0 s
          fail die_area_um2: 22627 (at most 18000) [open: ... B0 keeps the outline of the A0 bank, whose own row gives the reason]
  SIGNOFF OPEN tywyn_bank_b0 (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record
  figures: ... bench_acquire_after_release_cycles=5 ... setup_slack_ns=0.005662 hold_slack_ns=0.010087

Both revisions of the bank now miss only the die-area goal. B0 meets setup at SS by 5.7 ps and hold at FF by 10.1 ps, is equal to the forwarding RTL (equiv, rtl, gate-level simulation), keeps the A0 placement and base layers (frozen), and gives an acquire one cycle behind a release of its line in 5 cycles against A0's 7. Both runs wrote their figures into ``runs/signoff.csv``. The own spare check counts 825 free spares of 32,912 instances in A0 (2.51%) and 806 in B0 (2.45%), with 59 AO22 and 55 inverters of SLVT left within 20 um of the lock buffer. The B0 pending rows of setup at SS and of the B0 top's minimum period at the bank's clock pin, which followed from it, left the list with this bank.

Not done or not checked
-----------------------

- No run of this round is the release run of ``make signoff``; the rehearsal was stopped when the B0 top's whole run began, and its bank is not the bank of this commit.
- The port-skew miss of the rehearsal's top (44.5 ps against 42.55 ps at SS) has no pending row and no fix yet.
- The top has not been laid out on the views of the bank of ``6020bba``.
- The own checks, the hand-off views, the XOR and the equivalence proofs of ``make signoff`` were not reached in the rehearsal.
