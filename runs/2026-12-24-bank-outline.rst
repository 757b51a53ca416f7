Bank at its outline, with the data macros read from registers
==============================================================

The routed bank of a61ba04 has a core of 151.848 x 146.88 um (die 22,627 um2, 47.7% utilization) against the specification's 62% and the outline goal of 18,000 um2, and misses setup at SS by 124.7 ps on data-macro inputs (`bank routed`_). This run finds the outline at which the bank routes, and changes the RTL so that every data-macro input comes from registers.

Cause
-----

No layer below M6 passes over the data macros, which block M1 to M4 over their full 84 um height. Every wire between the two logic columns therefore crosses the bank above or below the macro row. The global router names the cut through the middle pair of macros::

  [WARNING GRT-1285] 1473 nets must cross the edge of the area from (0.0, 0.0) to (60.4, 119.9) um, but at these settings
  the router counts 983 tracks across it, so the route can't finish.

In the frozen RTL each data macro has its own write-data multiplexer of the line-buffer word and both data write buffer entries, and the word select reads all four macros, so about 400 write bits and 256 read bits cross that cut in each direction. The worst setup paths of the routed bank were the select of those write multiplexers from the line-buffer state (-124.7 ps, a 141 ps repeater stage over the 4 x 128 loads) and the hit way from the tag compare into each macro's address, enable and write enable (-118.9 ps).

Trials
------

Each trial is the stock flow to global route at three threads, with the bank of a61ba04 or with a scratch copy of its RTL in which the four macros share one write-data bus and one read bus (*shared*). A core of 146.016 x 118.8 um is a wide, low bank that would leave a 100 um channel within the top's goal, and 129.6 x 133.92 um is the square one.

===== =================== ========================================= ========= ============ ========= ========================
Trial Core (um)           Data macros                               Buses     Nets across  Tracks    Global route
===== =================== ========================================= ========= ============ ========= ========================
A     146.016 x 118.8     pairs, flush with the north edge          one a way 1,473        983       fails
B     146.016 x 118.8     pairs, 8 um below the north edge          one a way 1,474        1,085     fails
C     146.016 x 118.8     all R0, a logic column west of each       one a way 1,475        1,048     fails
D     146.016 x 118.8     as B                                      shared    1,458        1,101     fails
E     146.016 x 118.8     as C                                      shared    2,487        2,171     fails
F     146.016 x 118.8     as A                                      shared    1,258        1,060     fails, 12,696 overflow
G     129.6 x 133.92      as A                                      shared                           routes, 125 overflow
H     129.6 x 133.92      as A                                      one a way 1,488        1,413     fails
I     129.6 x 133.92      pairs, 6 um below the north edge          shared                           routes, 119 overflow
===== =================== ========================================= ========= ============ ========= ========================

Only the square bank leaves enough height beside the macros (about 46 um, some 1,400 tracks), and only with shared buses. A strip above the macro row adds little, since every track that crosses the middle must still pass the pair in the middle. Trial I, taken to GDS, routed with zero markers at 61.1% utilization. A column west of each way (C, E) made the cut through the middle wider, since every way's column then talks to the band.

A wide, low bank would have kept the top's channel at 100 um inside its goal. The square bank leaves 67.5 um for it at 230,000 um2, and the top's first global route in that channel overflowed by 144,292 tracks (M2 56%, M4 80% and M6 17% used at the middle cut). The top therefore keeps its 100.44 um channel round the new bank (644 of overflow at the same step), with a die of 742.824 x 371.52 um, and misses its outline goal (see the README).

Change
------

The specification now reads the data macros one stage later (stage E) from the hit way registered at the end of stage M, with an owner flag per macro registered a cycle ahead, one write port that all four macros share, a three-entry data write buffer and a five-entry output queue (tywyn-l1 design plan, sections Pipeline, Store path and Data macro access). The read-hit latency goes from 6 to 7 cycles (tywyn-l1 interface specification, section Latency). The design review of the change and its findings are in the tywyn-l1 design review, rows C1 to C11. The bank's throughput in the workload run went from 0.956 to 0.985.

The same change replaces the probe of stage X by trials, which removes the 7-cycle grant of the release behind a skid-waiting acquire (``+test=locks`` at gaps 2 to 4, now 5 cycles).

Result
------

With the first version of the changed RTL the square core of 129.6 x 133.92 um (die 130.68 x 135.0 um, 17,642 um2) routed with zero markers with the row flush with the north edge. A 6 um strip above the row overflowed at global route, over the middle pair. After the fixes of the design review (rows C1 to C10), which added a compare and moved cells, the same core failed global route again::

  [WARNING GRT-1285] 1488 nets must cross the edge of the area from (0.0, 0.0) to (65.5, 135.0) um, but at these settings
  the router counts 1413 tracks across it, so the route can't finish.

The square bank is therefore within a few dozen tracks of its limit, and the committed flow keeps the routed outline of 152.928 x 147.960 um. A taller core within the goal (129.6 x 136.62 um, die 17,995 um2) was started and stopped unfinished.

==================================== ======================== ========================
Figure                               a61ba04, routed           first changed RTL, square
==================================== ======================== ========================
Die                                  152.928 x 147.960 um      130.680 x 135.000 um
Utilization (cells, taps, macros)    47.7%                     63.1%
Cells                                31,916                    34,453
Setup at SS                          -124.7 ps (sign-off)      -222.5 ps (flow's report)
Worst class                          data-macro pins           write-port address copy
Hold at FF                           +9.2 ps (sign-off)        +7.5 ps (flow's report)
Router markers                       0                         0
==================================== ======================== ========================

The new worst path runs from ``u_pipe.m_store`` through the choice of the next write-port entry (ten gates, 450 ps) and a 120 um wire to the copy of the access address for the east pair (``u_data.access_address_q[1]``), which the plan places in that pair's column. The choice is formed in the band and its result crosses the bank, so the copy gains nothing until its inputs are copied too.

The top laid out round that square bank, with the 100.44 um channel (die 742.824 x 371.52 um), reached detailed routing with 76 markers left, setup at SS of -264.8 ps on global-route parasitics, 36.1% SLVT cells and 12,401 hold buffers at the tree step. It was not taken further.

Not run: sign-off of either square layout, and a detailed route of the taller core.

Landed bank
-----------

The committed flow lays the stage-E RTL out at the routed outline of 152.928 x 147.960 um. In the CI rehearsal of commit 9172d3a it routed with zero markers at 49.0% utilization (34,052 cells, 24.0% SLVT, 4,588 hold buffers), and sign-off's slack check gave setup at SS of +9.0 ps in every mode, against -124.7 ps on the bank of a61ba04, with one hold endpoint at FF at -2.6 ps::

  fail hold/func/FF: -0.002601 ns (at least 0), u_data.write_data_q[65]$_DFF_P_/QN to u_data.g_way[2].u_data.u_macro/wd_in[65];
  1 of 12192 endpoints miss
  figures: period_ns=0.851 setup_slack_ns=0.009018 hold_slack_ns=-0.002601

.. image:: images/tywyn_bank_stage_e.png
   :width: 480

The top laid out round it at its routed outline routed with zero markers, and its slack check gave setup at SS of -220.8 ps (5,049 endpoints) and new hold misses of up to 49 ps at core-port inputs at every corner, whose cause was not traced in this session.

.. _bank routed: 2026-12-24-bank-routed.rst
