Top routed and signed off whole
===============================

The top was taken from its netlist (RTL of a61ba04, banks as black boxes) to GDS with the banks' routed views (``make -f flow/top.mk top-layout``), and the whole sign-off run was made on the result with ``signoff run signoff/tywyn_l1.toml --record``, after the bank's own whole run. The banks' GDS is merged into the top's.

.. image:: images/tywyn_l1_routed.png
   :width: 640

At the planned die of 646 x 323 um, with a 50.22 um channel, global routing overflowed by about 318,000, with M2 and M4 full in the channel at the middle cut and M6 over the banks 25% used. Keeping every long net on M6 and M7 by a layer rule of its own left global routing unchanged (38,900 against 38,920) and the detailed router with 3.79 million markers, 3.52 million of them M6 shorts, of which 632,855 were left when it stopped. Without the rule the same routes closed to zero in 11 minutes. Arbiters in a 60 um box or a 240 x 12 um strip of an 80 um channel overflowed by 3,638 and 1,622. The tool's crosstalk buffering over the banks added 31,695 buffers and took setup to -1,255 ps, and was turned off there.

The channel is now 100.44 um (372 rows), the west column is derived so that the die stays at 2:1, and the request and response arbiters stand in a strip in the middle of the channel. The die is 794.880 x 397.440 um (315,917 um2) with a core of 794.016 x 396.360 um, a bank pitch of 158.976 um and gaps of 6.048 um. Global routing left 143 of overflow (M2 24, M4 116, M6 3; 4.6% of the die above 100%), which the detailed router closed to zero markers::

  Total 30204560 4690454 15.53% 3 / 0 / 143
  Markers left after the finishing pass: 0.

At the middle cut (x = 397.44 um) M2 carries 1,586 nets on 2,790 tracks (57%), M4 1,436 on 2,092 (69%) and M6 986 on 6,210 (16%).

============================== ================= ===============================
Figure                         Target            Routed top
============================== ================= ===============================
Setup at SS, top alone         >= 0              -199.6 ps, 1,498 endpoints
Setup at SS, flat              >= 0              -224.6 ps (own flat check)
Hold at FF, top alone / flat   >= 0              -14.7 ps / -23.1 ps
Insertion delay at SS          <= 646 ps         679.3 ps (own check, flat)
Skew across the hierarchy      <= 120 ps         130.4 ps (own check, flat)
Router markers                 0                 0
SLVT share                     <= 28%            26.86%
Spare cells                    >= 2%             2.59%
Plain channels                 <= 12 um          6.048 um
Scan shift                     every chain       19 chains, 55,927 flops, pass
Cells                          35,000 planned    114,095 standard cells, 25,243 hold buffers
============================== ================= ===============================

Lines from the sign-off run::

  OPEN  slack        47 of 54 items passed
        fail setup/func/SS: -0.1996 ns (at least 0), u_bank0/rsp_core[0] to u_bank0/rsp_ready;
             1498 of 30265 endpoints miss, by 74.44 ns in all
        fail output_setup/func/SS: -0.080747 ns, u_bank3/scan_out[0] to scan_out[6]
        fail min_period/func/SS: -0.12213 ns, u_bank0/clk; 8 of 8 endpoints miss
        fail min_period/func/TT: -0.030216 ns, u_bank0/clk
        fail hold/func/FF: -0.014678 ns, g_port[11].u_port.g_entry[3].addr[14]$_DFF_P_/QN
             to g_port[11].u_port.rsp_rdata[7]$_DFF_P_/SI; 6 of 30259 endpoints miss (shift and capture alike)
  OPEN  electrical   18 of 19 items passed
        fail port_buffers: 2 ports meet logic with no buffer or pad between: rst_n, scan_out[18]
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 3.4543 % (at most 1.5), 24.2 mV at u_bank3 (718.152, 322.92)
        fail drop/VSS: 3.3686 % (at most 1.5), 23.6 mV at u_bank3 (717.96, 322.916)
  PASS  crossings    11 of 11 items passed
  FAIL  clocks       21 of 24 items passed
        fail port_skew/func/SS/clk: 0.04359 ns (at most 0.04255); 14 of 9091 port registers over
  OPEN  levels       build/signoff/tywyn_bank/report.json says OPEN
  PASS  drc, lvs, routing, constrained, exceptions, sdc, goals, equiv, rtl, structure, gatesim, bench,
        coverage, mutants, power, grid, macros, placement, parasitics, corners
  SIGNOFF FAIL tywyn_l1 (not signed off): 24 passed; failed: ir, clocks; open: slack, electrical, levels

IR drop and port skew were not yet listed in signoff/pending when the run was made; they are now.

The worst setup paths are the two crossbar loops: a bank output (``rsp_core``, ``gnt_core``) through the core's response arbiter in the channel back to that bank's ``rsp_ready`` or ``gnt_ready``, and a port head through the bank's 16:1 arbiter and mux to the bank's request pins. With about 384 ps of clock to output inside the bank and up to 795 um of die, neither fits one cycle; the reports ask for a credit or registered ready on the response side and a register stage in the request crossbar. The hold misses are six scan inputs of port 11's response register. The top's tree is the tree builder's own from the southwest corner (latency 379 to 610 ps at the top's registers), not the planned trunk along the channel, and it puts the core-port registers 130 ps after the banks' SRAMs.

What was not done. The top was not repaired on its extracted wires after routing, the planned clock trunk was not built, and ``rst_n`` and ``scan_out[18]`` have no port buffer. The figures rest on the banks' timing views and on typical-only SRAM views, and are estimates.
