Bank trial placement
====================

The bank was taken from its synthesized netlist (LB_ENTRIES 15) through floorplan, scan swap, placement, spare cells, scan stitching and the clock tree, from a clean build with ``make bank-place bank-abstract bank-check``. Timing is the functional SDC at SS (setup) and FF (hold) with the 5% derates, 26 ps and 8 ps of uncertainty and estimated wire parasitics.

.. image:: images/tywyn_bank_placed.png
   :width: 480

The data macros stand along the north edge in two mirrored pairs, whose pins face the two logic columns, with the tag macros below the outer pair. The pipeline, lock buffer and line buffers fill the band along the south edge, where every signal pin is placed on M5.

========================================= ============= ================
Figure                                    Placed        After clock tree
========================================= ============= ================
WNS at SS                                 +16.5 ps      +11.3 ps
TNS at SS                                 0             0
Worst hold at FF                          +11.7 ps      +10.0 ps
Stage-M lock paths, worst                 +133.8 ps     +149.5 ps
Utilization (cells, taps, macros)         51.0%         52%
Clock latency at SS                       ideal         232 to 250 ps
Skew at SS                                ideal         18.4 ps
Hold buffers                              0             2,715
========================================= ============= ================

The core is 146.0 x 135.0 um (19,712 um2). The netlist has 22,619 cells and 5,083 registers, 13.7% of them SLVT, and the spare cells are 2.6% of the instances, with 30 AO22 and 30 inverters within 20 um of the lock buffer.

Lines from the clock-tree stage's report::

  worst slack max 11.3
  worst slack min 10.0
  u_tags.g_way[3].u_tag.u_macro/wd_in[1] (fakeram7_64x28) 1009.9  998.6   11.3 (MET)
  u_data.g_way[1].u_data.u_macro/ce_in (fakeram_256x128) 1011.7  999.1   12.6 (MET)
  u_pipe.credits[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1014.7  999.2   15.6 (MET)

Three causes were found and fixed on the way to these figures. The wrapper's clock gate (ICGx1, RVT) delayed gated registers by about 100 ps, so the tree builder was unbalanced and hold needed about 7,000 buffers; the gates are now swapped to ICGx4 LVT before the tree and the tree is held to 30 ps of skew. The floorplan's own repair had swapped flops to RVT because no dont-use was set before it; a hook now sets the bars first. Hanging the SRAM clock pins on a leaf after the tree put all four data macros on one buffer (430 ps against 240 ps for the flops); left on the tree, they are balanced with the registers and the hold buffers fell from about 5,000 to 2,715.

The early sign-off run on the placed DEF passes lock, placement (taps), exceptions, constrained and sdc. The floorplan check passes and fails on both of its bad inputs (a rotated macro and a moved pin).

What failed or was not checked. Detailed routing does not close at this core size: 5,788 router violations and -480 ps with estimated parasitics. A core of 152 x 141 um routed with 45 violations and -162 ps (extracted), every failing path running from the band into a data macro's address or control pins. No horizontal layer below M6 passes over the macros, so any net read by both logic columns must cross through the band. Utilization is 52% against the target of 62% on the routed bank. The figures rest on the typical-only macro views with a 10% derate, and are estimates.
