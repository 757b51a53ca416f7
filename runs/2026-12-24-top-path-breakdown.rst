Worst crossbar paths of the routed top
======================================

The routed top of d0cd077 misses setup at SS by up to 215.0 ps, and its worst paths cross the crossbars. This record breaks down the worst path of each crossbar class in mode func, with the parasitics of the sign-off run. The top-level paths use the banks' timing views, as sign-off does (``flow/top/path_classes.tcl`` with ``PATH_LEVEL=top`` in openroad), and the flat paths use both levels' netlists and extractions (the same script with ``PATH_LEVEL=flat`` in sta). ``flow/top/path_breakdown.py paths`` splits the reports, takes each net's wire by layer from the routed DEF, and gives the figures below. ``flow/top/path_breakdown.py holds`` counts the hold buffers. The top-level run gives the sign-off worst slack (-214.96 ps, ``u_bank3/gnt_core[0]`` to ``u_bank4/rsp_ready``). The figures come from these commands, and each timing session ran on two threads::

  PATH_LEVEL=top PATH_REPORT=top.rpt openroad -threads 2 -exit flow/top/path_classes.tcl
  PATH_LEVEL=flat PATH_REPORT=flat.rpt sta -threads 2 -exit flow/top/path_classes.tcl
  python3 flow/top/path_breakdown.py paths top.rpt flat.rpt
  python3 flow/top/path_breakdown.py holds

Paths
-----

================== ======================================================= ======================================================= ========= =========
Class              Launch                                                  Capture                                                 Top (ps)  Flat (ps)
================== ======================================================= ======================================================= ========= =========
Response           ``u_bank0/rsp_valid``                                   ``u_bank7/rsp_ready``                                   -213.6    -202.5
Grant to rsp_ready ``u_bank3/gnt_core[0]``                                 ``u_bank4/rsp_ready``                                   -215.0    -208.9
Grant              ``u_bank7/gnt_core[1]``                                 ``u_bank4/gnt_ready``                                   -196.9    -187.1
Request            ``g_port[0].u_port.read_slot[2]``                       ``u_bank7/req_line[1]``                                 -212.5
Request arbiter    ``g_port[2].u_port.head_request[6]``                    ``u_bank6/req_word[0]``                                 -176.4    -175.9
Grant to port      ``g_port[6].u_port.head_request[0]``                    ``g_port[15].u_port.u_head_gate`` enable                -134.0    -134.0
Ready to port      ``u_bank3/req_release_ready``                           ``g_port[8].u_port.u_head_gate`` enable                 -113.6    -114.6
Flat request       ``g_port[0].u_port.read_slot[2]``                       ``u_bank7/u_pipe.slot_input[0][1]``                               -214.2
================== ======================================================= ======================================================= ========= =========

The grant of one bank into another bank's ``rsp_ready`` is the worst path of the top. A hand-off grant is the urgent class of the core's response arbiter, so ``gnt_core`` of any bank holds back the response grant of every other bank for that core. The worst request path runs through the payload leg of the 16:1 mux, and the worst path through the arbiter's grant and the mux select (``head_request`` to ``req_word``) is 36 ps better. The grant back to the port is a class of its own, from one port's request through the bank's arbiter to another port's pop, and from the bank's ready to the pop. Flat, the loops start at ``u_pipe.queue``, ``u_pipe.gnt_core`` and ``u_pipe.req_release_ready`` and end at ``u_pipe.credits`` and ``u_pipe.table_ready``, and they cross the bank pins of the top-level paths.

Breakdown
---------

