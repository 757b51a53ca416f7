Release run of make signoff
===========================

This is the release run of release 1.0. ``make signoff`` ran once in a fresh clone of commit ``880cf91`` with an empty ``build/`` and an empty HOME (``env -i HOME=<empty folder> PATH=$PATH TERM=dumb bash -c 'make signoff'``), from 00:17 to 05:27 (5 h 9 min), alone on the machine but for two timing readings on one thread each and the layout pictures. The pictures ``images/tywyn_bank_release.png`` and ``images/tywyn_l1_release.png`` are of this run's final A0 layouts. The figures of the README's table of targets are taken from it. The whole runs wrote their figures into the clone's ``runs/signoff.csv`` (``--record``), which this commit takes over.

Neither level is signed off. The four whole runs end SIGNOFF OPEN: every check that fails is on the pending list. The project's own checks fail on the listed bank utilization, insertion delay and flat timing, and on the bank's skew, which this run found and which is now listed. ``make signoff`` therefore ends failed, as it must while any part misses.

Parts and times
---------------

The times are those that ``flow/signoff.sh`` printed::

  00:17:34 start synthesis
  00:17:44 done synthesis after 0 min
  00:17:44 start b0-synthesis
  00:17:54 done b0-synthesis after 0 min
  00:17:54 start bank-final
  00:22:46 done bank-final after 4 min
  00:22:46 start bank-parasitics
  00:26:42 done bank-parasitics after 3 min
  00:26:42 start bank-eco
  00:27:24 done bank-eco after 0 min
  00:27:24 start top-final
  00:27:24 start tywyn_bank
  00:27:24 start b0-bank
  00:28:04 done b0-bank after 0 min
  00:28:09 start tywyn_bank_b0
  00:47:59 done top-final after 20 min
  00:47:59 start top-parasitics-1
  00:59:35 done tywyn_bank after 32 min
  01:03:50 FAILED (exit 1) top-parasitics-1 after 15 min
  01:03:50 start top-eco-1
  01:06:27 done top-eco-1 after 2 min
  01:06:27 start top-parasitics-2
  01:21:50 done top-parasitics-2 after 15 min
  01:21:50 sign-off reads hold met after ECO round 1, so round 2 is not run
  01:31:30 done tywyn_bank_b0 after 63 min
  01:31:30 start b0-top
  01:32:30 done b0-top after 1 min
  01:32:30 start tywyn_l1
  01:32:30 start equivalence
  01:33:03 done equivalence after 0 min
  01:33:03 start equivalence-b0
  01:43:49 FAILED (exit 2) equivalence-b0 after 10 min
  01:43:49 start gds-xor
  01:59:11 done gds-xor after 15 min
  03:24:07 done tywyn_l1 after 111 min
  03:24:07 start tywyn_l1_b0
  03:24:07 start handoff-a0
  03:24:37 done handoff-a0 after 0 min
  03:24:37 start own-checks
  03:27:39 FAILED (exit 2) own-checks after 3 min
  05:23:45 done tywyn_l1_b0 after 119 min
  05:23:45 start own-checks-b0
  05:23:45 start handoff-b0
  05:24:16 done handoff-b0 after 0 min
  05:26:44 FAILED (exit 2) own-checks-b0 after 2 min
  make signoff failed: own-checks-b0 equivalence-b0 own-checks
  make: *** [Makefile:49: signoff] Error 1

The layouts of both levels, both banks' whole runs, the top's ECO round and the B0 top took 1 h 15 min. Sign-off read hold met after the first ECO round, so the rounds stopped there. Since commit ``880cf91`` the equivalence proofs and the device-layer XOR run beside the A0 top's whole run, and the A0 hand-off views and own checks beside the B0 top's, so the XOR (15 min), the proofs (11 min) and the A0 own checks (3 min) took no time of their own; the run ended 3 min after the B0 top's whole run. The top's reading before its ECO fails by design: it lists the hold misses that the ECO round then mends. The B0 top's proof fails as listed (below).

The memory left free never fell below 10.3 GB (one sample every 20 s).

Banks
-----

