Sign-off runs of the tops of 768cfde, mutants and a slew ECO
============================================================

The layouts of ``768cfde`` (run record "Release queue, bank clock and Vt, and B0 on one new layout") had both banks' whole runs, but the A0 top's whole run had not ended and the B0 top's had not started, the hand-off views of these layouts were not built, and each mutation check caught 24 of 30. This record gives the testbench cases that answer the mutants, the A0 top's whole run, the B0 top's checks, the hand-off views and a timing ECO change for a slew miss that the A0 top's run found. Every run read the layouts of that record, in its clean clone, and no layout was made again.

Mutants
-------

Sign-off's mutants change one instance of an expression, so cases that catch a mutation applied to a whole loop can miss it. The instances of the survivors were traced in sign-off's mutated netlists: the release queue's oldest-flagged choice never picks entry 0 of bank 0, passes over a flagged entry 6 behind an older entry 2 of bank 0, or never picks entry 2 of bank 7, and bank 3 takes a release while its slot and queue are full. The ``queued_waiter`` group now runs, in every bank, three trains of 26 releases that free their lines, with acquires from three cores one cycle behind chosen releases, so that each entry of every bank's queue is once the oldest flagged entry behind older entries without waiters, and the train's last releases wait at the crossbar while the queue and slot are full (commit ``f771c1a``). Each of the four mutations applied by hand to its one instance fails the locks run (a waiter never granted, or bank 3's accepted count above the requests launched to it), and the testbench before the change passes all four. The whole list of runs passes on the RTL (597,000 cycles, about 13,000 more).

Sign-off's mutation check, run alone at ``f771c1a`` (``--only mutants``, 3 jobs)::

  tywyn_bank     all 86.667 % (at least 85), 26 of 30 caught; control 85 % (at least 70), 17 of 20
  tywyn_bank_b0  all 86.667 % (at least 85), 26 of 30 caught; control 90 % (at least 70), 18 of 20
  tywyn_l1       all 86.667 % (at least 85), 26 of 30 caught; control 70 % (at least 70), 14 of 20

The rows of the pending list for the three checks were removed. With the same testbench, sign-off's design, bench and coverage checks of the bank pass, run alone (bench 15 of 15, coverage 3 of 3); the whole list of runs takes 48.9 s on this machine with other runs beside it, against the 40 s that sign-off's guidance asks of all runs together. Survivors left: at the bank the age matrix with entry 7's valid bit inverted and the slot's skid flag with the input register's leave inverted, which have no test, and two that the ports cannot show; at the top the response arbiters of cores 10 and 6, the reset synchronizer's test-mode gate, which have no test, and the data merge's address compare in bank 7, which the ports cannot show (testbench notes, section Mutants). The data merge's compare was tried with the two-halves store case widened to every bank and stores one cycle apart, and survived it.

A0 top
------

The A0 top's whole run ran in the clean clone of ``768cfde`` (at ``5c46cdc``, whose testbench and pending list it read) from 15:24 to 18:12 at 6 jobs, beside the runs below. It ends SIGNOFF FAIL with 23 checks passing::

  FAIL  electrical   16 of 19 items passed, 2302 s
  OPEN  slack        53 of 54 items passed, 2305 s
          fail setup/func/SS: -0.11417 ns (at least 0), g_port[1].u_port.head_release[7]$_DFFE_PP_/QN to u_bank7/req_wdata[8]; 1709 of 30506 endpoints miss, by 63.55 ns in all
  FAIL  mutants      1 of 2 items passed, 8069 s
          fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
  PASS  routing      5 of 5 items passed, 8780 s
  PASS  clocks       24 of 24 items passed, 9033 s
  PASS  lvs          7 of 7 items passed, 9337 s
  PASS  drc          3 of 3 items passed, 9939 s
          note: the deck ran on 648 of the die's 3240 windows; --seed draws others
  OPEN  levels       0 of 1 items passed
  OPEN  goals        2 of 3 items passed
  SIGNOFF FAIL tywyn_l1 (not signed off): 23 passed; failed: mutants, electrical; open: slack, levels, goals