Launch rows add up to the arrival and capture rows to the required time, in ps at SS with the 5% derates. The latency inside a bank is the flat clock arrival at the launching or capturing register less the top-level arrival at the bank's clock pin. The bank's view gives only a range for it (min and max clock tree path 151 to 216 ps at 20 ps of slew), and the registers of these paths lie at 173 to 205 ps. The clock to output of a bank is its view's arc less that latency, and the setup inside a bank is the view's setup arc plus it. The flat request takes the same rows from the flat report, with the bank's input buffer and gate under repeaters and logic. Repeaters are the buffers and inverters that repair inserted. The wires are the top's nets, summed from the DEF routes (vias left out). Flat, 9,347 drivers have no parasitics, and none of them has a load (spare gates, unused outputs and unused ports).

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 10 10 10 10 10 10

   * - ps, um
     - Response
     - Grant to rsp_ready
     - Grant
     - Request
     - Request arbiter
     - Grant to port
     - Ready to port
     - Flat request
   * - Launch clock at the bank pin or register
     - 434.4
     - 426.1
     - 425.6
     - 630.5
     - 641.0
     - 627.9
     - 426.1
     - 630.5
   * - Latency inside the launching bank
     - 201.3
     - 201.7
     - 202.5
     -
     -
     -
     - 204.5
     -
   * - Clock to output
     - 195.4
     - 184.9
     - 164.7
     - 64.4
     - 60.5
     - 62.0
     - 149.3
     - 64.4
   * - Wire
     - 116.9
     - 123.8
     - 119.6
     - 204.1
     - 253.8
     - 196.4
     - 200.6
     - 207.3
   * - Repeaters
     - 180.4
     - 186.7
     - 241.6
     - 362.5
     - 197.4
     - 217.8
     - 225.5
     - 418.1
   * - Logic
     - 250.3
     - 261.5
     - 271.7
     - 244.6
     - 315.7
     - 319.2
     - 207.3
     - 286.7
   * - **Arrival**
     - 1378.7
     - 1384.7
     - 1425.7
     - 1506.1
     - 1468.4
     - 1423.3
     - 1413.3
     - 1607.0
   * - Capture edge
     - 851.0
     - 851.0
     - 851.0
     - 851.0
     - 851.0
     - 851.0
     - 851.0
     - 851.0
   * - Capture clock at the bank pin or register
     - 376.1
     - 382.0
     - 382.0
     - 376.1
     - 367.1
     - 486.2
     - 498.8
     - 378.6
   * - Latency inside the capturing bank
     - 175.4
     - 173.7
     - 172.8
     - 177.4
     - 178.0
     -
     -
     - 174.9
   * - Uncertainty
     - -26.0
     - -26.0
     - -26.0
     - -26.0
     - -26.0
     - -26.0
     - -26.0
     - -26.0
   * - Reconvergence pessimism
     - 30.6
     - 30.6
     - 30.6
     - 30.6
     - 30.6
     - 39.0
     - 30.6
     - 30.6
   * - Setup inside the bank or at the register
     - -242.0
     - -241.6
     - -181.6
     - -115.5
     - -108.6
     - -60.8
     - -54.6
     - -16.3
   * - **Required**
     - 1165.1
     - 1169.7
     - 1228.8
     - 1293.6
     - 1292.1
     - 1289.4
     - 1299.8
     - 1392.8
   * - **Slack**
     - -213.6
     - -215.0
     - -196.9
     - -212.5
     - -176.4
     - -134.0
     - -113.6
     - -214.2
   * - Repeaters (count)
     - 13 SLVT
     - 12 SLVT
     - 14 SLVT
     - 2 SLVT, 5 LVT
     - 6 SLVT
     - 10 SLVT
     - 7 SLVT
     - 3 SLVT, 5 LVT
   * - Logic gates (count)
     - 10 SLVT
     - 12 SLVT
     - 11 SLVT
     - 4 SLVT, 2 LVT
     - 7 SLVT, 1 LVT
     - 12 SLVT
     - 4 SLVT, 1 LVT
     - 4 SLVT, 3 LVT
   * - Wire on M2 to M5 (um)
     - 159.2
     - 120.2
     - 202.5
     - 341.1
     - 525.9
     - 283.0
     - 394.8
     - 365.8
   * - Wire on M6 and M7 (um)
     - 488.1
     - 559.9
     - 479.5
     - 355.2
     - 155.6
     - 543.7
     - 323.7
     - 355.2
   * - Launch to capture, straight line (um)
     - 487.7
     - 508.8
     - 477.5
     - 460.5
     - 196.7
     - 113.6
     - 441.7
     - 460.5
   * - Launch to capture in x and y (um)
     - 577.8
     - 599.4
     - 477.5
     - 540.5
     - 264.2
     - 160.3
     - 523.3
     - 540.5
   * - The same, through the path's farthest cell (um)
     - 577.8
     - 599.4
     - 554.4
     - 578.1
     - 288.5
     - 735.9
     - 523.3
     - 578.1
   * - Skew (launch less capture latency less pessimism)
     - 53.6
     - 41.5
     - 42.7
     - 46.4
     - 65.3
     - 102.7
     - 101.2
     - 46.4
   * - Repeated M6/M7 wire over the farthest-cell length
     - 284.8
     - 295.5
     - 273.3
     - 285.0
     - 142.2
     - 362.8
     - 258.0
     - 285.0
   * - **Left of 825 ps at zero skew with that wire**
     - **-147.5**
     - **-158.4**
     - **-66.2**
     - 115.6
     - 198.0
     - 20.3
     - 155.9
     - 113.9

