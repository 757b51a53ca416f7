tywyn-l1 integration notes
==========================

tywyn-l1 is delivered as one hardened block, ``tywyn_l1``, in ASAP7, which contains eight hardened ``tywyn_bank`` partitions. The chip carries 16 instances of it, one per cluster. Two revisions are delivered, A0 and B0, with the same outline, pins and device layers. The ports and registers are specified in the tywyn-l1 interface specification, and the floorplan and clocking in the tywyn-l1 design plan.

The figures in these notes come from the A0 layouts of the run record "Two top ECO rounds with the slew ECO, and whole runs of both revisions", the bank after its timing ECO and the top after its two timing ECO rounds, and from the A0 hand-off views built from them. Figures of the bank hold for each of its eight instances.

Outline and pins
----------------

The block's die is 794.880 x 397.440 um (315,917 um2), with a core of 794.016 x 396.360 um. Each bank's die is 152.928 x 147.960 um. The block's signals route up to M7, and M8 and M9 carry its supply mesh. Its abstract obstructs every layer from M1 to M9 over the whole outline, so the chip routes nothing across the block and joins its supply only at the M9 pins.

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 46

   * - Pins
     - Count
     - Layer
     - Place
   * - Core ports of cores 0 to 7
     - 1,480
     - M7
     - North edge, x from 181.7 to 777.4 um, in core order west to east, each core over its own span
   * - Core ports of cores 8 to 15
     - 1,480
     - M7
     - South edge, the same span and order
   * - ``ahb_*``
     - 94
     - M6
     - West edge, y from 234.4 to 270.1 um
   * - ``hclk``, ``hresetn``
     - 2
     - M6
     - West edge, y 233.6 and 234.0 um
   * - ``mu_*``
     - 301
     - M6
     - West edge, y from 170.0 to 227.6 um, at the height of the channel between the bank rows
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 40
     - M6
     - West edge, y from 148.9 to 163.9 um
   * - ``clk``, ``rst_n``
     - 2
     - M6
     - West edge at the southwest corner, y 1.5 and 3.0 um, next to the chip's clock spine

The port budgets assume that each core sits beside its own span.

Supplies
--------

The supply nets are ``VDD`` and ``VSS`` at 0.7 V nominal. The block's supply pins are its M9 straps, 1.6 um wide and running the full height of the core (y from 0.531 to 396.909 um). Each net has a strap every 5.4 um, the two nets alternate, and there are 147 ``VDD`` and 148 ``VSS`` straps. The chip's grid must reach the straps along their length. Inside the block M8 crosses the M9 straps, M6 and M7 straps tie them to the banks' M5 supply pins, and each bank has M1 and M2 rails and M3 and M5 straps.

The block's budget for static IR drop is 2.5% of the supply from its M9 pins, split as 1.0% inside each bank and 1.5% in the top. The A0 sign-off runs of the run record "Two top ECO rounds with the slew ECO, and whole runs of both revisions" read 0.92% inside the bank and 0.98% on ``VDD`` and 0.84% on ``VSS`` in the top, with the workload's power at TT (51.4 mW a bank, 477 mW for the block). Any drop in the chip's grid above the M9 pins comes on top of the budget.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Port
     - Requirement
   * - ``clk``
     - 851 ps in functional mode, 10 ns in shift and capture. It enters at the southwest corner, and a trunk runs up the west column and east along the channel to one tap per bank row.
   * - ``hclk``
     - 2.5 ns in functional mode, 10 ns in shift and capture, asynchronous to ``clk``. It clocks only the AHB-Lite slave in the west column.
   * - ``rst_n``
     - Asynchronous, active low. It may be asserted and released at any time, and it is synchronized inside.
   * - ``hresetn``
     - Active low, released synchronously to ``hclk`` as AHB-Lite requires. It has no synchronizer inside and must meet the AHB-Lite input budget.

The latency that the chip's clock tree sees at each clock pin is the clock tree path of the block's Liberty views, from the pin to the earliest and the latest register or macro clock pin, banks included. The figures are for an ideal edge at the pin, from the A0 views of the run record "Two top ECO rounds with the slew ECO, and whole runs of both revisions". The B0 views differ by at most 0.8 ps. The project's flat check reads the latest sink at 701.4 ps at SS without derates. An input slew of 320 ps adds about 22 ps at SS and 11 ps at FF.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - ``clk`` earliest
     - ``clk`` latest
     - ``hclk`` earliest
     - ``hclk`` latest
   * - SS
     - 599.2 ps
     - 696.5 ps
     - 95.0 ps
     - 106.9 ps
   * - TT
     - 503.4 ps
     - 586.2 ps
     - 75.9 ps
     - 87.2 ps
   * - FF
     - 450.5 ps
     - 535.4 ps
     - 63.6 ps
     - 79.1 ps

The plan limits the insertion delay of ``clk`` to 646 ps at SS, so the latest figure misses its limit (see Known misses). The bank's own view gives 184.8 to 232.3 ps at SS from its clock pin.

