B0 reserve in the A0 bank
=========================

The B0 bank of the run record "B0 forwarding on the routed bank" missed setup at SS by 38.3 ps, because the A0 bank it was made from kept the plan's 100 ps of setup slack only on the lock buffer, whose registers the layout gives 100 ps more setup uncertainty than sign-off, and because the forward's gates came from spares up to 35 um from the logic they join. Six trial banks, each laid out from the same netlist in a work tree of its own at three threads, took the reserve to every path that the forward lengthens, the forward's spares to its hook points, or both. The banks that had the wider reserve met timing in B0 but were not equal to the patched RTL, since repair had rebuilt the logic that the forward hooks into. The sixth, with the hook spares and the lock buffer's reserve alone, is the bank of this commit: sign-off reads its B0 at +5.7 ps of setup at SS and +10.1 ps of hold at FF, and proves it equal to the forwarding RTL.

Which paths the forward lengthens
---------------------------------

``flow/eco/reserve.py`` reads sign-off's ``func/SS`` timing tables of an A0 bank and its B0 and gives the worst setup slack of each register group in both, so the loss is what the forward's gates and wires cost. On the A0 and B0 banks of the earlier record (sign-off's whole runs of both)::

  group                             ends    A0 ps    B0 ps    loss
  lock buffer clock gates             15    115.7     28.5    87.2
  lock buffer registers              829    128.3     42.2    86.1
  tag write buffer clock gates         2     67.2    -38.3   105.5 under reserve
  tag write buffer valid               2    102.4    -28.8   131.3
  tag bypass                         108    116.7     58.4    58.3
  tag macros                         144     45.8     -9.7    55.5 under reserve
  output queue                       375     49.8    -18.7    68.5 under reserve
  output queue count                   3     52.3    -22.2    74.5 under reserve
  output queue credits                 3     54.3    -32.9    87.2 under reserve
  grant table                         96     68.1     18.9    49.3 under reserve
  register T                         122     83.5     37.4    46.1 under reserve
  stage M                             97     86.6     73.5    13.1 under reserve
  vacate and pass flags                2    128.0     32.4    95.6
  8 of 13 groups under the 100 ps reserve in A0

The forward's hold term reaches the output queue and its credits through the stage-X hold, the tag macros through the follow condition, and the tag write buffer through its enables, so eight groups lacked the reserve. The stage-X input registers and the skid input register lost less than 15 ps.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - A0 bank, routed
     - B0, ECO's timing at SS
     - Outcome
   * - 1. 100 ps more setup uncertainty on every pipeline register, stage X and skid included
     - 256 endpoints miss in the layout's own terms after the tree (-69.9 ps, req_valid to x_valid); 3 router markers
     - not made
     - stopped: global-route overflow 3,540 after the first incremental route (561 on the old bank), 3 markers left
   * - 2. the same on the groups above, without the stage-X and skid input registers
     - setup -4.3 ps (3 endpoints, link_out_ready into the link's output register), hold +8.9 ps
     - -21.8 ps; the lock bit's SLVT spares 27 um away
     - reserve kept on 12 of 13 groups, tag macros 83.3 ps
   * - 3. trial 2 with SLVT groups of 10 at the forward's hook points
     - setup +5.7 ps, hold +7.3 ps
     - -6.1 ps (24 spares)
     - the lock bit split into 8 pieces on the routed bank; the hook groups ran out of AO22 and inverters
   * - 4. trial 3 with groups of 15, one more for every two hooks past the first
     - setup +1.6 ps, hold +8.6 ps
     - +1.3 ps (20 spares within 11 um)
     - sign-off reads B0 at +1.6 ps setup and +10.1 ps hold, but 526 of its 5,739 registers differ from the patched RTL
   * - 5. trial 4 with the drivers of the hooks found after placement kept from repair
     - setup +9.7 ps (sign-off, before the timing ECO)
     - -1.4 ps (16 spares)
     - sign-off reads B0 at +9.7 ps setup and +10.3 ps hold; 4 registers differ from the patched RTL
   * - 6. the lock buffer's reserve alone, as before, with the hook groups of trial 4
     - setup +5.7 ps, hold +5.1 ps
     - +5.0 ps (19 spares within 11.4 um)
     - kept: sign-off reads B0 at +5.7 ps setup and +10.1 ps hold, and its rtl and equiv checks pass

In trial 1 the stage-X registers' paths from the request pins, which have the port budget and nothing to spare, could not gain 100 ps; repair grew the cells round them, and congestion in the band below the macros kept the route from closing. Trial 2 gives the reserve only to the groups that the forward lengthens by 20 ps or more. Its B0 missed by 21.8 ps in the ECO's timing, with the lock buffer at -14.1 ps and the tag write buffer at -21.8 ps: the stage-M spare cluster stands at the centre of the lock buffer's registers (94.5, 20.9 um), 22 um from the lock bit's logic (77.5, 35.5 um), and the buffer's gates came from L-Vt x1 spares up to 30 um away.

From trial 3 the layout runs the forward's own finder (``flow/eco/find_nets.py``) on the placed netlist, after global placement (10 s), and puts SLVT spare groups at the centres of the hooks it finds, with the tag write buffer's clock gates and valid flops, hooks within 12 um sharing a group. The placed bank gave four clusters: the follow condition (54.4, 22.1 um, 5 hooks), the stage-X acquire (54.0, 8.5 um), the lock bit (77.6, 34.7 um, 3 hooks) and the tag write buffer (61.3, 34.2 um). In trial 3 the B0 path that missed ran from register T through the release term, an inverter taken 12 um off from the stage-M cluster, and the hold into ``u_pipe.x_input[88]``; the lock-bit cluster's AO22 were used up by eight lock-bit pieces. Trial 4 gives each cluster one group of 15 (five AO22, four inverters, three NAND2, two NOR2, one OAI22) and one more for every two hooks past the first, 120 hook spares of 920.

The fourth bank
---------------

The fourth bank met the timing that B0 needs. Sign-off (``signoff run signoff/tywyn_bank.toml --only parasitics,slack``) on the routed bank, before its timing ECO::

  PASS  slack        54 of 54 items passed, 229 s
  figures: period_ns=0.851 setup_slack_ns=0.001624 hold_slack_ns=0.008641

Its timing ECO then added 25 hold cells (hold at FF +10.10 ps in the ECO's timing, setup +1.26 ps). Reserve and loss, A0 routed against B0 after the forward, both in sign-off's timing::

  group                             ends    A0 ps    B0 ps    loss
  lock buffer clock gates             15    101.4     94.1     7.3
  lock buffer registers              829    121.2    111.7     9.5
  tag write buffer clock gates         2    107.1     38.3    68.8
  tag write buffer valid               2    160.1     83.6    76.5
  tag bypass                         108    157.3    155.9     1.4
  tag macros                         144    116.9    109.2     7.7
  output queue                       375    113.3     73.4    39.9
  output queue count                   3    131.6     92.0    39.6
  output queue credits                 3    114.8     83.9    30.8
  grant table                         96    101.4    101.4     0.0
  register T                         122    123.2    122.7     0.5
  stage M                             97    127.9    100.5    27.4
  vacate and pass flags                2    142.0    102.1    39.9
  0 of 13 groups under the 100 ps reserve in A0

The forward's gates, all SLVT spares of the hook groups, stand 0.3 to 10.8 um from the logic they join (``6_final.gates.txt`` of the B0 stage). The lock buffer now loses 7 ps, against 87 ps with the spares 22 um away. Sign-off on the B0 bank (``signoff run signoff/tywyn_bank_b0.toml --only parasitics,slack``)::

  FAIL  slack        54 of 55 items passed, 386 s
          fail pending/setup/func/SS: nothing fails under the pending row tywyn_bank_b0:slack:setup/func/SS: remove the row
  figures: period_ns=0.851 setup_slack_ns=0.001634 hold_slack_ns=0.010099

The only failure of that reading is the listed setup miss that no longer fails.

Equivalence of the trial banks
------------------------------

The trials were judged by timing alone until a clean ``make signoff`` of commit ``dd34872`` (the fourth bank) made the B0 bank's whole run (``signoff run signoff/tywyn_bank_b0.toml``)::

  FAIL  rtl          5 of 6 items passed, 921 s
          fail registers: 526 of 5739 registers' next states differ from the RTL: u_pipe.credits[0], u_pipe.credits[1], u_pipe.credits[2], u_pipe.event_pulse[2], u_pipe.event_pulse[4] and 521 more
  FAIL  equiv        5 of 6 items passed, 1263 s
  FAIL  gatesim      20 of 24 items passed, 1710 s
          fail final/test=locks,forwarding=1: fails from seed1, seed2, seed3, ones: %Error: bench_tests.sv:4265: Assertion failed in bench_tests_pkg.bench_tests.finish_run: bench checks failed

The registers that differ are the stage-M decision and everything behind it (the output queue and its credits, the grant table, the tag write buffer's entries), but no lock-buffer register. Tracing the fourth bank's netlist from the tag entries' lock bits with the finder's own netlist reader found paths to ``u_pipe.m_answer`` and ``u_pipe.event_pulse`` that pass no net computing the hit way's lock bit: repair, pressed by the wider reserve on those registers, had rebuilt the stage-M decision straight from each way's lock bit and hit, so the forward's cut of the lock bit reached the lock buffer (which the finder's leak check covers) and nothing else. The fifth trial kept the drivers of the hooks that the finder found after placement from repair; 4 registers still differed (``u_pipe.x_vacate``, ``u_pipe.skid_vacate``, ``u_pipe.skid_passed``, ``u_tags.buffer_valid[1]``), behind the stage-X hold. The sixth trial returns to the lock buffer's reserve alone and keeps the hook groups. Sign-off on its B0 (``signoff run signoff/tywyn_bank_b0.toml --only rtl,equiv,parasitics,slack``)::

  PASS  equiv        6 of 6 items passed, 100 s
  PASS  rtl          7 of 7 items passed, 186 s
  PASS  parasitics   3 of 3 items passed, 257 s
  PASS  slack        54 of 54 items passed, 257 s
  figures: period_ns=0.851 setup_slack_ns=0.005662 hold_slack_ns=0.010087

Reserve and loss of the sixth bank, A0 routed against B0, in sign-off's timing::

  group                             ends    A0 ps    B0 ps    loss
  lock buffer clock gates             15    122.3    107.3    15.0
  lock buffer registers              829    147.5    147.5    -0.0
  tag write buffer clock gates         2     55.6     17.0    38.6 under reserve
  tag write buffer valid               2    123.3     76.1    47.2
  tag bypass                         108     82.9     82.4     0.5 under reserve
  tag macros                         144     20.4     20.0     0.4 under reserve
  output queue                       375     68.6     59.1     9.6 under reserve
  output queue count                   3     71.6     71.0     0.5 under reserve
  output queue credits                 3     39.5     30.0     9.5 under reserve
  grant table                         96     60.4     32.4    27.9 under reserve
  register T                         122     54.8     53.9     0.9 under reserve
  stage M                             97    116.2    115.1     1.1
  vacate and pass flags                2    159.0    133.5    25.5
  8 of 13 groups under the 100 ps reserve in A0

With the forward's gates at most 11.4 um from the logic they join, the largest loss is 47 ps, against 87 to 131 ps with the spares of the earlier B0 bank. The placed bank gave two hook clusters, the stage-X and tag write buffer hooks (56.1, 29.0 um, 10 hooks, 6 groups) and the lock bit (72.4, 40.1 um), 105 hook spares of 904 spare cells. The A0 bank keeps the plan's 100 ps only on the lock buffer and the stage-M registers, and B0 meets setup by 5.7 ps. The bank keeps its outline (152.928 x 147.960 um). The picture ``images/tywyn_bank_reserve.png`` is of the fourth bank, whose floorplan and macros the sixth shares.

.. image:: images/tywyn_bank_reserve.png

Not done or not checked
-----------------------

- The plan's 100 ps reserve is not kept on 8 of the 13 groups that the forward lengthens; B0 meets setup through spares near its hooks instead. Giving those groups the reserve made repair rebuild the logic that the forward hooks into (trials 4 and 5).
- The finder's leak check covers only the lock buffer's pins; on the fourth bank it passed while the stage-M decision kept the old lock bit. Only sign-off's rtl and equiv checks of the B0 bank showed it.
- The sixth bank's whole runs, A0 and B0, are in the run record of this round's sign-off runs; the top on its views comes from the next whole ``make signoff``.
- The finder runs on the placed netlist, which layout repair later changes; nothing checks that every later hook has a spare within 20 um other than the ECO's own list of distances.
