Timing ECO on the routed bank
=============================

The routed layouts keep a few misses that only the sign-off command's slack check shows, because the flow's last repair times its own extraction. The timing ECO stage mends such misses on the routed database, timed with the parasitics that sign-off extracted from that layout. It is ``flow/eco_timing.tcl``, run by ``make -f flow/bank.mk bank-eco`` or ``make -f flow/top.mk top-eco`` through the stock flow's make file as a flow variant of its own (``eco`` for the bank), so that the stock GDS rule (``do-gds``) streams its DEF. The stage writes 6_final.odb, .def, .v and .spef in that variant, and the target copies them with the new GDS into ``build/flow_<level>/final/``, where the routed files stay as ``*.routed.*``. At the bank the views are then written again from the ECO database (``bank-abstract``).

Stage
-----

The stage reads the routed 6_final.odb, the Liberty of SS, TT and FF (sign-off's own copies of the flop libraries where it wrote them, since these drop the clock gates' enable conditions) and sign-off's ``parasitics/{SS,TT,FF}.spef``. It defines one scene for each mode and corner (nine at the bank) and reads each mode's SDC with the clock tree marked as built, so that the port budgets follow the tree as in sign-off. Then it

#. removes the fillers and opens an incremental global route,
#. repairs setup by sizing alone (no buffers, clones or pin swaps), where any scene misses setup,
#. repairs hold in every scene up to the margin, where any endpoint lies under it,
#. puts delay cells (``HB1xp67``, else ``BUFx2``) right before each endpoint that hold repair left under the margin, as long as its setup slack stays positive or no worse,
#. places the new and resized cells with every other cell locked, destroys the wires of their nets, closes the incremental global route and routes in detail within the level's layers (M2 to M5 at the bank),
#. runs the layout tool's finishing pass, checks antennas, fills, connects the supplies, and writes the results as the final report does, with its extraction by the platform's RCX rules.

Each step prints one line with its counts (``ECO-0020`` to ``ECO-0035`` in ``build/flow_bank/eco_timing.log``). The hold margin is 10 ps at the bank, as in its flow, because hold inside a block reads 4 to 6 ps worse in the top's flat timing, and 5 ps at the top.

Bank
----

The bank was the routed bank of the current RTL (b2b249b), laid out with ``bank-final`` by the stock flow in another work tree with a trial SRAM clock lead of 20 ps (``BANK_SRAM_CLOCK_LEAD``, 30 in the flow), at which the tree of data macro 2 ran round the middle pair of data macros (run record "Bank clock skew with the SRAMs"), whose 6_final.odb, final files and synthesized netlist were copied into this work tree's build folder. Sign-off's parasitics and slack were taken with ``signoff run signoff/tywyn_bank.toml --only parasitics,slack -j 4`` before the stage and again on each result, in their own output folders. The stage ran twice, with a hold margin of 5 ps and with the 10 ps that the bank now keeps, and ``final/`` holds the second result.

Slack from sign-off, in ps, with the missing endpoints in brackets. Shift and capture run at 10 ns and meet setup by over 9 ns, and their hold figures equal those of the functional mode at every corner:

========================= =============== =============== ===============
Check                     Routed          ECO, 5 ps       ECO, 10 ps
========================= =============== =============== ===============
setup, func, SS           -65.6 (476)     -63.8 (475)     -63.8 (475)
output setup, func, SS    -23.5 (1)       -23.4 (1)       -23.4 (1)
setup, func, TT           +32.1           +32.5           +32.5
setup, func, FF           +69.7           +69.7           +69.7
setup, shift and capture  +9,083.4 (SS)   +9,085.2 (SS)   +9,085.2 (SS)
hold, every mode, SS      +8.1            +8.1            +22.1
hold, every mode, TT      +6.1            +6.1            +16.2
hold, every mode, FF      +5.1            +5.1            +10.1
output hold, FF           +38.5           +38.5           +38.5
TNS at SS (ns)            -12.23          -12.24          -12.26
========================= =============== =============== ===============

Before any change the stage read -65.65 ps at SS and hold +5.14 ps at FF, within 0.1 ps of sign-off, and counted 487 endpoints under zero in func at SS where sign-off counts 477. Its own figures after the ECO, on its own extraction, were -62.47 ps and +10.13 ps. The setup figure lies 1.4 ps above sign-off's, whose extraction adds the vias' resistance.

========================= ==================== ====================
Step                      ECO, 5 ps            ECO, 10 ps
========================= ==================== ====================
fillers removed, placed   57,900, 57,902       57,900, 57,903
setup repair              1 cell resized       1 cell resized
hold repair               not run              13 buffers, 14 endpoints under the margin
delay cells               none                 1, at the endpoint that hold repair left
cells locked              41,639               41,639
nets rerouted             5                    33
router markers            1, then 0            1, then 0
antenna violations        0                    0
========================= ==================== ====================

The router markers are those after detailed routing and after the finishing pass. Each run of ``bank-eco`` took one to two minutes at three threads, with the GDS and the views.