Both clocks must run while either reset is asserted. ``rst_n`` passes a two-flop synchronizer and a pipeline of reset flops, five flops deep from the pin to the leaves of the top and one more inside each bank. ``rst_n`` also resets the miss unit's end of the link, so the chip must apply it to the miss unit and the block together.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Reset
     - Minimum length
     - Seen at the ports
   * - ``rst_n``
     - 16 cycles of ``clk`` and 4 cycles of ``hclk``
     - ``core_req_stop`` high and ``core_rsp_valid``, ``mu_out_valid`` and ``mu_in_ready`` low from the eighth rising edge of ``clk`` after ``rst_n`` falls until ``core_req_stop`` falls, at or before the eighth edge after it rises, the first edge after a change counting as the first (interface specification, section Resets). The AHB-Lite slave answers ERROR meanwhile.
   * - ``hresetn``
     - 4 cycles of ``hclk``
     - The AHB-Lite slave returns to idle with ``ahb_hreadyout`` high. Core-domain state is kept.

What each reset empties, and when the first request may follow, is specified in the interface specification, section Resets.

Port timing
-----------

The budgets give the share of the cycle that the chip outside the block may take, for setup, on every port of a group.

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 38

   * - Ports
     - Input delay
     - Output delay
     - Clock
   * - ``core_*``
     - 380 ps
     - 380 ps
     - ``clk``
   * - ``mu_*``
     - 425 ps
     - 425 ps
     - ``clk``
   * - ``ahb_*``, ``hresetn``
     - 1.0 ns
     - 1.0 ns
     - ``hclk``
   * - ``scan_in``, ``scan_out``, chains 0 to 17
     - 255 ps, 3.0 ns in shift and capture
     - 255 ps, 3.0 ns in shift and capture
     - ``clk``
   * - ``scan_in``, ``scan_out``, chain 18
     - 750 ps, 3.0 ns in shift and capture
     - 750 ps, 3.0 ns in shift and capture
     - ``hclk``
   * - ``rst_n`` in shift and capture
     - 3.0 ns
     -
     - ``clk``

The scan budgets are 30% of the clock's period. The other budgets stay the same in shift and capture, where both clocks run at 10 ns, and ``scan_en`` and ``test_mode`` hold one value for each mode. The delays count from the mean clock arrival at the block's port registers. The chip's clock tree must deliver ``clk`` to the cores' and the miss unit's registers within its own skew of that arrival, using the latency in the Liberty views. Hold is met inside the block for zero external delay at FF, apart from the misses listed below. The constraints model each input as driven by a BUFx4 behind the outside register, each clock pin by a BUFx8, and each output as loaded by 4 fF. The Liberty views are written without those drivers.

Scan and test modes
-------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 851 ps, ``hclk`` 2.5 ns
   * - ``shift``
     - 1
     - 1
     - both 10 ns
   * - ``capture``
     - 0
     - 1
     - both 10 ns

Each of the 19 chains has its own ``scan_in`` and ``scan_out`` bit, numbered as in the interface specification, section Scan ports. Bits 15:0 are the bank chains, two per bank, with 5,917 flops in each bank. Bits 17:16 are the top's ``clk`` chains and bit 18 its ``hclk`` chain, with 14,200 flops between them. The chip connects the chains to its test controller, and chain 18 must be shifted with ``hclk``. In test mode ``rst_n`` reaches the reset root directly, so the tester asserts the core-domain reset from the pin. In functional mode ``scan_en`` and ``test_mode`` must be tied low or driven low by the test controller.

Spare cells
-----------

The B0 changes are made from these spares, and every later metal-only change must be made from what they leave. The counts are those of the A0 layouts, from the project's spare check. Each B0 change is limited to 30 spare gates.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Level
     - Spares
     - Mix
   * - ``tywyn_bank``
     - 910, 2.53% of 35,947 instances; 886 left after B0
     - 143 AO22 (70 SLVT), 73 AOI22, 81 OAI22 (8 SLVT), 97 NAND2 (24 SLVT), 89 NOR2 (16 SLVT), 73 XNOR2, 208 inverters (62 SLVT), 73 buffers and 73 tie-high cells, with 87 tie-low cells that hold the groups' inputs. The SLVT groups stand at the B0 forward's hook points, which the layout finds in the placed netlist, and beside the lock buffer. B0 takes 24 of them. The bank has no spare flop. These are the counts of the bank of the run record "Release queue, bank clock and Vt, and B0 on one new layout".
   * - ``tywyn_l1``
     - 3,061, 2.62% of 116,984 instances outside the banks; 3,042 left after B0, which takes 19 gates and 2 flops
     - 303 AO22, 303 AOI22, 303 OAI22, 308 NAND2, 307 NOR2, 303 XNOR2, 603 inverters, 303 buffers, 29 scan flops and 603 tie cells are placed as spares. These are the cells of the top of the same run record. Two of the flops stand on ungated ``clk`` leaves by the register file and two on ungated ``hclk`` leaves by the AHB-Lite slave.

Known misses
------------

