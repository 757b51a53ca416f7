Registered ready inputs, trunk and grid on the routed levels
============================================================

Both levels were laid out again with the changes of this round: the bank's ``rsp_ready`` and ``gnt_ready`` registered at its pins (``405d071``), the core port's head registers on the free clock (``879d5d2``), the top's clock trunk and sparser supply grid with the bank's supply pins in pieces (``4276e70``), the SRAM clock step of the bank (``1845ceb``), the port buffers of the bank (``6f14c44``) and the timing ECO of both levels (``2be6365``, ``cc65540``). The flow is that of ``cc65540``, except that the 12 bank-chain links that kept a ``scan_out`` pin's name were renamed by the ECO and not yet by the scan stitch, which ``cc65540`` changed afterwards. Each level ran on three threads, the sign-off runs on eight.

The routed top after the timing ECO and the routed bank:

.. image:: images/tywyn_l1_trunk.png

.. image:: images/tywyn_bank_ready.png

Trial on the stage-E bank
-------------------------

The trunk and the grid were first laid out on the bank of ``b2b249b`` with a trial SRAM clock lead of 20 ps in place of 30. At that lead the SRAM clock step moved only 3 of 8 SRAM leaves, and the tree builder's own branch to data SRAMs 1 and 2 ran round the middle pair of macros (342 um of wire for a 70 um span), so data SRAM 2 was clocked at 517 ps, the bank's skew was 285.6 ps and its setup at SS -65.6 ps. The lead went back to 30 ps, and the SRAM clock step now avoids such branches (run record "Bank clock skew").

The top on that bank routed in about 30 minutes with 0 router markers. Sign-off's slack check gave setup at SS -257.3 ps (1,325 endpoints, ``u_bank0/gnt_core[1]`` to ``u_bank4/rsp_ready``), hold at FF -1.1 ps at 2 endpoints and -1.5 ps on ``rst_n`` in the test modes, and no other miss. The input hold misses of up to 49 ps at 1,602 core-port inputs of the layout of ``9172d3a`` and the reset pin's setup miss in the test modes were gone with the stock tree. The power and IR checks stopped, because the trunk named each buffer and its output net alike (``clock_trunk_1``), which a Verilog netlist cannot hold, and the parasitics check found 99 trunk nets without parasitics for the same reason. Buffers and nets are now ``clock_trunk_buffer_N`` and ``clock_trunk_net_N``.

Bank
----

The bank of the registered ready inputs was routed with 0 markers. Sign-off's electrical check then found three ports without a buffer: repair at global route had taken the buffer off ``req_wdata[21]``, and the chains' ``scan_out`` pins meet a flop's functional net. The bank now runs the top's port-buffer step after global route, and the bank was laid out again from global route. Its slack passed at every corner (setup +0.3 ps at SS, hold +4.1 ps at FF), and the timing ECO added 65 hold cells and resized 3 for its margin of 10 ps. The output multiplexer behind ``popped``, which synthesis estimated at -88 ps (review row D12), met the output budget on the layout.

The whole sign-off run of the bank (``signoff run signoff/tywyn_bank.toml --record``) ends::

  OPEN  goals        0 of 1 items passed, 0 s
  N/A   record       26 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN tywyn_bank (not signed off): 26 passed; open: goals; not applicable: lock, frozen,
        antenna, rebuilt, levels, faults, record

Every check passed but the die-area goal, which ``signoff/pending`` lists. The lock check is not applicable in a work tree without the locked files beside it. Its figures and the project's own checks:

========================================= ===================== =====================
Figure                                    Bank of 9172d3a       This bank
========================================= ===================== =====================
setup at SS                               +9.0 ps               +0.3 ps
hold at FF                                -2.6 ps               +10.0 ps
IR drop                                   not run               0.92% (6.4 mV)
power (workload, TT)                      not run               51.1 mW
die                                       152.928 x 147.960 um  152.928 x 147.960 um
utilization (own check, target 62%)       49.0%                 49.1%
skew (own check, limit 60 ps)             62.0 ps (older bank)  64.2 ps
SLVT share (own check, limit 28%)         24.0%                 27.1%
spares (own check, at least 2%)           2.5%                  2.45%
logic cells, placed cells                 34,052 placed         24,787, 33,435
mutants, all and control                  26/30, 18/20          26/30, 18/20
DRC, LVS                                  not run               pass, pass
========================================= ===================== =====================

The equivalence of the final netlist with the RTL rests on a proof for 18,181 of 18,182 compare points, and on 20,000 random cycles for ``u_lock_buffer.entries_used[1]``, which sign-off notes and passes.

