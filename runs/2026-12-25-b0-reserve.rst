B0 reserve in the A0 bank
=========================

The B0 bank of the run record "B0 forwarding on the routed bank" missed setup at SS by 38.3 ps, because the A0 bank it was made from kept the plan's 100 ps of setup slack only on the lock buffer: its layout gave the lock buffer's registers 100 ps more setup uncertainty than sign-off, and nothing else. The forward lengthens more than stage M. Four trial banks, each laid out from the same netlist in a work tree of its own at three threads, took the reserve to every path that the forward lengthens and the forward's spares to its hook points. The fourth became the bank of commit ``38b1a65``: sign-off reads its B0 at +1.6 ps of setup at SS and +10.1 ps of hold at FF.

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
     - kept; sign-off reads B0 at +1.6 ps setup, +10.1 ps hold

In trial 1 the stage-X registers' paths from the request pins, which have the port budget and nothing to spare, could not gain 100 ps; repair grew the cells round them, and congestion in the band below the macros kept the route from closing. Trial 2 gives the reserve only to the groups that the forward lengthens by 20 ps or more. Its B0 missed by 21.8 ps in the ECO's timing, with the lock buffer at -14.1 ps and the tag write buffer at -21.8 ps: the stage-M spare cluster stands at the centre of the lock buffer's registers (94.5, 20.9 um), 22 um from the lock bit's logic (77.5, 35.5 um), and the buffer's gates came from L-Vt x1 spares up to 30 um away.

From trial 3 the layout runs the forward's own finder (``flow/eco/find_nets.py``) on the placed netlist, after global placement (10 s), and puts SLVT spare groups at the centres of the hooks it finds, with the tag write buffer's clock gates and valid flops, hooks within 12 um sharing a group. The placed bank gave four clusters: the follow condition (54.4, 22.1 um, 5 hooks), the stage-X acquire (54.0, 8.5 um), the lock bit (77.6, 34.7 um, 3 hooks) and the tag write buffer (61.3, 34.2 um). In trial 3 the B0 path that missed ran from register T through the release term, an inverter taken 12 um off from the stage-M cluster, and the hold into ``u_pipe.x_input[88]``; the lock-bit cluster's AO22 were used up by eight lock-bit pieces. Trial 4 gives each cluster one group of 15 (five AO22, four inverters, three NAND2, two NOR2, one OAI22) and one more for every two hooks past the first, 120 hook spares of 920.

The fourth bank
---------------

Sign-off (``signoff run signoff/tywyn_bank.toml --only parasitics,slack``) on the routed bank, before its timing ECO::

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

The only failure is the listed setup miss that no longer fails, so its row and the B0 top's minimum-period row, which came from it, leave the pending list. The bank keeps its outline (152.928 x 147.960 um), and the layout picture is ``images/tywyn_bank_reserve.png``.

.. image:: images/tywyn_bank_reserve.png

Not done or not checked
-----------------------

- The trial banks were judged by sign-off's slack alone. The bank's whole run, its own checks and the top on its views come from the next whole ``make signoff``.
- The setup slack at SS of the A0 bank is +1.6 ps: the reserve costs the rest of the bank's margin, and the last paths are the link's output registers from ``link_out_ready``.
- The finder runs on the placed netlist, which layout repair later changes (three lock-bit pieces at placement, eight on the routed bank); the groups' sizes allow for that, but nothing checks that every later hook has a spare within 20 um other than the ECO's own list of distances.