A0 is not signed off. The misses that matter to the chip are listed here with their figures from the layouts of the run record "Two top ECO rounds with the slew ECO, and whole runs of both revisions", read by the whole sign-off runs of both A0 levels and by the project's own checks. B0 has the same misses: the B0 bank meets setup and hold at every corner, and the B0 top, made again on the A0 top of two ECO rounds, misses setup at SS by 101.5 ps on the same paths. The sign-off configuration's pending list holds every miss, and the README of the repository the current status.

.. list-table::
   :header-rows: 1
   :widths: 30 26 44

   * - Miss
     - A0 figure
     - Effect on the chip
   * - Top setup at SS
     - -101.4 ps at 1,714 endpoints after two ECO rounds
     - The request crossbar from the core ports' heads into the banks. The block does not meet 851 ps at SS.
   * - Flat timing of both levels
     - -105.5 ps setup at SS, hold met (+6.2 ps at FF)
     - The request crossbar, as the top alone.
   * - Insertion delay of ``clk``
     - 701.4 ps at SS, flat, against 646 ps
     - The chip's tree must balance the cores' registers to a later latency than planned.
   * - Die area
     - 315,917 um2 against 230,000 um2
     - The chip's floorplan must reserve the routed outline.

The release-to-grant bound holds within the conditions of the interface specification, section Latency, which limit the releases for the bank launched before the release. More than 20 releases for one bank in some 40 consecutive cycles before the release, or an acquire of the released line that still waits in its port queue at the release, can delay the grant beyond 6 cycles.

Views
-----

``make handoff`` builds the views of each revision into ``build/handoff/REVISION/LEVEL`` and fails if any file is missing or empty. ``make handoff REVISIONS=a0`` builds A0 alone. The views of the current layouts were built from the whole sign-off runs of both banks and both tops (run record "Two top ECO rounds with the slew ECO, and whole runs of both revisions"). Those of release 1.0 were built by its release run (run record "Release run of make signoff"). It takes each level's final layout from the layout flow, sign-off's extraction from that level's last sign-off run, and the bank's views that the top's sign-off run read. It fails when a sign-off run did not read the DEF that is handed off, or when the top's run did not read the bank's GDS and views. B0 is taken from the B0 layouts and their sign-off runs, and its top views are written with the B0 bank's views. Each level's folder holds ``manifest.tsv``, with the size, the SHA-256 and the run and stage that made each file.

.. list-table::
   :header-rows: 1
   :widths: 14 28 58

   * - View
     - Files
     - Content and origin
   * - GDS
     - ``tywyn_l1.gds``, ``tywyn_bank.gds``
     - The final layout of each level on the kit's layers, the top with its banks merged, from the layout flow's final stage after the timing ECO.
   * - LEF
     - ``tywyn_l1.lef``, ``tywyn_bank.lef``
     - Abstract with the outline, signal pins, supply straps as supply pins and obstructions. The top's is written from its final database in the slow view session, the bank's by the bank's view step.
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - Timing model of each level in functional mode at SS, TT and FF, one corner a session. The top's is written from its final database with sign-off's extraction and the bank's view of the same corner. The bank's is the bank's own view, which the top was laid out and signed off with. A0's is written with the layout flow's extraction of the bank, and B0's with sign-off's extraction of the B0 bank, and the manifest names the extraction of each.
   * - Netlist
     - ``tywyn_l1.v``, ``tywyn_bank.v``
     - The final Verilog netlist of each level. The top instantiates the bank eight times.
   * - SPEF
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - Sign-off's extraction of each level's final DEF, the top with the banks as macros. The kit has one set of extraction rules, so the three files of a level are the same.
   * - SDC
     - ``func.sdc``, ``shift.sdc``, ``capture.sdc``, with ``common.sdc`` or ``bank.sdc``, and ``flow.sdc``
     - The modes are ``func``, ``shift`` and ``capture``, each of which sources ``common.sdc`` at the top and ``bank.sdc`` in the bank. ``flow.sdc`` is the layout flow's own and is no mode. The top's constraints source the sign-off command's SDC helper for the mean clock arrival, which is not part of the hand-off.

The SRAM macros in the banks have typical-only timing views in the kit, which sign-off times with twice the derate. These figures therefore rest on typical SRAM timing and are estimates: the bank's internal setup and hold at SS and FF on paths into and out of the macros, the clock tree paths of the views where the earliest or latest sink is an SRAM clock pin, the macro power (3.0 mW for each data macro and 0.6 mW for each tag macro) and the IR drop that follows from it. The bank registers every request at its pins and drives every output from a flop, so no arc at a bank port and no arc at a port of the block passes through a macro.

The B0 respin
-------------

B0 is a metal-only respin of A0 with two changes made with spare cells, the stage-M forwarding in the banks and a status bit in the error register. No cell is added, moved or resized, and a layer XOR of the two GDS shows no difference on the device layers. The outline, the pins and the supply straps are the same in both revisions, so B0 replaces A0 in the chip without change to the chip's floorplan or wiring. Its GDS, Liberty, netlist and SPEF are delivered again, and the chip must be timed with them. What software sees of the difference is specified in the interface specification, section Revision B0. The revision field of the identification register reads 0x00 in both revisions.