Top
---

The top routed with 0 markers. Sign-off's slack check on the routed top (``--only parasitics,slack,electrical``) gave setup at SS -141.1 ps at 1,725 endpoints and hold at FF -28.9 ps at 1,276 endpoints, and two pins of one net over the slew limit (378 ps against 320 ps). The failing setup endpoints by class, from sign-off's endpoint list at SS:

=================================================== ========= ===========
Class                                               Endpoints Worst (ps)
=================================================== ========= ===========
request: port head to the bank's request pins       304       -141.1
request arbiter: head vectors to the request pins   451       -133.5
link input slice into the banks                     36        -79.2
grant: bank grant to the port output register       131       -72.3
bank ready to the port                              136       -72.0
response: bank response to the port output register 604       -65.8
response and grant loops into rsp_ready, gnt_ready  13        -61.0
grant back to the port's head registers             25        -58.1
=================================================== ========= ===========

The response and grant loops, which missed by 213.6 to 215.0 ps on the layout of ``d0cd077``, now miss by 61 ps, and the grant back to the port by 58 ps against 134 ps. The request paths are now the worst. On the worst of them (``g_port[6]`` entry 2 to ``u_bank0/req_line[12]``) the port register is clocked at 676 ps with derates, behind four trim buffers (100 ps), while the bank's input registers lie about 630 ps, and the data path takes 790 ps: 112 ps from an LVT SDFHx1 with 9 fF, 137 ps through the head multiplexer (OA22, OA331), 290 ps of repeaters and 250 ps through the request crossbar's multiplexer. The class "request arbiter" runs from the head vectors through the bank's 16-input arbiter into the payload multiplexer's select, and no change of the head's registers shortens it.

The hold misses lie at the core-port inputs. The input budgets follow the port register that sign-off picks at the mean arrival (``g_port[8]`` entry 2, 474 ps at FF with early derates), and the queue registers of ``g_port[11]`` are clocked at 566 ps with late derates, so an input with no repeater misses by up to 29 ps. The flow's repair had judged the same inputs against its own placement estimates of the tree.

The timing ECO (``make -f flow/top.mk top-eco``) read sign-off's parasitics of the routed top and gave::

  [INFO ECO-0021] slew and load repair: 1 cells added, 1 resized, 0 removed.
  [INFO ECO-0021] setup repair: 0 cells added, 87 resized, 0 removed.
  [INFO ECO-0021] hold repair: 846 cells added, 5 resized, 0 removed.
  [INFO ECO-0028] detailed routing: 0 markers left.
  [INFO ECO-0036] nets renamed that kept the name of a port they do not reach: 12.
  [INFO ECO-0020] after func_SS      setup 1732 missed, worst  -116.67 ps; hold    0 missed, worst    24.51 ps
  [INFO ECO-0020] after func_FF      setup    0 missed, worst   122.53 ps; hold    0 missed, worst     5.14 ps

The 12 renamed nets are the links from the bank chains' ``scan_out`` pins to the top flops that end them. They had kept the pins' names when the scan stitch moved the pins to the flops' outputs, and sign-off's structure check read them from the DEF as second drivers of 12 ``scan_out`` pins, in a first whole run that was stopped for it.

The whole sign-off run of the top on the ECO result (``signoff run signoff/tywyn_l1.toml --record -j 8``) read the bank's whole run above. It ends::

  FAIL  slack        50 of 54 items passed, 2063 s
        fail hold/func/FF: -0.006709 ns (at least 0), core_req_wdata[152] to g_port[2].u_port.g_entry[3].wdata[24]$_DFF_P_/D;
             3 of 30244 endpoints miss, by 0.01664 ns in all
        fail setup/func/SS: -0.1178 ns (at least 0), g_port[1].u_port.head_request[7]$_DFFE_PP_/QN to u_bank7/req_line[13];
             1732 of 30250 endpoints miss, by 63.74 ns in all [open: ...]
  PASS  ir           2 of 2 items passed, 5488 s
  PASS  drc          3 of 3 items passed, 6861 s
  PASS  routing      5 of 5 items passed, 7940 s
  OPEN  levels       0 of 1 items passed, 0 s
  OPEN  goals        2 of 3 items passed, 0 s
  SIGNOFF FAIL tywyn_l1 (not signed off): 25 passed; failed: slack; open: levels, goals; not applicable: lock,
        frozen, antenna, rebuilt, faults, record

The checks:

=============================== ============================================================
Check                           Result
=============================== ============================================================
size, design, structure         pass
bench, coverage, mutants        pass (27 of 30, 14 of 20 control)
gatesim, equiv, rtl, crossings  pass
placement, grid, macros         pass
parasitics, corners, electrical pass (the slew miss of the routed top is gone)
slack                           fail: setup at SS -117.8 ps at 1,732 endpoints (listed), hold at FF -6.7 ps at 3 endpoints in every mode, not listed when the run began
power, IR drop                  pass, 0.86% on VDD and 0.81% on VSS
clocks, sdc, constrained        pass
exceptions                      pass
LVS, DRC                        pass, pass (648 of 3,240 windows, as the deck samples them)
routing                         pass (2 h 12 min)
levels, goals                   open: the bank's run is OPEN, the die-area goal (both listed)
=============================== ============================================================

The three hold endpoints are core-port inputs (``core_req_wdata[152]`` into ``g_port[2]`` entry 3, -6.7 ps). The ECO timed them at +5.1 ps on its own estimates of the wires that it added, and its margin of 5 ps at the top did not cover the difference to sign-off's extraction. They are now listed. A second round of the ECO on sign-off's extraction of the ECO result, or a larger margin, is the next step; the stage supports neither yet.

The project's own checks on both layouts:

=========================================== ============== =========================
Check                                       Limit          Result
=========================================== ============== =========================
utilization of the bank                     62%            49.1%, fail
channels between macros                     12 um          4.3 um bank, 6.0 um top
SLVT share                                  28%            27.1% bank, 26.7% top
spares                                      2%             2.45% bank, 2.76% top
stage-M spare cluster                       25 and 25      30 AO22, 30 inverters
bank skew                                   60 ps          64.2 ps, fail
insertion delay, flat                       646 ps         752.6 ps, fail
skew across the hierarchy                   120 ps         122.1 ps, fail
clock slew                                  SDC limit      not applicable, no limit
scan shift                                  every flop     2 and 19 chains, 5,739 and 59,984 flops
four-state start                            no unknown     pass
flat timing                                 slack >= 0     fail: setup at SS -207.9 ps, hold at FF -29.7 ps
=========================================== ============== =========================

Flat timing reads both levels' netlists with their own extractions. Its worst setup path at SS runs from the link's input slice (``u_fill_evict_merge.u_in_slice.out_data[13]``) into the line-buffer words of ``u_bank3`` (-207.9 ps), which the top alone times at -79.2 ps through the bank's view, and its worst hold path at FF runs from ``core_req_wdata[138]`` into ``g_port[2]``'s queue (-29.7 ps), behind the ECO's hold buffers. The clock-tree check writes its own extraction of the top after the ECO, and 12 drivers with loads have no parasitics in it, so the insertion-delay and skew figures are read with that gap. The insertion delay is 105 ps above its limit. The trims of the trunk were set on placement estimates of the top's leaves (banks' registers at 486.7 ps on average), and the routed trunk, taps and trims came about a quarter slower, so every leaf was later than planned.

Hold buffers fell from 34,812 on the layout of ``d0cd077`` to 21,516 on the routed top and 22,362 after the ECO.

Not run or open
---------------

* Top setup at SS, -117.8 ps after the ECO, on the request crossbar. A register stage in the request crossbar would spend the sixth cycle of the release bound, and the design review must find the cycle elsewhere first.
* Insertion delay, skew across the hierarchy and the bank's skew, above.
* The die-area goals of both levels.
* CI lays out without the ECO. A rehearsal of ``make ci`` on ``cbad788`` in a clean work tree with an empty HOME laid out both levels in 40 minutes, with the function checks beside them. The top it laid out differs from the layout above (setup at SS -116.5 ps at 1,388 endpoints, worst ``u_bank7/rsp_rdata[57]`` into ``g_port[8]``'s output register, and 4 core inputs missing hold at FF by up to 2.0 ps), since the scan stitch of ``cc65540`` renames 12 nets that the layout above kept until the ECO. Its first slack check failed on the rows of ``tywyn_l1``, which do not cover the configuration ``tywyn_l1-routed``, and passed as OPEN once that configuration had a setup row of its own (``41def33``). Its routing check was killed (exit -9) while the top's whole sign-off run shared the machine's 47 GB, and was not run again. The early runs, the floorplan checks and the equivalence proofs then passed.
* The B0 trial ECO (``make eco-trial-bank``) stops on this bank: ``find_nets: 2 loads of lock_change belong to the input register alone``. The net finder still expects the stage-X structure from before the stage-E change, so the stage-M reserve for B0 is not measured.
