Runs
====

One row a run that decided something. Timing is setup at SS and hold at FF in functional mode, in picoseconds. Placement-stage figures use ideal clocks and estimated wires unless the stage is the clock tree. Each row's record gives the reports it was read from.

========================================= ============= ========= ========= ======== ============ ========= ====================== ==============================
Run                                       Stage reached WNS (ps)  TNS (ns)  Hold     Overflow     DRC       Area                   Record
========================================= ============= ========= ========= ======== ============ ========= ====================== ==============================
bank first synthesis, 32 entries          synthesis     -9        n/a       n/a      n/a          n/a       26,609 cells           `first synthesis`_
bank synthesis, 15 entries                synthesis     met       0         n/a      n/a          n/a       20,350 cells           `first synthesis`_
top synthesis, banks as black boxes       synthesis     +20       0         n/a      n/a          n/a       52,939 cells           `first synthesis`_
bank trial placement                      clock tree    +11.3     0         +10.0    n/a          n/a       22,619 cells, 52%      `bank trial placement`_
top trial placement                       clock tree    -265.4    -79.1     +10.6    318,161      n/a       about 52,000 cells     `top trial placement`_
CI rehearsal f7228f1, top                 placement     -496.4    -431.8    n/a      n/a          n/a       top placed, bank CTS   `CI rehearsal`_
CI rehearsal e7e90c6, top                 placement     -248.3    n/a       n/a      n/a          n/a       top placed, bank CTS   `CI rehearsal`_
B0 ECO trial, forwarding, routed bank     eco, routed   -488.9    -176.6    n/a      n/a          1         19 spare gates         `B0 ECO trial`_
B0 ECO trial, refusal bit, placed top     eco, placed   -252.7    n/a       n/a      n/a          n/a       16 gates, 2 flops      `B0 ECO trial`_
release chains, before the write-back     bench         n/a       n/a       n/a      n/a          n/a       locks: 11 errors       `release chains`_
release chains, owner write-back          bench         n/a       n/a       n/a      n/a          n/a       12 runs pass           `release chains`_
crossings, placed top of e7e90c6          logic checks  n/a       n/a       n/a      n/a          n/a       crossings 10 of 11     `crossings`_
bank routed, 151.8 x 146.9 um             GDS, sign-off -124.7    -10.5     +9.2     0            0         31,916 cells, 47.7%    `bank routed`_
top routed, 794.9 x 397.4 um              GDS, sign-off -199.6    -74.4     -14.7    143          0         114,095 cells          `top routed`_
make signoff, clean checkout of 2b48ef5   both levels   -199.6    -74.4     -14.7    143          0         2 h 31 min             `clean make signoff`_
top grid, port buffers, d0cd077           GDS, sign-off -215.0    -150.8    -10.1    447          0         121,690 cells          `top grid`_
top path breakdown, d0cd077               analysis      -215.0    n/a       n/a      n/a          n/a       34,812 hold buffers    `top path breakdown`_
bank outline trials, square bank          global route  -222.5    n/a       +7.5     1,488/1,413  0         17,642 um2 die         `bank outline`_
bank of 9172d3a, stage-E RTL              GDS, slack    +9.0      0         -2.6     0            0         34,052 cells, 49.0%    `bank outline`_
top of 9172d3a                            GDS, slack    -220.8    -216.2    -49.0    n/a          0         18,188 tree hold bufs  `bank outline`_
bank timing ECO, sign-off parasitics      eco, slack    -63.8     -12.3     +10.1    n/a          0         14 cells, 1 resized    `timing ECO`_
registered ready inputs, bank             synthesis     -88       n/a       n/a      n/a          n/a       24,969 cells           `registered ready`_
trunk and grid on the stage-E bank        GDS, slack    -257.3    -69.6     -1.1     n/a          0         37,655 hold bufs       `routed levels`_
bank clock skew, SRAM leaf choice         GDS           +0.1      n/a       +6.1     n/a          0         skew 92.3 ps           `bank clock skew`_
bank clock skew, candidate                GDS           -34.3     n/a       +10.1    n/a          0         skew 48.6 ps           `bank clock skew`_
bank of the registered ready inputs       whole run     +0.3      0         +10.0    0            pass      33,435 cells, 49.1%    `routed levels`_
top of the registered ready inputs        GDS, slack    -141.1    -64.8     -28.9    58           n/a       21,516 hold bufs       `routed levels`_
top after the timing ECO                  whole run     -117.8    -63.7     -6.7     n/a          pass      848 cells added        `routed levels`_
B0 bank, forwarding on the A0 bank        whole run     -38.3     -0.26     +10.0    n/a          pass      19 spare gates         `B0 bank`_
top ECO round 1, margin 15 ps              eco, slack    -118.1    n/a       -1.8     n/a          n/a       1,558 cells added      `top ECO rounds`_
top ECO round 2                           whole run     -114.1    -63.6     -3.9     n/a          pass      24 cells added         `top ECO rounds`_
B0 top, refusal bit on the final A0 top   parts         -114.0    -63.7     -3.7     n/a          n/a       19 spare cells         `B0 top`_
CI in check groups, 4dc83ae               layout, parts n/a       n/a       n/a      n/a          n/a       GDS of both in 48 min  `CI groups`_
B0 reserve trial 1, every pipeline reg    route         n/a       n/a       n/a      3,540        3 markers n/a                    `B0 reserve`_
B0 reserve trial 2, forward's groups      GDS, slack    -4.3      n/a       +8.9     n/a          n/a       B0 -21.8 ps            `B0 reserve`_
B0 reserve trial 3, hook spares of 10     GDS, slack    +5.7      0         +7.3     n/a          n/a       B0 -6.1 ps             `B0 reserve`_
B0 reserve trial 4, hook spares of 15     GDS, slack    +1.6      0         +8.6     n/a          n/a       B0 differs from RTL    `B0 reserve`_
B0 reserve trial 5, hook drivers kept     GDS, slack    +9.7      0         n/a      n/a          n/a       B0 differs from RTL    `B0 reserve`_
B0 reserve trial 6, hook spares alone     GDS, slack    +5.7      0         +5.1     n/a          n/a       B0 +5.7 ps, equal      `B0 reserve`_
top ECO round 3                           eco, slack    -115.0    -63.3     +15.0    n/a          n/a       3 cells added          `top ECO round 3`_
B0 top, first whole run                   whole run     -114.0    -63.7     -3.7     n/a          pass      power, IR: config err  `signoff runs`_
make signoff rehearsal, dd34872           top whole run -102.9    -73.5     +17.5    n/a          pass      1 h 18 min to tops     `signoff runs`_
bank of 6020bba, A0 and B0                whole runs    +5.7      0         +10.1    n/a          pass      both OPEN, die area    `signoff runs`_
release run 880cf91, A0 bank              whole run     +5.7      0         +10.1    152          pass      OPEN: die area         `release run`_
release run 880cf91, B0 bank              whole run     +5.7      0         +10.1    n/a          pass      OPEN: die area         `release run`_
release run 880cf91, A0 top               whole run     -136.9    -80.2     +3.8     182          pass      OPEN: setup, area      `release run`_
release run 880cf91, B0 top               whole run     -136.9    -80.2     +2.7     n/a          pass      OPEN: setup, area      `release run`_
top with a second arbiter matrix          global route  -200.1    -83.8     n/a      16,952       n/a       60,752 cells, stopped  `mends`_
mended bank 1e53b2a, A0                   whole run     +2.8      0         +10.1    n/a          pass      OPEN: die area         `mends`_
mended bank 1e53b2a, B0                   whole run     -16.3     -0.2      +10.1    n/a          pass      FAIL: equiv, rtl       `mends`_
mended top 1e53b2a, A0, ECO round 1       whole run     -104.6    -17.1     met      141          pass      unended; mutants FAIL  `mends`_
CI rehearsal 1e53b2a, routed top          routed, slack -153.8    -61.1     -41.1    n/a          n/a       OPEN: listed misses    `mends`_
B0 bank on 1e53b2a, lock-bit loads        whole run     +2.8      0         +10.1    n/a          pass      OPEN: die area         `B0 lock loads`_
mended top 1e53b2a, A0, ECO round 1       whole run     -104.6    -17.1     +17.5    141          pass      OPEN: setup, area      `B0 lock loads`_
release queue trial bank, refined spares  GDS, slack    +12.5     0         +7.9     n/a          n/a       B0 -66.8 to -8.1 ps    `release queue`_
release queue trial bank, 30 ps reserve   GDS, slack    +6.2      0         +9.2     n/a          n/a       B0 +6.2 ps, skew 77.4  `release queue`_
make signoff 768cfde, A0 bank             whole run     +13.7     0         +10.1    n/a          pass      FAIL: mutants 80%      `release queue`_
make signoff 768cfde, B0 bank             whole run     +12.9     0         +10.1    n/a          pass      FAIL: mutants 80%      `release queue`_
make signoff 768cfde, A0 top, ECO 1       eco, slack    -114.2    -63.6     +15.1    n/a          n/a       whole run unended      `release queue`_
mutants alone at f771c1a, banks and top   mutants       n/a       n/a       n/a      n/a          n/a       26 of 30 each          `top signoff`_
A0 top of 768cfde                         whole run     -114.2    -63.6     +15.1    n/a          pass      FAIL: slew, mutants    `top signoff`_
B0 top of 768cfde, chosen checks          parts         -113.9    -60.4     +14.4    n/a          n/a       LVS, frozen, equiv ok  `top signoff`_
slew ECO as round 2 on the A0 top, trial  eco, slack    -101.8    -63.1     +14.4    n/a          n/a       electrical 19 of 19    `top signoff`_
A0 bank of 768cfde, testbench f771c1a     whole run     +13.7     0         +10.1    n/a          pass      OPEN: die area         `eco rounds`_
B0 bank of 768cfde, testbench f771c1a     whole run     +12.9     0         +10.1    n/a          pass      OPEN: die area         `eco rounds`_
A0 top, ECO round 1 with slew ECO         eco, slack    -114.0    -63.8     +14.3    n/a          n/a       electrical 19 of 19    `eco rounds`_
A0 top, ECO round 2                       whole run     -101.4    -63.4     +14.1    n/a          pass      OPEN: setup, area      `eco rounds`_
B0 top on the A0 top of ECO round 2        whole run     -101.5    -59.9     +14.1    n/a          pass      OPEN: setup, area      `eco rounds`_
========================================= ============= ========= ========= ======== ============ ========= ====================== ==============================

