Crossings and structure at the top
==================================

The crossing and structure checks were run on the placed top of the CI rehearsal, before any layout was routed, to find faults of the design and of the configuration early.

The first run failed on 453 unlisted crossings in functional mode and on the core reset::

  fail reset/rst_n: rst_n to u_reset_sync.root_rst_n: stage 1 of 2 (u_reset_sync.root_rst_n) must feed
       one flip-flop of its own clock and nothing else
  fail unread_input: 24 unread inputs not listed under [[allow]]: ahb_hwdata[10], ahb_hwdata[11], ...

The root reset flop took ``test_mode ? rst_n : synced_rst_n``, and synthesis built that multiplexer as an OA222 with the consensus term ``(rst_n | synced_rst_n)``, which the functional case of ``test_mode`` cannot cut. The raw ``rst_n`` therefore reached the root flop in functional mode. The bypass is now ``synced_rst_n & (rst_n | !test_mode)``, which synthesis maps to an AO21 whose ``test_mode`` input, held low, blocks ``rst_n``. In test mode a low ``rst_n`` still resets the pipeline from the next edge, and its release follows through the synchronizer.

The write-data register of the AHB-Lite slave held 32 bits, of which only the eight error bits are read, so synthesis removed 24 flops and left ``ahb_hwdata[31:8]`` unread. The register now holds the eight bits, and the configuration lists the other 24 inputs as ignored by design.

The configuration now names every crossing: the request and acknowledge synchronizers, the qualified address, direction and write data of a register write and the read data of a register read, the fabric reset into its clk synchronizer, the core reset into the hclk side, and in capture mode ``rst_n`` into its hclk synchronizer.

======================== ============================ ==============================
Check                    Before                       After (placed top, old netlist)
======================== ============================ ==============================
crossings                2 of 5 items                 10 of 11 items
structure                6 of 7 items                 7 of 7 items
======================== ============================ ==============================

The remaining crossing item is the core reset, which needs a layout of the new netlist; the synthesized netlist shows the AO21. Equivalence (``equiv``, ``rtl``) passed at both levels, and crossings and structure at the bank, on the same placed layouts.
