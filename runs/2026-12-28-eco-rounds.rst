Two top ECO rounds with the slew ECO, and whole runs of both revisions
=====================================================================

The layouts of ``768cfde`` (run records "Release queue, bank clock and Vt, and B0 on one new layout" and "Sign-off runs of the tops of 768cfde, mutants and a slew ECO") left the A0 top with a slew miss at ``scan_en_branch_7/A`` and setup at SS of -114.2 ps after one ECO round, the B0 top without a whole run, the whole runs of the other levels on the testbench before the trains of 26, and no recorded device-layer XOR of those layouts. This record makes the A0 top again from its routed database with the top timing ECO of ``d8d69ba`` in two rounds, makes B0 again on it, and gives a whole sign-off run of each of the four levels with the testbench of ``f771c1a``, the XOR, the equivalence proofs, the own checks and the hand-off views of both revisions. The banks' layouts and the routed A0 top are those of ``768cfde``; nothing before the top's ECO was laid out again.

Everything ran in the clean clone of ``768cfde`` that made those layouts, brought to each commit of this record with ``git pull`` (finally ``8962ef3``), with an empty HOME for each sign-off run.

Flow change
-----------

``make signoff`` ran the top's ECO rounds until sign-off read hold met, and the readings between rounds judged parasitics and slack alone; on the top of ``768cfde`` it stopped after one round, and only the whole run judged slew. The readings now include the electrical check, a second round always runs, and a later round is skipped only when sign-off reads hold met and the electrical check passed (commit ``5de7434``). On the whole run's report of the old top the stop test fails on slew, and on the trial's report after a second round it passes. The B0 top now also takes a third round's A0 top where one exists (``d7785f2``).

ECO rounds on the routed A0 top
-------------------------------

The first round read sign-off's reading of the routed top of ``768cfde`` (the flow's ``top-parasitics-1`` run of that clone, parasitics and slack at 4 jobs): setup at SS -152.1 ps at 1,709 endpoints, hold -26.8 ps at FF on ``rst_n`` into the reset synchronizer in the test modes, and ten pins over the slew limit at SS in every mode (worst ``rebuffer13728/A`` at 0.386 ns), eight at TT and FF. The ECO's own figures::

  ECO-0021 slew and load repair: 3 cells added, 3 resized, 0 removed.
  ECO-0042 rebuffer13728/A: -66.1 ps of slew slack, driver load_slew523120 from BUFx3_ASAP7_75t_L to BUFx6f_ASAP7_75t_L.
  ECO-0042 _086216_/B2: -34.9 ps of slew slack, driver load_slew523121 from BUFx3_ASAP7_75t_L to BUFx6f_ASAP7_75t_L.
  ECO-0042 scan_en_branch_7/A: -4.7 ps of slew slack, driver load_slew32244 from BUFx3_ASAP7_75t_L to BUFx6f_ASAP7_75t_L.
  ECO-0042 u_bank7/link_in_data[29]: -0.8 ps of slew slack, driver load_slew523122 from BUFx3_ASAP7_75t_L to BUFx6f_ASAP7_75t_L.
  ECO-0021 setup repair: 0 cells added, 49 resized, 0 removed.
  ECO-0021 hold repair: 59 cells added, 8 resized, 0 removed.
  ECO-0026 placement: 63 cells added, 61 resized, 0 removed, 128787 others locked, farthest move 0.00 um.
  ECO-0028 detailed routing: 0 markers left.

The other six pins over the limit had drivers that were already BUFx6f at that point, which the ECO names in warnings (ECO-0041) and leaves; the reading below finds none of them over the limit. Sign-off's reading of the first round (``--only parasitics,slack,electrical``, 4 jobs)::

  FAIL  electrical   19 of 20 items passed, 1461 s
          fail pending/slew/*/SS: nothing fails under the pending row tywyn_l1:electrical:slew/*/SS: remove the row
  OPEN  slack        53 of 54 items passed, 1462 s
          fail setup/func/SS: -0.11401 ns (at least 0), g_port[1].u_port.head_release[7]$_DFFE_PP_/QN to u_bank7/req_wdata[8]; 1716 of 30506 endpoints miss, by 63.78 ns in all
  figures: period_ns=0.851 setup_slack_ns=-0.11401 hold_slack_ns=0.014322

Both tops' slew rows then left the pending list (``8962ef3``). The second round read that reading::

  ECO-0042 rebuffer7837/A: 7.8 ps of slew slack, driver rebuffer7838 from INVx2_ASAP7_75t_L to INVx6_ASAP7_75t_L.
  ECO-0021 setup repair: 0 cells added, 45 resized, 0 removed.
  ECO-0034 hold repair: no endpoint under the 15 ps margin in any scene.
  ECO-0028 detailed routing: 0 markers left.
  ECO-0020 after func_SS      setup 1728 missed, worst  -105.43 ps; hold    0 missed, worst    24.72 ps