The layers of every net of 50 um or more on the paths, in um from the routed DEF, with layers under 2 um left out (``path_breakdown.py paths`` lists every net)::

  response           _014053_ 74.1 (M4 25.8, M6 34.0, M7 12.3), net31191 86.5 (M4 3.6, M6 70.0, M7 11.7),
                     net14894 67.6 (M3 2.1, M5 10.3, M6 26.9, M7 26.4), net24536 69.0 (M4 4.2, M6 54.4, M7 8.6),
                     net24537 86.3 (M6 77.1, M7 8.0), 19 shorter nets 263.1
  grant to rsp_ready _014833_ 54.0 (M4 4.5, M6 36.1, M7 12.2), net31252 65.6 (M6 54.9, M7 10.2),
                     net30252 52.1 (M2 3.6, M3 3.2, M4 4.6, M6 7.6, M7 32.0), net29005 135.0 (M6 134.6),
                     21 shorter nets 373.7
  grant              _021256_ 93.7 (M5 2.5, M6 84.6, M7 6.5), net31532 61.1 (M5 2.3, M6 51.6, M7 7.2),
                     net34425 116.9 (M5 4.0, M6 87.5, M7 23.2), 23 shorter nets 410.4
  request            _032898_ 97.1 (M6 95.2), net18737 112.0 (M5 3.2, M6 61.2, M7 46.7),
                     net33283 116.5 (M2 17.3, M3 8.6, M4 7.9, M5 15.9, M6 19.2, M7 47.6),
                     net21595 112.6 (M2 44.9, M3 6.7, M4 48.4, M5 7.6, M6 5.0),
                     net33995 143.5 (M2 18.4, M4 55.2, M5 12.3, M6 46.5, M7 9.5), 9 shorter nets 114.5
  request arbiter    net26928 105.5 (M2 37.7, M3 25.2, M4 12.1, M5 18.6, M7 10.1),
                     net23519 71.6 (M2 12.7, M3 30.7, M4 5.4, M5 22.8),
                     net28515 59.9 (M2 2.4, M3 4.2, M4 4.4, M5 10.7, M7 36.5),
                     net19144 121.9 (M2 19.5, M3 14.4, M4 54.1, M5 19.6, M6 6.7, M7 7.6),
                     _052368_ 52.3 (M4 20.7, M5 2.3, M6 23.4, M7 5.8),
                     net33763 169.1 (M2 17.9, M3 5.9, M4 76.3, M5 31.9, M6 29.4, M7 7.7), 9 shorter nets 100.9
  grant to port      _012254_ 75.1 (M5 4.0, M6 68.7), net14245 60.7 (M4 8.3, M5 4.8, M6 41.1, M7 5.4),
                     net14244 51.7 (M5 3.0, M6 44.6), net32267 117.4 (M4 12.2, M5 17.6, M6 72.3, M7 13.6),
                     _034121_ 79.1 (M2 7.5, M3 5.0, M4 16.3, M5 12.2, M6 23.4, M7 14.7),
                     net33522 98.8 (M2 16.1, M3 4.7, M4 19.9, M5 14.7, M6 38.5, M7 4.9),
                     net20837 83.7 (M4 13.7, M5 5.3, M6 52.5, M7 8.8),
                     net30521 76.2 (M4 51.1, M5 4.5, M6 16.3, M7 4.2), net30522 73.1 (M6 62.8, M7 9.2),
                     14 shorter nets 110.8
  ready to port      _015085_ 129.8 (M2 25.5, M3 3.0, M4 55.0, M5 6.9, M6 27.7, M7 11.7),
                     net31295 84.4 (M2 54.6, M3 6.2, M4 20.7, M5 2.9),
                     net6132 96.4 (M2 21.9, M3 6.2, M4 22.7, M5 19.6, M6 13.7, M7 12.3),
                     _034459_ 204.2 (M3 6.6, M4 4.5, M5 26.2, M6 47.8, M7 118.3),
                     net30586 64.5 (M4 4.0, M6 48.5, M7 10.8), 8 shorter nets 139.0

The best-repeated long net on these paths is ``gnt_core[0]`` of ``u_bank3`` into the core's arbiter: a BUFx12f and five INVx6 and INVx8, all SLVT, over 255.0 um in x and y (252.9 um of wire, 235.1 um of it on M6 and M7), in 125.7 ps with the wires. That is 0.49 ps/um, which the table takes for a well-repeated wire on M6 and M7 at SS. The last row keeps the clock to output, the logic and the setup of each path, takes the clock skew to zero and replaces the wire and repeaters by that figure over the farthest-cell length.

