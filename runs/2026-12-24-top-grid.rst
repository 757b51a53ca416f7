Top supply grid, port buffers and hold margin
=============================================

The routed top of 2b48ef5 failed its whole sign-off run on static IR drop (3.45% on VDD and 3.37% on VSS against 1.5%) and on port skew, and left ``rst_n`` and ``scan_out[18]`` without a port buffer and six scan inputs of port 11 missing hold at FF by up to 14.7 ps (`top routed`_). This run changes the top's grid, puts a buffer on each port that the repairs left meeting logic, raises the hold margin, and tries a tighter skew bound on the tree. The RTL, the bank and its views are unchanged.

.. image:: images/tywyn_l1_grid.png
   :width: 640

Drop
----

The sign-off analysis hangs each bank's whole current (70.6 mA at the bank's own run's 49.4 mW) on the nodes of the bank's 29 M5 supply pins along its middle row; the sum of the currents into those nodes of ``u_bank3`` in the analysis's current file is 70.57 mA. The drop is therefore set by the M5-to-M6 vias near that row (two cuts of 11.8 ohm each) and by how fast M6, M7, M8 and M9 spread the current to the M9 pins, not by the bank's area. The figures below come from OpenROAD's grid analysis on the top's floorplan after the taps, with the grid built by a variant of the flow's grid script, the kit's resistances as sign-off sets them, each bank at 49.4 mW and the standard cells at zero, fed over the M9 pins. On the grid of 2b48ef5 it gives 3.45%, sign-off's own figure, so the cells add nothing to the worst drop. The probe scripts were scratch files and are not in the repository. (The layout tool's own analysis gives 0.80% on the same grid, since it spreads a block's current over its pins.)

======================================================= ================= ========== ==========
Grid (width um / pitch um)                              M8 and M9         VDD        VSS
======================================================= ================= ========== ==========
M6 0.288 / 4.32, M7 0.544 / 10.8 (2b48ef5)              1.6 / 21.6        3.45%
M6 at 2.16                                              1.6 / 21.6        3.13%
M6 0.576 / 4.32, M7 at 5.4                              1.6 / 21.6        2.18%
M6 and M7 as before                                     2.0 / 10.8        2.44%
M7 at 5.4                                               1.6 / 10.8        1.97%
M6 0.576 / 4.32, M7 at 5.4                              2.0 / 10.8        1.92%
M7 at 5.4, M6 straps added over the banks only          1.6 / 10.8        2.08%
M6 at 2.16, M7 at 5.4                                   1.6 / 10.8        1.27%      1.51%
M6 at 2.16                                              1.6 / 5.4         1.41%
M6 at 2.16, M7 at 5.4 (chosen)                          1.6 / 5.4         1.15%      1.21%
======================================================= ================= ========== ==========

The M6 pitch decides most, since it sets how many vias lie near the bank's middle row; M7, M8 and M9 then each take about a third of the rest. The global route of 2b48ef5 had used 13% of M6 and 16% of M7, and M8 and M9 carry no signals, so the chosen grid was taken into the flow (``flow/top/pdn.tcl``). With it the top's global route left 447 of overflow (M2 and M4 in the channel, against 143 before), which the detailed router closed to zero markers.

Port buffers and hold margin
----------------------------

After the repairs at global route a script (``flow/top/port_buffers.tcl``) gives each signal port whose net reaches anything other than buffers and inverters a buffer of its own beside its pin, and the new nets are routed incrementally. It buffered 26 ports in this run (``rst_n``, ``scan_out[18]``, ``core_rsp_stop[0]`` and 23 request inputs); a first version that also buffered ports with several buffer loads took 699 and was dropped. The hold margin of the top's repair went from 10 to 25 ps; the tree step's repair then inserted 18,409 hold buffers.

Skew bound
----------

A bound of 20 ps in place of 30 on the tree builder, meant to bring the port registers within 42.5 ps of their mean arrival, made the tree 109 ps deeper: on the flat routed layouts the insertion delay went to 788.1 ps and the skew across the hierarchy to 144.9 ps, flat hold at FF to -42.1 ps, and the partial sign-off run of that layout (stopped after its slack check) showed setup at SS -218.1 ps and new hold misses at core-port inputs (-8.4 ps at SS, -11.7 ps at FF). The bound went back to 30 ps, and the layout below is that of commit d0cd077.

Result
------