``signoff/tywyn_bank.toml`` and ``signoff/tywyn_bank_b0.toml`` both end SIGNOFF OPEN on the die-area goal alone::

  OPEN  goals        0 of 1 items passed, 0 s
          fail die_area_um2: 22627 (at most 18000)
  SIGNOFF OPEN tywyn_bank (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN tywyn_bank_b0 (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record

Setup at SS is +5.7 ps and hold at FF +10.1 ps in both revisions, power 50.86 mW, IR drop 0.92%, DRC and LVS pass. The B0 bank's frozen check passes (no cell added, removed, resized or moved, 187 nets rerouted), and its forward takes 19 spare gates. Its bench measures the acquire one cycle behind a release of its line at 5 cycles, against 7 in A0.

The bank's skew
---------------

The project's clock-tree check reads 77.2 ps of skew inside the bank at SS without derates, against 60 ps::

  FAIL tywyn_bank: bank skew 77.2 ps over 5747 sinks (202.6 at u_data.g_way[3].u_data.u_macro/clk to 279.8 at u_pipe.skid_input[21]$_DFFE_PP_/CLK, ps at SS without derates, from clk), limit 60 ps

The bank of the run record "Bank clock skew" met it with 59.3 ps; this bank's spares at the B0 forward's hook points and its changed reserve came later, and its skew was not read before this run. A reading of the release bank's clock pins with sign-off's extraction (a script of the session, not committed) gives the cause. The eight SRAM clock pins arrive at 202.6 to 231.9 ps, the way-3 data macro 15 ps ahead of the other seven. The registers arrive at 232.8 to 279.8 ps, and the 991 registers later than 265 ps stand behind clock gates (the leaf nets of the gated trees, 28 and fewer registers each). The gated trees are about 20 ps later than the free ones, and the early macro adds the rest. The clock step aims the SRAM clocks 30 ps ahead of the registers' median on purpose, and it took the way-3 data macro's clock from a net three levels up the tree rather than from a leaf::

  [INFO FLW-0918] SRAM clock u_data.g_way\[3\].u_data.u_macro from clknet_3_4__f_clk, 242.4 ps.
  [INFO FLW-0915] SRAM leaf buffers moved: 8 of 8, aim 243.4 ps, registers' median 273.4 ps, buffers removed 0.
  [WARNING CTS-0927] clk reaches a clock gate or divider 117.7 ps before its last register. Reports count that as skew; it passes -max_skew.

So the macros' lead alone takes half of the 60 ps. The fix belongs to the bank's clock step: balance the gated trees against the free leaves, and hold the way-3 macro's clock to the other macros'. Sign-off's own clock check of the bank passes, with a skew of 45.6 ps, since it counts registers alone. The miss is listed as ``tywyn_bank_skew``.

Top layout and ECO
------------------

The routed top, before its ECO, read by sign-off::

  fail hold/func/FF: -0.00395 ns (at least 0), mu_in_data[44] to u_fill_evict_merge.u_in_slice.spare_data[45]$_DFF_P_/D; 4 of 30244 endpoints miss
  fail setup/shift/SS: -0.015157 ns (at least 0), rst_n to u_ahb_regs.u_pin_reset_sync.stage[0]$_DFF_P_/D; 1 of 30249 endpoints miss
  fail hold/shift/FF: -0.011257 ns (at least 0), rst_n to u_reset_sync.u_sync.stage[0]$_DFF_P_/D; 5 of 30245 endpoints miss
  fail setup/func/SS: -0.14418 ns (at least 0), g_port[14].u_port.head_release[4]$_DFFE_PP_/QN to u_bank4/req_wdata[15]; 1759 of 30250 endpoints miss

The ECO round added 302 cells and resized 31, with no marker left after its detailed routing::

  [INFO ECO-0020] after func_SS      setup 1788 missed, worst  -134.42 ps; hold    0 missed, worst    26.48 ps
  [INFO ECO-0020] after func_FF      setup    0 missed, worst   112.05 ps; hold    0 missed, worst     6.03 ps
  [INFO ECO-0020] after shift_SS     setup    0 missed, worst     4.04 ps; hold    0 missed, worst    26.48 ps
  [INFO ECO-0032] done: 14 hold and 1791 setup endpoint misses before, summed over the scenes, 302 cells added, 31 resized, 0 markers left.

Sign-off then read hold met in every mode and corner (+3.8 ps at FF) and setup at SS of -136.9 ps at 1,771 endpoints, on the request crossbar.

Before the whole runs, the clock arrivals of the 9,091 registers on the top's port paths were read on the routed top with sign-off's extraction at SS (derates included, the same script). The latest stood 39.0 ps after their mean and the earliest 29.5 ps before it, against the 42.55 ps that sign-off allows. The 16 ports' entry registers differ by port: those of ports 10 and 11 arrive about 30 ps after the others, on the leaves of their gated trees. The whole run's clock check then passed with a port skew of 34.6 ps.

A0 top
------

``signoff run signoff/tywyn_l1.toml --record -j 12`` ran from 01:32 to 03:24 (111 min) and ended SIGNOFF OPEN::

  OPEN  slack        53 of 54 items passed, 1284 s
          fail setup/func/SS: -0.13694 ns (at least 0), g_port[14].u_port.head_release[4]$_DFFE_PP_/QN to u_bank4/req_wdata[62]; 1771 of 30250 endpoints miss, by 80.15 ns in all
  PASS  drc          3 of 3 items passed, 3738 s
  PASS  clocks       24 of 24 items passed, 4268 s
  PASS  power        4 of 4 items passed, 4320 s
  PASS  lvs          7 of 7 items passed, 4546 s
  PASS  ir           2 of 2 items passed, 4939 s
  PASS  routing      5 of 5 items passed, 6684 s
  OPEN  levels       0 of 1 items passed, 0 s
  OPEN  goals        2 of 3 items passed, 0 s
          fail die_area_um2: 3.1592e+05 (at most 2.3e+05)
  SIGNOFF OPEN tywyn_l1 (not signed off): 25 passed; open: slack, levels, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

Hold is met at every corner (+3.8 ps at FF), the setup of the test modes at SS by +3.5 ps. Power is 472.3 mW, IR drop 0.92%, clock latency 670.3 ps and port skew 34.6 ps at SS.

B0 top
------

``signoff run signoff/tywyn_l1_b0.toml --record -j 12`` ran from 03:24 to 05:24 (119 min), on the B0 bank's views, and ended SIGNOFF OPEN on the same items as the A0 top::

  PASS  frozen       6 of 6 items passed, 518 s
  OPEN  slack        53 of 54 items passed, 1368 s
          fail setup/func/SS: -0.13692 ns (at least 0), g_port[14].u_port.head_release[4]$_DFFE_PP_/QN to u_bank4/req_wdata[62]; 1771 of 30252 endpoints miss, by 80.16 ns in all
  PASS  drc          3 of 3 items passed, 4071 s
  PASS  clocks       24 of 24 items passed, 4928 s
  PASS  ir           2 of 2 items passed, 5260 s
  SIGNOFF OPEN tywyn_l1_b0 (not signed off): 26 passed; open: slack, levels, goals; not applicable: lock, antenna, rebuilt, faults, record

The refusal bit's ECO took 17 spare gates and 2 spare flops and rerouted 56 nets; no cell was added, removed, resized or moved. The bench reads the bit set (1) after a refusal and clear (0) after a write of 1 over AHB-Lite. Hold at FF is +2.7 ps, power 472.3 mW, IR drop 0.92%, port skew 34.6 ps.

Own checks, proofs, XOR and hand-off views
------------------------------------------

The A0 own checks::

  FAIL tywyn_bank: utilization 48.73% (10868 um2 of cells, taps and macros, of which 5969 um2 macros, over a core of 22303 um2), target 62% (61% to 62%)
  PASS tywyn_l1: 10 channels between macros, 6 plain, widest plain 6.048 um, limit 12 um
  PASS tywyn_l1: SLVT 26.78% (29684 of 110843 standard cells, 3387 spares counted, 451987 fill, decap and tap cells left out), limit 28%
  PASS tywyn_bank: spares 2.51% (825 free of 825 named ^spare_, of 32912 instances), at least 2%
  PASS tywyn_l1: spares 2.78% (3081 free of 3081 named ^spare_, of 110851 instances), at least 2%
  FAIL tywyn_bank: bank skew 77.2 ps over 5747 sinks (...), limit 60 ps
  FAIL tywyn_l1: insertion delay 737.1 ps at SS without derates, from clk to u_bank1/u_pipe.skid_input[21]$_DFFE_PP_/CLK, limit 646 ps
  PASS tywyn_l1: skew across the hierarchy 103.7 ps over 59984 sinks (...), limit 120 ps
  FAIL tywyn_l1: flat func setup at SS worst slack -132.5 ps (levels alone: tywyn_bank 5.7 ps, tywyn_l1 -136.9 ps)
  FAIL tywyn_l1: flat func hold at FF worst slack -0.9 ps (levels alone: tywyn_bank 10.1 ps, tywyn_l1 3.8 ps)
  PASS scan shift: 19 chains, 59984 flops in all, 256 pattern bits checked on each, in 7251 cycles
  PASS four-state: no control output unknown in 791 samples after each reset (power-on, rst_n alone, hresetn alone, both), with 72 core responses, 48 link beats and 6 AHB transfers
  FAIL own checks: check-utilization check-clock-tree check-flat-timing

The skew inside each bank instance at the top is the bank's 77.2 ps; the flat hold at FF fails by 0.9 ps in every mode, where each level alone meets it, since the flat check takes its input budgets' reference from the registers of both levels.

The B0 own checks give the same figures and the same three failures, with the spares that B0 leaves::

  PASS tywyn_bank: spares 2.45% (806 free of 825 named ^spare_, of 32912 instances), at least 2%
  PASS tywyn_l1: spares 2.76% (3062 free of 3081 named ^spare_, of 110851 instances), at least 2%
  FAIL tywyn_l1: flat func hold at FF worst slack -0.9 ps (levels alone: tywyn_bank_b0 10.1 ps, tywyn_l1_b0 2.7 ps)
  FAIL own checks: check-utilization check-clock-tree check-flat-timing

Equivalence: both final A0 netlists are equivalent to the RTL, and the B0 bank to the forwarding RTL. The B0 top's proof ends without a verdict, as listed::

  Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset, which may be hresetn=0: ...
  tywyn_l1 final: exit 2 after 619 s

The device-layer XOR of A0 and B0::

  PASS tywyn_bank: no device layer differs between A0 and B0, 4 metal and 4 via layers differ
  PASS tywyn_l1: no device layer differs between A0 and B0, 5 metal and 5 via layers differ

The hand-off views of both revisions were built in 30 s each (``make handoff REVISIONS=a0`` and ``REVISIONS=b0``), each level's folder with its manifest. The top's Liberty of each corner came from a session of its own on the final database, with that corner's bank view and sign-off's extraction of the whole run.

Figures before and after
------------------------

=============================== ===================================== =======================
Figure                          Rehearsal of ``dd34872`` (trial bank) Release run
=============================== ===================================== =======================
Bank setup at SS, hold at FF    +5.7 ps, +10.1 ps (bank of 6020bba)   +5.7 ps, +10.1 ps
Top setup at SS, routed         -189.8 ps (1,863)                     -144.2 ps (1,759)
Top setup at SS, after ECO      -102.9 ps (1,841), 2 rounds           -136.9 ps (1,771), 1 round
Top hold at FF, after ECO       +17.5 ps                              +3.8 ps
Top port skew                   44.5 ps, fail                         34.6 ps, pass
Top power, IR drop              472.3 mW, 0.86%                       472.3 mW, 0.92%
Insertion delay                 720.8 ps (layout of the round before) 737.1 ps
Skew in the bank                59.3 ps (bank of the round before)    77.2 ps
Time to the tops' whole runs    1 h 18 min                            1 h 15 min
=============================== ===================================== =======================

The rounds stop at the first round after which sign-off reads hold met, so this top had one ECO round, where the rehearsal's had two; its setup is 34 ps worse than the rehearsal's after two rounds, on a routed top that started 46 ps better.

Not run or not met
------------------

- No level is signed off: setup at SS on the top's request crossbar, the die-area goals of both levels, and with them the top's levels check, are open.
- The own checks fail on the bank's utilization, the bank's skew (new), the insertion delay and flat timing, all listed.
- The B0 top's equivalence proof gives no verdict; sign-off's own equiv and rtl checks of the B0 top stand for it.
- The port-register reading and the bank's clock-pin reading above come from a script of the session, which is not part of the project.