Inside the banks the loops are not registered at the pins. ``u_pipe.gnt_core[0]`` is an LVT SDFHx2 with ten loads (103.1 ps to QN), and an LVT BUFx2 drives the pin (53.1 ps). Behind ``rsp_ready`` the credit counter takes 168.0 ps of logic (an LVT XNOR2, OR3 and AO221 among nine gates) and 48.9 ps of buffers before ``u_pipe.credits[2]``. The flat request ends in a BUFx2 and an AO32 at ``u_pipe.slot_input``, 117 ps with the setup.

Conclusions
-----------

The response loops cannot fit one cycle even with zero skew and straight, well-repeated wires. They are already routed nearly straight, 75% to 82% on M6 and M7, and repeated within 15 ps of the best net, and the clock and the wires together give back only 56 to 66 ps. What remains is about 430 ps of bank interface (the clock to output and the path from ``rsp_ready`` to its register), 250 to 262 ps of arbiter logic, and 578 to 599 um between a bank in one row and a bank at the other end of the other row. No placement of the arbiter shortens that distance, since every core's arbiter takes requests from all eight banks. A ``rsp_ready`` that the bank registers at its pin (an input buffer and a setup, about 40 ps in place of 242 ps) would leave 43 to 55 ps. A credit on the response side, which the record "Top routed and signed off whole" already asked for, takes the ready out of the loop in the same way.

The grant loop misses by 28 ps over the direct distance and by 66 ps through its arbiter in the middle of the channel. Its flop in the bank is already SLVT (47.3 ps), but it drives an INVx1 with eleven loads and a BUFx2 at the pin (97.4 ps together), and behind ``gnt_ready`` lie 131.4 ps of logic before ``u_pipe.table_ready``. A ``gnt_ready`` registered at the pin would close the loop with about 75 ps to spare, while a strong pin driver straight from the flop, if it saved 60 of those 97.4 ps, would close it only over the direct distance.

Every request class fits once the clock and the wiring are right. The request path loses 46.4 ps to skew, because the port registers are clocked 77 ps after the bank's input registers, and 282 ps to wiring, which runs 341 um on M2 to M5 through LVT INVx1 and INVx2 repeaters and a BUFx4 with nine loads. The path through the arbiter runs 526 of its 681 um below M6. The grant back to the port turns at bank 0's arbiter, about 290 um west of port 6 and 360 um west of port 15, and leaves only 20 ps over that length. It also loses 102.7 ps to the skew between the port registers and the head gates.

Hold buffers
------------

The final netlist holds 34,812 hold buffers (``hold`` and a number). Repair numbers its buffers on from the last name, so the widest gap in the numbers parts the tree step (18,413, the log's 18,409 and 4) from the repair after global routing (16,399, the log's 16,398 and 1). Each buffer is traced backward from its input through buffers and gates to the registers, ports and bank outputs that drive it, and forward from its output to the registers, ports and bank inputs that it reaches. The first rule that matches names its class, in this order: a scan input of a flop, a scan port or a bank scan pin, an ``mu_in_*`` input, another ``core_*`` input, any other input, a bank output, a bank input at the end, an output port, and else register to register.

====================================== ========== ============== ========
Class                                  Tree step  Global route   All
====================================== ========== ============== ========
Scan chain                             17,921     2,757          20,678
Core-port inputs into the ports        97         9,802          9,899
Bank outputs into top registers        92         2,895          2,987
``mu_in_*`` into the merge             278        286            564
Top registers to output ports          0          476            476
Top register to top register           12         165            177
Other inputs (AHB-Lite, link, resets)  13         10             23
Top registers into bank inputs         0          8              8
All                                    18,413     16,399         34,812
====================================== ========== ============== ========

Of the scan-chain buffers 15,171 sit on links between core-port registers, and 429 also reach functional loads. Most core-port buffers reach back to write data (5,559) or addresses (2,840). Of the bank outputs 2,099 come from ``link_out_*`` into the merge, 343 from ``req_ready`` and ``req_release_ready`` into the request arbiters and 298 from ``rsp_rdata`` into the port response registers.

Not measured
------------

The split of a bank's arcs rests on the flat latency of the registers that the flat paths reach, since the view gives only a range. The well-repeated wire figure comes from one net of the paths, not from a sweep of repeater size and spacing, and the zero-skew rows keep the logic and bank interfaces as they are. Flat timing here reads sign-off's extractions of both levels and gives -214.2 ps at worst, while the project's flat check, which reads the layout tool's own extraction, gives -294.9 ps on the path from port 15 to bank 3 (-209.2 ps here). That difference was not traced. The hold classes are structural and do not say which hold check each buffer repaired, and hold was not timed in this run.