.. _first synthesis: 2026-12-23-first-synthesis.rst
.. _bank trial placement: 2026-12-24-bank-trial-placement.rst
.. _top trial placement: 2026-12-24-top-trial-placement.rst
.. _CI rehearsal: 2026-12-24-ci-rehearsal.rst
.. _B0 ECO trial: 2026-12-24-b0-eco-trial.rst
.. _release chains: 2026-12-24-release-chain.rst
.. _crossings: 2026-12-24-crossings.rst
.. _bank routed: 2026-12-24-bank-routed.rst
.. _top routed: 2026-12-24-top-routed.rst
.. _clean make signoff: 2026-12-24-clean-signoff.rst
.. _top grid: 2026-12-24-top-grid.rst
.. _top path breakdown: 2026-12-24-top-path-breakdown.rst
.. _bank outline: 2026-12-24-bank-outline.rst
.. _timing ECO: 2026-12-25-timing-eco.rst
.. _registered ready: 2026-12-25-registered-ready.rst
.. _routed levels: 2026-12-25-registered-ready-routed.rst
.. _bank clock skew: 2026-12-25-bank-clock-skew.rst
.. _B0 bank: 2026-12-25-b0-bank.rst
.. _top ECO rounds: 2026-12-25-top-eco-rounds.rst
.. _B0 top: 2026-12-25-b0-top.rst
.. _CI groups: 2026-12-25-ci-groups.rst
.. _B0 reserve: 2026-12-25-b0-reserve.rst
.. _top ECO round 3: 2026-12-25-top-eco-round3.rst
.. _signoff runs: 2026-12-25-signoff-runs.rst
.. _release run: 2026-12-26-release.rst
.. _mends: 2026-12-26-mends.rst
.. _B0 lock loads: 2026-12-27-b0-lock-loads.rst
.. _release queue: 2026-12-27-release-queue.rst

.. _top signoff: 2026-12-27-top-signoff.rst
.. _eco rounds: 2026-12-28-eco-rounds.rst
