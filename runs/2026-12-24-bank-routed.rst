Bank routed and signed off whole
================================

The bank was taken from its netlist (RTL of a61ba04) to GDS with ``make -f flow/bank.mk bank-final bank-abstract``, and the whole sign-off run was made on the result with ``signoff run signoff/tywyn_bank.toml --record``. The verdict is SIGNOFF OPEN: 26 checks pass, slack is open, and six are not applicable.

.. image:: images/tywyn_bank_routed.png
   :width: 480

The planned core of 146 x 135 um did not route (5,788 router markers), nor did 152 x 141 um (45 markers and overflow at global route). The fakeram macros block M1 to M4, so over them only M5 is free, and every wire between the two logic columns runs through the band. Trials at 141, 147, 153 and 159 um of height showed that the band's width, not its height, decided the overflow, and the core was set at 151.848 x 146.880 um (die 152.928 x 147.960 um, 22,627 um2).

The cause of the timing misses was the per-way logic of one column's SRAMs placed in the other column, so that such wires went down the column, through the band and up again, and repair added buffers at the column tops. Three changes followed: the buffers that drive those crossings are moved to the top of the band between the columns after global-route repair (routed WNS from -407 to -212 ps), the SRAMs are clocked 30 ps ahead of the registers so that their inputs need no chains of hold buffers on setup paths, and timing is repaired again on the extracted wires after detailed routing (six rounds of 130 to 200 ps each). Moving whole SRAM logic cones into their own column overflowed the band (1,895 nets against 1,710 tracks) and was dropped.

============================== ================= ===================
Figure                         Target            Routed bank
============================== ================= ===================
Setup at SS                    >= 0              -124.7 ps, 191 endpoints, **open**
Setup at TT                    >= 0              -28.7 ps, 4 endpoints, **open**
Hold at FF                     >= 0              +9.2 ps
Stage-M lock paths at SS       >= 100 ps         +33.6 ps, **open**
Router markers                 0                 0
Utilization                    62%               47.66%, **open**
Skew within the bank           <= 60 ps          62.0 ps with the SRAMs (31 ps registers), **open**
Clock latency at SS            about 260 ps      175 to 237 ps
SLVT share                     <= 28%            23.50%
Spare cells                    >= 2%             2.47%, 30 AO22 and 30 INV at stage M
Static IR drop                 1.0% in the bank  pass (sign-off ir)
Cells                          35,000 planned    31,916 (23,514 synthesized)
Power, workload                                  49.4 mW (estimate: typical-only SRAM views)
============================== ================= ===================

Lines from the sign-off run::

  OPEN  slack        51 of 54 items passed, 175 s
        fail setup/func/SS: -0.12474 ns (at least 0), u_miss.g_buffer[0].u_line_buffer.state[0]$_SDFF_PP0_/QN
             to u_data.g_way[0].u_data.u_macro/wd_in[61]; 191 of 11191 endpoints miss, by 10.53 ns in all
        fail output_setup/func/SS: -0.016943 ns (at least 0), u_data.g_buffer[1].data_q[32]$_DFFE_PP_/QN to scan_out[0]
        fail setup/func/TT: -0.028698 ns (at least 0), u_tags.g_way[1].u_tag.u_macro/rd_out[1]
             to u_data.g_way[2].u_data.u_macro/addr_in[2]; 4 of 11191 endpoints miss
  PASS  routing      5 of 5 items passed
  PASS  drc          3 of 3 items passed
        note: 19342 markers lie in 11 rules that stock blocks break too, and are not judged
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF OPEN tywyn_bank (not signed off): 26 passed; open: slack

And from the project's own checks on the routed bank::

  FAIL tywyn_bank: utilization 47.66% (10629 um2 of cells, taps and macros, of which 5969 um2 macros,
       over a core of 22303 um2), target 62% (61% to 62%)
  FAIL tywyn_bank: bank skew 62.0 ps over 5240 sinks (174.8 at u_tags.g_way[0].u_tag.u_macro/clk to
       236.8 at u_data.g_buffer[0].data_q[72]$_DFFE_PP_/CLK, ps at SS without derates, from clk), limit 60 ps
  PASS scan shift: 2 chains, 5232 flops in all, 256 pattern bits checked on each, in 2871 cycles
  PASS tywyn_bank: SLVT 23.50% (7499 of 31916 standard cells)
  PASS tywyn_bank: 9 channels between macros, 5 plain, widest plain 4.272 um, limit 12 um

Every failing setup endpoint is a data-SRAM input (address, enables, write data). The worst path at SS runs from a line buffer's state flop through the macro's write-data select into way 0's data macro, and at TT from way 1's tag macro through the tag compare to way 2's data-macro address, across the band. The stage-M reserve for B0 is not there either. The figures rest on the typical-only SRAM views with a 10% derate, and are estimates. The DRC deck ran on 48 of the die's 240 windows (sign-off's own draw). Not run here: flat timing with the top, and insertion delay and skew across the hierarchy, which need the routed top.