The A0 top's whole run below read hold met and the electrical check passed, so ``make signoff`` runs no third round on this top. The B0 top was made on the second round's database with ``make -f flow/eco.mk b0-top`` (19 spare gates and 2 spare flops, as before), after ``b0-bank-views`` had written the B0 bank's views again from its whole run's extraction; they are byte for byte those of the earlier run.

Whole runs of the banks
-----------------------

Both banks' whole runs read the testbench of ``f771c1a`` and ran side by side at 4 jobs each, beside the ECO rounds, from 22:18 to about 23:04::

  tywyn_bank     PASS  mutants  2 of 2 items passed: all 86.667 % (26 of 30), control 85 % (17 of 20)
                 OPEN  goals    die_area_um2: 22627 (at most 18000)
                 SIGNOFF OPEN tywyn_bank (not signed off): 26 passed; open: goals
  tywyn_bank_b0  PASS  mutants  2 of 2 items passed: all 86.667 % (26 of 30), control 85 % (17 of 20)
                 OPEN  goals    die_area_um2: 22627 (at most 18000)
                 SIGNOFF OPEN tywyn_bank_b0 (not signed off): 27 passed; open: goals

Every other check passes, DRC, LVS, equiv and frozen (B0) among them. Setup at SS is +13.7 ps (A0) and +12.9 ps (B0), hold at FF +10.1 ps, power 51.4 mW. The bench notes that its runs took 45 s in all, over the 40 s that sign-off's guidance asks. Both runs wrote their figures to ``runs/signoff.csv``, where they equal those of the earlier runs of the same layouts.

A0 top
------

The A0 top's whole run ran at 6 jobs from 22:52 to 02:27 (12,850 s, longer than the 9,939 s of the earlier run, since B0 runs were started beside it and stopped, below)::

  PASS  electrical   19 of 19 items passed, 2735 s
  OPEN  slack        53 of 54 items passed, 2744 s
          fail setup/func/SS: -0.10144 ns (at least 0), u_req_xbar.g_bank[7].u_arbiter.g_in_order.waiting[15]$_DFF_P_/QN to u_bank7/req_wdata[6]; 1714 of 30506 endpoints miss, by 63.43 ns in all
  PASS  ir           2 of 2 items passed, 3720 s
  PASS  mutants      2 of 2 items passed, 8706 s
  PASS  routing      5 of 5 items passed, 10540 s
  PASS  drc          3 of 3 items passed, 12432 s
          note: the deck ran on 648 of the die's 3240 windows; --seed draws others
  PASS  lvs          7 of 7 items passed, 12850 s
  OPEN  levels       0 of 1 items passed, 0 s
  OPEN  goals        2 of 3 items passed, 0 s
  SIGNOFF OPEN tywyn_l1 (not signed off): 25 passed; open: slack, levels, goals

The worst slew is 0.301 ns at ``rebuffer8548/A`` at SS (limit 0.32 ns). Setup at SS is -101.4 ps at 1,714 endpoints, against -114.2 ps at 1,709 after one round on the earlier top and -104.6 ps at 892 on the top of ``1e53b2a``. Hold is met in every mode and corner (+14.1 ps at FF). The mutation check catches 26 of 30 (one of them by a hang) and 14 of 20 of the control draw (70%, 70% needed). Power at TT is 477.4 mW, static IR drop 0.98% on ``VDD`` and 0.84% on ``VSS``. Levels is open because the banks' runs are open on their die-area goal, and goals on the top's die area. The run wrote its figures to ``runs/signoff.csv``.

B0 top
------

Three whole runs of the B0 top started beside the A0 top's were stopped by the kernel for memory: 7 and 6 minutes in at 6 jobs, with sign-off's own process at 10.7 and 10.0 GB beside the A0 run's 22 and 12 GB and its tools, and 18 minutes in at 12 jobs (15.2 GB), started as the A0 run neared its end. The B0 top's whole run then ran alone, at 14 jobs, from 02:27 to 05:23, with the testbench of ``f771c1a``::

  PASS  frozen       6 of 6 items passed, 818 s
  PASS  equiv        6 of 6 items passed, 448 s
  PASS  mutants      2 of 2 items passed, 1983 s
  PASS  electrical   19 of 19 items passed, 2382 s
  OPEN  slack        53 of 54 items passed, 2392 s
          fail setup/func/SS: -0.10151 ns (at least 0), g_port[6].u_port.read_slot[2]$_DFFE_PP_/QN to u_bank7/req_be[3]; 1640 of 30508 endpoints miss, by 59.88 ns in all
  PASS  drc          3 of 3 items passed, 4661 s
          note: the deck ran on 648 of the die's 3240 windows; --seed draws others
  PASS  lvs          7 of 7 items passed, 8025 s
  PASS  routing      5 of 5 items passed, 10505 s
  OPEN  levels       0 of 1 items passed, 0 s
  OPEN  goals        4 of 5 items passed, 0 s
  SIGNOFF OPEN tywyn_l1_b0 (not signed off): 26 passed; open: slack, levels, goals; not applicable: lock, antenna, rebuilt, faults, record

