tywyn-l1 integration notes
==========================

tywyn-l1 is delivered as one hardened block, ``tywyn_l1``, in ASAP7, which contains eight hardened ``tywyn_bank`` partitions. The chip carries 16 instances of it, one per cluster. Two revisions are delivered, A0 and B0, with the same outline, pins and device layers. The ports and registers are specified in the tywyn-l1 interface specification, and the floorplan and clocking in the tywyn-l1 design plan.

Views
-----

Every view is built under ``build/`` and none is kept in the repository. The hand-off target that builds the whole set for each revision does not exist yet, because neither level is routed. Today ``make bank-abstract`` writes the bank's LEF and its Liberty view for each corner from the clock-tree stage, and the top is placed with those views.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - The block with its banks merged, on the kit's layers, pins on their drawing and pin layers.
   * - LEF
     - Abstract of the block with its outline, signal pins, the M9 supply straps as supply pins, and obstructions on the routing layers.
   * - Liberty
     - One file per corner (SS, TT and FF), written from the routed block with its extracted parasitics, in functional mode.
   * - Netlist
     - The routed Verilog netlist of the top, and of the bank, which the top instantiates eight times.
   * - SPEF
     - Extracted parasitics per corner, one file per level.
   * - SDC
     - One file per mode (``func``, ``shift``, ``capture``), as used for the sign-off timing.

The SRAM macros in the banks have typical-only timing views in the kit. Every arc of the Liberty views that passes through a macro therefore rests on typical SRAM timing with the sign-off derate, and should be treated as an estimate.

Outline and pins
----------------

The block is a 2:1 rectangle whose size follows the bank outline. It is about 646 x 323 um with the planned bank outline and about 694 x 347 um with the outline of the current bank layout trial, both trial figures. Its signals route up to M7, and M8 and M9 carry its supply mesh.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Pins
     - Layer
     - Edge
   * - Core ports of cores 0 to 7
     - M7
     - North, in core order west to east, each core over its own span
   * - Core ports of cores 8 to 15
     - M7
     - South, in core order west to east
   * - ``mu_*``
     - M6
     - West, at the height of the channel between the bank rows
   * - ``ahb_*``, ``hclk``, ``hresetn``
     - M6
     - West, north of the link pins
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - M6
     - West, south of the link pins
   * - ``clk``, ``rst_n``
     - M6
     - West, at the southwest corner, next to the chip's clock spine

The port budgets assume that each core sits beside its own span.

Supplies
--------

The supply nets are ``VDD`` and ``VSS`` at 0.7 V nominal. The block's supply pins are its M9 straps, which the chip's grid must reach along their length. The block's own budget for static IR drop is 2.5% of the supply from its M9 pins, split as 1.0% inside each bank and 1.5% in the top. Any drop in the chip's grid above the M9 pins comes on top of that budget.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Port
     - Requirement
   * - ``clk``
     - 851 ps in functional mode, 10 ns in shift and capture. It enters at the southwest corner. The insertion delay inside the block is at most 646 ps at SS (planned 590 ps) and is contained in the Liberty arcs.
   * - ``hclk``
     - 2.5 ns in functional mode, 10 ns in shift and capture, asynchronous to ``clk``.
   * - ``rst_n``
     - Asynchronous, active low. It may be asserted and released at any time, and it is synchronized inside.
   * - ``hresetn``
     - Active low, released synchronously to ``hclk`` as AHB-Lite requires. It has no synchronizer inside and must meet the AHB-Lite input budget.

Both clocks must run while either reset is asserted. The minimum length of each reset, and what the block does during and after it, are given in the tywyn-l1 interface specification, section Resets. ``rst_n`` also resets the miss unit's end of the link, so the chip must apply it to the miss unit and the block together.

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

The delays count from the mean clock arrival at the block's port registers. The chip's clock tree must deliver ``clk`` to the cores' and the miss unit's registers within its own skew of that arrival, using the latency in the Liberty views. Hold is met inside the block for zero external delay at FF.

Scan
----

Each of the 19 chains has its own ``scan_in`` and ``scan_out`` bit, numbered as in the tywyn-l1 interface specification, section Scan ports. The chip connects the chains to its test controller, and the chains of the ``hclk`` domain (bit 18) must be shifted with ``hclk``. Both clocks shift at 10 ns. In functional mode ``scan_en`` and ``test_mode`` must be tied low or driven low by the test controller.

The B0 respin
-------------

B0 is a metal-only respin of A0 with two changes made with spare cells, the stage-M forwarding in the banks and a status bit in the error register. No cell is added, moved or resized, and a layer XOR of the two GDS shows no difference on the device layers. The outline, the pins, the LEF and the supply straps are the same in both revisions, so B0 replaces A0 in the chip without change to the chip's floorplan or wiring. Its Liberty, netlist and SPEF are delivered again, and the chip must be timed with them. Firmware is meant to tell the revisions apart by the revision field of the identification register, but that field reads 0x00 in both until A0 drives it from tie cells that B0 can reconnect.

Status
------

The design is not yet signed off. The README of the repository holds the current status of each level and revision, and the open items with their figures.