The mutation check read the testbench before the trains of 26, and fails as the run alone of the previous record did; with the testbench of ``f771c1a`` it passes (above). Design, bench, coverage, gatesim, equiv, rtl, structure, crossings, placement, macros, grid, power, ir, corners, parasitics, sdc, constrained and exceptions pass as well. Hold is met in every mode and corner (+15.1 ps at FF). The workload's power at TT is 477.4 mW, and static IR drop 0.98% on ``VDD`` and 0.84% on ``VSS``, both at ``clock_trunk_buffer_5``, against 1.5%. The run wrote its figures to ``runs/signoff.csv``.

A B0 top's whole run started beside it was stopped twice by the kernel for memory, 7 and 9 minutes in: sign-off's own process held 16.4 GB, beside the A0 run's 11 to 13.6 GB and its tools. The B0 top was therefore judged in parts (below).

Slew at one scan enable branch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's electrical check fails at SS in every mode on one pin::

  fail slew/func/SS: 1 pins over; worst scan_en_branch_7/A 0.324 ns (at most 0.32)

The layout flow's repair had resized that branch of the scan enable tree to a BUFx3 and driven it, with two more branches, from a BUFx3 (``load_slew32244``). The layout's own timer reads 243 ps at the pin with the same extraction and constraints, so neither the flow's repair nor the ECO's saw a miss. The top's timing ECO now reads sign-off's ``max_slew`` reports of the reading it starts from, fails when one of the nine is missing or holds a line it cannot read, and swaps the driver of every pin within 10 ps of its limit to a BUFx6f or INVx6 of the same Vt (commit ``d8d69ba``). As a trial it ran as a second ECO round on this top, in a copy, and sign-off read the result with ``--only parasitics,slack,electrical``::

  ECO-0042 scan_en_branch_7/A: -4.0 ps of slew slack, driver load_slew32244 from BUFx3_ASAP7_75t_L to BUFx6f_ASAP7_75t_L.
  ECO-0021 setup repair: 0 cells added, 46 resized, 0 removed.
  PASS  electrical   19 of 19 items passed
  fail setup/func/SS: -0.10182 ns (at least 0), u_req_xbar.g_bank[7].u_arbiter.g_in_order.waiting[15]$_DFF_P_/QN to u_bank7/req_wdata[6]; 1708 of 30506 endpoints miss, by 63.09 ns in all
  figures: hold_slack_ns=0.014397

The worst slew is then 0.312 ns at ``rebuffer7837/A``. The ECO was also seen to stop on bad input: with the slew reports left out of the reading it names the missing one (``no sign-off slew reading timing/func/SS/max_slew.rpt``), and with a line of one report stripped of its parentheses it stops at ``ECO-0040 unread line in .../shift/TT/max_slew.rpt``. The second round's sizing also moved setup from -114.2 ps to -101.8 ps, but ``make signoff`` stops its rounds once hold is met, so that round is not part of the flow, and the hand-off views below are of the top without it. The miss is listed for both tops.

B0 top
------