The own checks on the routed layouts of d0cd077 (``make -f checks/checks.mk check-clock-tree check-flat-timing``)::

  FAIL tywyn_l1: insertion delay 667.8 ps at SS without derates, from clk to
       g_port[11].u_port.g_entry[2].wdata[8]$_DFF_P_/CLK, limit 646 ps
  PASS tywyn_l1: skew across the hierarchy 100.5 ps over 55927 sinks (567.3 at
       u_bank1/u_tags.g_way[0].u_tag.u_macro/clk to 667.8 at g_port[11]...), limit 120 ps
  FAIL tywyn_l1: skew within u_bank0 62.2 ps over 5240 sinks, limit 60 ps (62.0 to 62.2 in every bank)
  FAIL tywyn_l1: flat func setup at SS worst slack -294.9 ps (levels alone: tywyn_bank -124.7 ps)
  FAIL tywyn_l1: flat func hold at SS worst slack -4.6 ps
  FAIL tywyn_l1: flat func setup at FF worst slack -13.4 ps
  FAIL tywyn_l1: flat func hold at FF worst slack -25.6 ps (shift and capture alike)

The flat setup is 70 ps worse than on 2b48ef5 (-224.6 ps). Its worst path is the request path from port 15's read slot to bank 3's input register, with LVT inverters of 98 to 120 ps on long wires; the denser M6 and M7 straps over the banks leave the crossbar fewer tracks there, and this path was not looked at further in this run.

Lines from the whole sign-off run of this layout (``signoff run signoff/tywyn_l1.toml --record``), as far as it had come when this record was written::

  FAIL  electrical   19 of 20 items passed
        fail pending/port_buffers: nothing fails under the pending row
             tywyn_l1:electrical:port_buffers: remove the row
  FAIL  slack        44 of 54 items passed
        fail setup/func/SS: -0.21496 ns, u_bank3/gnt_core[0] to u_bank4/rsp_ready; 2142 of 30265 endpoints miss
        fail output_setup/func/SS: -0.12921 ns, u_bank7/scan_out[1] to scan_out[15]; 6 of 1371 endpoints miss
        fail min_period/func/SS: -0.12213 ns, u_bank0/clk (and -0.030216 ns at TT)
        fail hold/func/FF: -0.010066 ns, mu_in_data[18] to u_fill_evict_merge.u_in_slice.out_data[19]$_DFF_P_/D;
             12 of 30259 endpoints miss (shift and capture alike)
        fail hold/func/TT: -0.001144 ns, g_port[10].u_port.read_slot[3]$_DFFE_PP_/QN to
             u_fill_evict_merge.g_column[1].u_slice.u_slice.out_data[129]$_DFF_P_/SI; 1 endpoint (shift and capture alike)
  PASS  corners, parasitics, macros, power, placement, equiv, coverage, bench, design, structure, size, lock

The port buffers closed ``electrical``: the check now fails only because the pending row for the two ports is stale, and the row is removed. The hold misses of port 11 at FF are gone; the hold margin left 12 endpoints at FF (-10.1 ps, core inputs of the link into the merge) and one at TT (-1.1 ps), both now listed. Setup at SS is 15 ps worse than on 2b48ef5 and the scan output path 48 ps worse.

Later lines of the same run::

  FAIL  ir           2 of 3 items passed
        fail pending/drop/*: nothing fails under the pending row tywyn_l1:ir:drop/*: remove the row
        note: static, with ideal supplies: VDD over its 146 pin shapes on M9; VSS over its 147 pin shapes on M9
        (VDD 1.16%, 8.09 mV; VSS 1.21%, 8.48 mV, against 1.5%)
  FAIL  clocks       24 of 25 items passed
        fail pending/port_skew/func/*: nothing fails under the pending row
             tywyn_l1:clocks:port_skew/func/*: remove the row
  FAIL  drc          2 of 7 items passed
        fail gds/cells: 8 cells differ between the GDS and the database: u_bank4 (tywyn_bank) is not at
             its place in the GDS, u_bank5 ... u_bank7 ...
        fail rule/M4.AUX.3, M4.S.1, M4.S.2, V3.S.2 at the south edge under u_bank4 (y = 0.05 um)
  FAIL  lvs          1 of 3 items passed
        fail gds/cells: (the same)
  PASS  exceptions, constrained, sdc, grid, gatesim, mutants, crossings, rtl

IR drop and port skew now pass, and both pending rows are removed. The drop equals the floorplan analysis (1.15% and 1.21%).

DRC and LVS of this layout were not judged. The layout was made in a work folder at another path and moved into place before the run; the GDS merge had run in that folder, where the layout tool's technology file, whose LEF paths count from the DEF's folder, did not find the bank's LEF. The merge then placed the bank as an empty abstract, and the four mirrored banks of the south row landed one bank height off. The GDS was merged again in place after these checks had run, and its eight bank placements now equal those of the GDS of 2b48ef5, which passed DRC and LVS; the two checks were not run again on it in this session. A build by ``make`` in the checkout, as CI and ``make signoff`` do, merges in place.

The run was stopped before its last checks (routing, levels) ended, so ``runs/signoff.csv`` has no row from it.

.. _top routed: 2026-12-24-top-routed.rst