Every other check of the run passes, corners, clocks, SDC, constrained, exceptions, routing, power and IR drop among them. Setup at SS is -101.5 ps at 1,640 endpoints (TNS -59.9 ns) on the same request crossbar as A0, hold is met in every mode and corner (+14.1 ps at FF), the worst slew is 0.301 ns at ``rebuffer8548/A``, power at TT 477.4 mW and static IR drop 0.98%. The mutation check catches 26 of 30 and 14 of 20 of the control draw. Levels is open because the B0 bank's run is open on the die-area goal of the A0 outline, and goals on the top's die area. The run wrote its figures to ``runs/signoff.csv``.

Device-layer XOR
----------------

``make -f checks/checks.mk check-gds-xor`` (2 threads) compared each level's A0 and B0 GDS as they are handed off, the top's after both were made on the second round::

  PASS tywyn_bank: no device layer differs between A0 and B0, 4 metal and 4 via layers differ    (154 s)
  PASS tywyn_l1: no device layer differs between A0 and B0, 6 metal and 6 via layers differ      (1,338 s)

At the top, whose GDS holds the eight banks, M2 to M7 and V1 to V6 differ; the SRAMs are compared by placement, 64 in each.

Equivalence
-----------

``make equivalence-final``: both A0 final netlists are equivalent to the RTL (bank 7 s, top 22 s). ``make -f flow/eco.mk eco-proof-bank eco-proof-top``: the B0 bank is equivalent to the forwarding RTL, and the B0 top's proof ends INCONCLUSIVE after 799 s (no relation between the registers found), as on the earlier layouts; sign-off's equiv and rtl checks of the B0 top stand for it.

Own checks
----------

``make -f checks/checks.mk own-checks`` with the A0 top's whole run: the bank's utilization (50.47%), the insertion delay (701.4 ps at SS, limit 646 ps) and flat setup at SS (-105.5 ps, the top alone -101.4 ps; flat hold +6.2 ps at FF) fail, as listed; SLVT (23.3% in the bank, 26.9% in the top), the spares, the channels, the bank skew (43.0 ps, and within every bank of the flat top), the skew across the hierarchy (81.3 ps), scan shift and four-state pass. The B0 own checks give the same results: bank skew 43.3 ps, skew across the hierarchy 81.7 ps, insertion delay 701.7 ps, flat setup at SS −105.5 ps.

Hand-off views
--------------

``make handoff REVISIONS=a0`` built the A0 views from the whole runs above; the manifest names the top's GDS and netlist from ``base_eco2``, its Liberty from view sessions with the whole run's extraction (``tywyn_l1 OPEN``). The clock tree paths of the top's views, for an ideal edge at the pin:

======== ================ ================ ================ ================
Corner   clk earliest     clk latest       hclk earliest    hclk latest
======== ================ ================ ================ ================
SS       599.2 ps         696.5 ps         95.0 ps          106.9 ps
TT       503.4 ps         586.2 ps         75.9 ps          87.2 ps
FF       450.5 ps         535.4 ps         63.6 ps          79.1 ps
======== ================ ================ ================ ================

``make handoff REVISIONS=b0`` built the B0 views from the B0 bank's and the B0 top's whole runs; the manifest names the B0 top's run (``tywyn_l1_b0 OPEN``), and the clock tree paths of its views differ from A0's by at most 0.8 ps.

Pictures
--------

``images/tywyn_l1_eco_rounds.png`` is the A0 top after the second round and ``images/tywyn_l1_b0_eco_rounds.png`` the B0 top made on it, each with its bank's abstract; the banks' pictures are those of the run record "Release queue, bank clock and Vt, and B0 on one new layout", whose bank layouts these are.

Not run or not read
-------------------

* DRC of the tops ran, as sign-off samples it, on 648 of 3,240 windows.
* The flow's reading after the second round (``top-parasitics-3``) was not run as a run of its own; the A0 top's whole run read the same checks of the same layout, and ``make signoff`` would stop its rounds on it.
* The routed top's reading that the first round read is the one that ``make signoff`` made in this clone for the layouts of ``768cfde`` (parasitics and slack); it has no electrical check, which the first round does not need.
* The tops' whole runs ran one at a time; each took about three and a half hours here.