The B0 top of the previous record (19 spare gates and 2 spare flops on the A0 top, around the B0 bank) was judged by runs of chosen checks, each with its own folder. The first three ran beside the A0 top's whole run, the others after it, side by side; the function checks ran in a clone of ``f771c1a``, whose testbench has the trains of 26, on the same B0 netlists::

  --only equiv,rtl,parasitics,slack,electrical   equiv 6 of 6, rtl 6 of 6, parasitics 3 of 3 pass;
                                                  electrical fails on scan_en_branch_7/A at 0.324 ns, as A0
  --only frozen,macros                            frozen 6 of 6, macros 7 of 7 pass
  --only parasitics,slack,electrical,macros,lvs   lvs 7 of 7 pass; the slack and electrical readings repeat
  --only routing,drc                              routing 5 of 5, drc 3 of 3 pass (648 of 3,240 windows)
  --only power,ir,grid,placement,structure,       all pass: power 477.4 mW, IR drop 0.98% on VDD and
         size,crossings                           0.84% on VSS
  --only clocks,sdc,constrained,exceptions,       corners 14 of 14, clocks 24 of 24, sdc 30 of 30,
         corners                                  constrained 26 of 26, exceptions 3 of 3 pass
  --only design,bench,coverage,gatesim,mutants    design 14 of 14, bench 16 of 16, coverage 3 of 3,
                                                  gatesim 24 of 24 pass; mutants 26 of 30
                                                  (86.7%), control 14 of 20, pass

  fail setup/func/SS: -0.11393 ns (at least 0), g_port[1].u_port.head_release[7]$_DFFE_PP_/QN to u_bank7/req_wdata[8]; 1661 of 30508 endpoints miss, by 60.41 ns in all
  min_period/func/SS pass 0.005058 ns (at least 0), u_bank0/clk
  figures: hold_slack_ns=0.014388

The B0 bank's views, written from sign-off's extraction, now meet the minimum period at every bank's clock pin (+5.1 ps at SS), which the top of ``1e53b2a`` missed by 12.4 ps. The slack check also fails on a pending row of the checkout it ran in (``5c46cdc``) for that minimum period, a row that the pending list no longer holds. Every check of a whole run was thus run on the B0 top in some part except levels and goals, which judge the whole runs of the levels below and the die area, and record; no single run judged them all together. The DRC windows are sign-off's default draw and need not hold the spare cells that B0 reconnects.

The picture ``images/tywyn_l1_b0_release_queue.png`` is of this B0 top, with the B0 bank's abstract; the A0 levels' pictures are those of the previous record.

The B0 own checks (``make -f checks/checks.mk own-checks-b0``, with sign-off's extraction of the last run above) give a bank skew of 43.3 ps, a skew across the hierarchy of 81.7 ps, an insertion delay of 701.6 ps (limit 646 ps), SLVT 23.3% in the bank and 26.9% in the top, the spares of both levels and the channels, a bank utilization of 50.5% and flat setup at SS of -113.2 ps with hold met (+6.3 ps at FF).

Hand-off views
--------------

``make handoff REVISIONS="a0 b0"`` in the same clone built both revisions in about a minute. Each top's Liberty came from a view session on its final database with sign-off's extraction: A0's from the whole run, B0's from its run of ``parasitics,slack,electrical,macros,lvs`` above, whose manifest entries name that run with its verdict (FAIL, as a run of chosen checks with failures). Every mode's SDC is labelled with its mode. The clock tree paths of the new top views, for an ideal edge at the pin, are:

======== ================ ================ ================ ================
Corner   clk earliest     clk latest       hclk earliest    hclk latest
======== ================ ================ ================ ================
SS       599.0 ps         696.4 ps         95.0 ps          106.9 ps
TT       503.3 ps         586.0 ps         75.9 ps          87.2 ps
FF       450.4 ps         535.3 ps         63.6 ps          79.1 ps
======== ================ ================ ================ ================

Release 1.0's views gave 591.4 and 717.0 ps at SS. The B0 views differ from A0's by at most 0.8 ps. The bank's own view gives 184.8 to 232.3 ps at SS from its clock pin (B0 185.6 to 232.6 ps).

Not run or not read
-------------------

* The B0 top had no whole run on these layouts; its checks ran in seven runs of chosen checks, and levels and goals were not run on it.
* DRC of the top ran, as sign-off samples it, on 648 of 3,240 windows.
* The top's electrical miss is mended in the flow (``d8d69ba``), but the layouts of this record do not carry the mend, and no layout with it has had a whole run.
* The whole runs of the banks and the A0 top read the testbench before the trains of 26. Sign-off's mutation checks with the current testbench were run alone.
* Random seeds 4 and 5 of the testbench still fail the bound's assertion, as listed in the previous record. The survivors without a test are listed in the testbench notes.