Lines from the stage at 10 ps::

  [INFO ECO-0020] before func_FF      setup    0 missed, worst    69.67 ps; hold    0 missed, worst     5.14 ps
  [INFO ECO-0035] setup repair: u_data.write_data_q\[76\]$_DFF_P_ from SDFHx1_ASAP7_75t_L to SDFHx2_ASAP7_75t_SL.
  [INFO ECO-0021] hold repair: 13 cells added, 0 resized, 0 removed.
  [INFO ECO-0024] delay cells at u_pipe.m_address[5]$_DFF_P_/SI: HB1xp67_ASAP7_75t_L, hold 17.71 ps from 5.14 ps.
  [INFO ECO-0026] placement: 14 cells added, 1 resized, 0 removed, 41639 others locked, farthest move 0.00 um.
  [INFO ECO-0027] routing: 33 nets changed, 5 wires destroyed.
  [INFO ECO-0028] detailed routing: 1 markers left.
  [INFO ECO-0029] finishing pass: 0 markers left.
  [INFO ECO-0020] after func_FF      setup    0 missed, worst    69.67 ps; hold    0 missed, worst    10.13 ps

and from sign-off on its result::

  FAIL  slack        52 of 55 items passed, 236 s
        fail setup/func/SS: -0.063833 ns (at least 0), u_data.g_way[2].u_data.u_macro/rd_out[76]
             to u_data.write_data_q[76]$_DFF_P_/D; 475 of 12192 endpoints miss, by 12.26 ns in all
        fail output_setup/func/SS: -0.023384 ns (at least 0), u_miss.link_out_data[88]$_DFFE_PP_/QN to link_out_data[88]
        fail pending/hold/*/FF: nothing fails under the pending row tywyn_bank:slack:hold/*/FF: remove the row
  figures: period_ns=0.851 setup_slack_ns=-0.063833 hold_slack_ns=0.010125
  PASS  placement    4 of 4 items passed, 11 s
  PASS  grid         7 of 7 items passed, 68 s
  PASS  routing      5 of 5 items passed, 228 s
  PASS  drc          3 of 3 items passed, 563 s
        note: the deck ran on 48 of the die's 240 windows; --seed draws others
        note: 19185 markers lie in 9 rules that stock blocks break too, and are not judged
  PASS  lvs          7 of 7 items passed, 71 s

The layout checks (``--only placement,grid,routing,drc,lvs``) passed on the 5 ps result as well. After the checks the final files were written again by ``bank-eco`` with the make files and stage as they now stand, and the DEF, netlist and SPEF came out identical, with the GDS streamed again from that DEF.

Cause
-----

This bank meets hold everywhere, and the one-endpoint hold miss at FF of the earlier bank (``u_data.write_data_q[65]`` into ``wd_in[65]``) is not in it. At 10 ps the hold steps did what they are for: hold repair put 13 buffers on the paths of the 14 endpoints under the margin and left the scan input of ``u_pipe.m_address[5]`` (RSZ-0064), which one delay cell took from +5.1 to +17.7 ps.

The setup misses at SS are not last misses that sizing can close. Sizing found one change, the capture flop of the worst path (``u_data.write_data_q[76]``, +1.8 ps at sign-off), and took back every other trial. The full repair with buffering made no change either. The worst path starts at data macro 2, whose clock arrives at 528.5 ps against 224.7 ps at the capture flop. The arrival grows by 179 ps at ``clkbuf_4_5_0_clk`` and by 172 ps at ``clkbuf_5_15__f_clk`` on the macro's branch, against 26 to 52 ps at each other buffer of both branches. Of the 476 endpoints, 246 are ``u_pipe.queue`` registers behind ``rsp_ready`` (550 ps input budget), up to -51.8 ps, and 71 and 63 lie on the data macros' write data (``u_data.g_buffer`` address to ``u_data.write_data_q``, and ``write_data_q`` to ``wd_in``). These need the clock tree or the logic changed, which the stage does not do.

In a first run the layout tool's hold repair also padded 612 endpoints that met the 5 ps margin, against coupling that sign-off does not time, with 328 buffers and 61 resized cells, while the worst hold stayed at +5.14 ps. The stage now asks it to pad only the endpoints under the margin (``tools/eco_settings.tcl``).

Not run or open
---------------

* Setup at SS stays failed (-63.8 ps, 475 endpoints), and output setup of ``link_out_data[88]`` at -23.4 ps.
* The pending row ``tywyn_bank:slack:hold/*/FF`` no longer matches a failure, and sign-off fails it until the row is removed from ``signoff/pending``.
* The top's stage (``top-eco``) was not run, since no routed top was at hand. Only its make rule was expanded (``make -n``).
* The ECO netlist was not proved equal to the RTL, and gatesim, the other checks of the whole sign-off run and the top's flat timing were not run. The antenna check is not applicable on this kit.
* The delay cell ``HB1xp67`` is barred from the flow's own repairs with the platform's other ``xp`` cells, and the stage takes it by name.
* The stage starts from the routed 6_final.odb each time, so the parasitics must be those of the routed layout, which the target checks by the DEF's digest in sign-off's report. A second round on an ECO result is not supported.
* Every mode's SDC is read in one session for all corners, so the port budgets' reference register is chosen over the three corners, where sign-off chooses it for each corner alone.
* New and changed nets are timed without extracted wires until the stage's closing extraction, which is one reason for the margin.
