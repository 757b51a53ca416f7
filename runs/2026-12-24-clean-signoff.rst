make signoff from a clean checkout
==================================

``make signoff`` was run in a fresh clone of commit 2b48ef5 (RTL of a61ba04), with an empty ``build/`` and an empty HOME, at three threads a flow. It synthesized both levels, laid out the bank and then the top with the bank's routed views to GDS, built the hand-off views, made the whole sign-off run of each level, the project's own checks and the equivalence proofs. It ran from 11:04 to 13:35 (2 h 31 min) and ended with ``make signoff failed: own-checks``, as it should while own checks miss.

The bank's DEF and netlist came out byte for byte the same as those of the checkout that the earlier run records were made from (the GDS differs only in its time stamps), and every sign-off figure of both levels equals that of the earlier whole runs, so `bank routed`_ and `top routed`_ describe these layouts too.

Lines from the run::

  SIGNOFF OPEN tywyn_bank (not signed off): 26 passed; open: slack; not applicable: lock, frozen,
          antenna, rebuilt, levels, goals, faults
  OPEN  electrical   18 of 19 items passed
  OPEN  slack        47 of 54 items passed
  OPEN  clocks       21 of 24 items passed
  OPEN  ir           0 of 2 items passed
  OPEN  levels       0 of 1 items passed
  SIGNOFF OPEN tywyn_l1 (not signed off): 24 passed; open: ir, slack, clocks, electrical, levels;
          not applicable: lock, frozen, antenna, rebuilt, faults
  FAIL own checks: check-utilization check-clock-tree check-flat-timing
  tywyn_bank final: exit 0 after 4 s
  tywyn_l1 final: exit 0 after 13 s
  make signoff failed: own-checks

The top's verdict is OPEN rather than the earlier FAIL only because its IR drop and port skew misses had been listed in signoff/pending after the earlier run; the figures are the same (setup at SS -199.6 ps, hold at FF -14.7 ps, drop 3.45%, port skew 46.9 ps at FF).

Own checks of the run:

============================ ============== ====================== ========================
Check                        Limit          Bank                   Top
============================ ============== ====================== ========================
Utilization                  62%            47.66%, fail
Plain channels               12 um          4.272 um, pass         6.048 um, pass
SLVT share                   28%            23.50%, pass           26.86%, pass
Spare cells                  2%             2.47%, pass            2.59%, pass
Skew in a bank               60 ps          62.0 ps, fail          62.1 ps in each bank, fail
Insertion delay              646 ps                                679.3 ps, fail
Skew across the hierarchy    120 ps                                130.4 ps, fail
Flat timing, func            slack >= 0                            setup SS -224.6 ps, hold FF -23.1 ps, fail
Flat timing, shift, capture  slack >= 0                            setup pass, hold FF -23.1 ps, fail
Clock slew                   SDC's limit    no limit in the SDC    no limit in the SDC
Scan shift                   every chain    2 chains, pass         19 chains, 55,927 flops, pass
Four-state after each reset  no X          pass
Equivalence, routed netlist  exit 0         pass                   pass
============================ ============== ====================== ========================

.. _bank routed: 2026-12-24-bank-routed.rst
.. _top routed: 2026-12-24-top-routed.rst
