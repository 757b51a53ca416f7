Bank clock skew
===============

The bank must keep every clock sink, SRAM clock pins included, within 60 ps at SS without derates. The committed flow was run again from synthesis with ``make -f flow/bank.mk bank-place bank-final`` on the current netlist (5,740 sinks), and the check gave 103.1 ps. The figure of 62.0 ps in the README belongs to an earlier layout of 5,240 sinks. Three changed flows were then run from the placed bank to GDS. The last meets the skew limit at 48.6 ps, but setup at SS misses by 34.3 ps, so the skew row stays open until setup closes with it. The flow keeps the first change (SRAM leaves chosen without crossing a macro, again on a first global route), which gave the best setup. The candidate's changes are kept as ``runs/patches/2026-12-25-bank-clock-skew-candidate.patch`` against that flow and are not in it. The bank of the registered ready inputs, laid out with the first change, gives 65.6 ps (run record "Registered ready inputs, trunk and grid on the routed levels").

Cause
-----

The clock arrivals by sink of the routed banks show five causes.

The first is the branch of the middle data pair. The clock pins of data SRAMs 1 and 2 stand at the north end of the pair, 33 um apart but on either side of both macros. The tree builder clusters sinks by distance alone, so it drove both leaves from one buffer at the top of the west column (``clkbuf_4_5_0_clk``). M2 and M4 do not pass over the macros, so that net ran down the west column, through the band and up the east one, and data SRAM 2 was clocked 41 ps after the latest register::

  FAIL tywyn_bank: bank skew 103.1 ps over 5740 sinks (206.8 at u_tags.g_way[0].u_tag.u_macro/clk to
       309.9 at u_data.g_way[2].u_data.u_macro/clk, ps at SS without derates, from clk), limit 60 ps

The second is that the SRAM leads were set on placement estimates, which were 15 to 20 ps too late for the SRAM branches against the extracted wires. Global-route estimates predicted the extracted leads within 6 to 10 ps.

The third is the global route of the SRAM clock step itself. In the first changed flow the step put data SRAM 2 at 269.1 ps on a first global route (with derates, aim 272.6 ps), and the routed bank had it at 185.2 ps. The grt stage was replayed step by step from ``4_cts.odb``, which gave the flow's own ``5_1_grt.odb`` exactly. Arrivals are with derates on global-route estimates:

========================== ============= ============= ============================
Point in the grt stage     Data SRAM 2   Data SRAM 0   Guides of clknet_3_0__f_clk
========================== ============= ============= ============================
After the SRAM clock step  269.1 ps      269.8 ps      446.3 um
After the flow's route     228.9 ps      264.1 ps      298.1 um
After repair_design        228.9 ps      263.7 ps      298.1 um
After repair_timing        228.9 ps      263.7 ps      298.1 um
After the crossing step    227.2 ps      264.0 ps      298.1 um
========================== ============= ============= ============================

The step had added each moved leaf to its new net with an incremental route, and these routes joined the new pins by detours. The flow's route after the hook starts afresh and gave the level-3 net that feeds data SRAM 2 a third less wire. Repair, the crossing step, detailed routing and the repair on extracted wires changed no clock cell. ``5_1_grt.odb``, ``5_2_route.odb`` and ``6_final.odb`` give the same SRAM arrivals on global-route estimates (216.4 ps without derates for data SRAM 2), and ``6_final.spef`` gives 183.0 ps.

The fourth is the crossing step after global route. It moves cells to the top of the band, and a moved register keeps its clock leaf in the column it came from. In the first changed flow ``u_data.access_address_q[1][4]`` hung on a leaf net of 112 um and was the latest sink at 277.5 ps, 9 ps after the next register. Most of the 28 to 35 cells that the step moves are repair buffers. The step moved up to two registers a run.

The fifth is the tree above the SRAM leaves. The levels of the free-running tree lie 40 to 60 ps apart, so some SRAMs find no inner net near the aim. Data SRAM 2 read 22 ps early on the best net and 35 ps late on the next. The tree builder also links the top of the east column to the top of the west one (``clknet_3_2_0_clk``). Once legalization had moved the buffer at its west end, the incremental route ran that net round the macros (469 um of guides for 40 um of span), and every SRAM hung below it came 120 ps late or more.

Change
------

The SRAM clock step (``macro_clocks.tcl``) picks for each SRAM leaf an inner net of the free-running tree whose driver reaches the leaf by an L-shaped path that crosses no macro. A path within a micron of a macro's edge counts as crossing, and so does any link higher up the tree, so that no SRAM hangs below ``clknet_3_2_0_clk``. The step moves one leaf a pass, the one furthest from the aim that a candidate is predicted to bring nearer, and takes the move back unless the measured arrival comes nearer, no other SRAM lands further off than the worst did, and the latest register comes no more than 3 ps later than before the first move. A leaf that stays early with no better net gets a BUFx4 on its input beside it (``clkbuf_sram_trim_*``), which adds 20 to 30 ps. At global route each pass is judged on a full new route, not an incremental one, so the flow's own route then gives the same arrivals within 2 to 7 ps. The step runs after the clock tree on placement estimates and again before global route (``grt_pre.tcl``).

The crossing step (``crossings.tcl``) hangs each register that it moved on the nearest leaf that clocks registers under the same clock gate, or of the free-running tree.

The cap on the latest register is needed because an SRAM branch loads the register subtrees of its net. In the second changed flow the tag SRAMs 0 and 1 hung on ``clknet_4_3_0_clk`` by branches of about 80 um across the band, and the registers below that net came 25 ps after the median. A miss on the early side counts double, because an early SRAM uses up the skew limit and a late one costs only hold buffers.

``BANK_SRAM_CLOCK_LEAD`` is now 25 ps. The limit leaves the SRAMs no more lead than 60 ps less the registers' own spread above their median. With the cap on the latest register, the registers of the routed bank spread from 235.5 to 266.0 ps around a median of 252.3 ps, 13.7 ps from the median to the latest. The earliest SRAM may then come 46 ps before the median at the limit and 36 ps at the aim of 50 ps. The step leaves single SRAMs up to about 10 ps early of the aim, and extraction puts the SRAMs a few picoseconds further ahead than global-route estimates do, so a lead of 25 ps keeps the earliest SRAM near that bound. At 15 ps, in the second changed flow, setup of the tag SRAM reads into the miss buffers failed by 20.4 ps, because those reads are launched by the SRAM clock. The SRAM inputs keep the hold that the flow's repair gives them (3,876 hold buffers at 48.8% utilization).

A trial that took the SRAM pins off the tree and built each SRAM a branch of its own from a net in the band was dropped. One branch up a logic column took 110 to 250 ps at SS on global-route estimates, even with a BUFx12 repeater every 50 um, against about 100 ps from the root to the SRAMs' aim.

Results
-------

Every run started from the same placed bank. The figures come from the flow's reports (``bank-timing STAGE=6_final``), the cell figures (``bank-figures STAGE=6_final``) and the project's check. Setup and hold are read on global-route estimates of the final layout. The arrivals by sink are read on the check's own extraction, except in the second changed flow, where they come from ``6_final.spef``.

========================== ================== ================== ================== ==================
Figure                     Committed flow     First change       Second change      Candidate
========================== ================== ================== ================== ==================
SRAM clock lead            30 ps              30 ps              15 ps              25 ps
Skew (check)               103.1 ps, fail     92.3 ps, fail      64.7 ps, fail      48.6 ps, pass
SRAM arrivals              206.8 to 309.9 ps  185.2 to 225.9 ps  214.8 to 242.1 ps  217.4 to 243.9 ps
Register arrivals          239.6 to 268.8 ps  238.3 to 277.5 ps  232.4 to 278.4 ps  235.5 to 266.0 ps
Setup at SS                -21.5 ps           +0.1 ps            -20.4 ps           -34.3 ps
Hold at FF                 +10.0 ps           +6.1 ps            +10.0 ps           +10.1 ps
Clock buffers              360                355                not counted        363
Hold buffers               4,586              4,218              3,767              3,876
========================== ================== ================== ================== ==================

The first change is the SRAM clock step of the first changed flow alone, with incremental routes. The second adds full routes, the path check higher up the tree, the trim buffer and the crossing step's new leaves. The candidate adds the cap on the latest register and the weight on early misses.

The candidate's check and summary read::

  PASS tywyn_bank: bank skew 48.6 ps over 5740 sinks (217.4 at u_tags.g_way[2].u_tag.u_macro/clk to
       266.0 at u_data.g_buffer[0].data_q[91]$_DFFE_PP_/CLK, ps at SS without derates, from clk), limit 60 ps
  worst slack max -34.3
  worst slack min 10.1
  utilization 48.8% (cells, taps and macros over the core)

The SRAM leaves of the candidate take these nets. Every net on an SRAM's path from the root has at most 1.33 times its span in wire (``clknet_3_1__f_clk``, 120 um over 90 um), so no SRAM clock net runs round the macros.

================== ======================= =========== =======
SRAM               Net                     Span        Wire
================== ======================= =========== =======
data 0, 1          ``clknet_5_7__f_clk``   38.2 um     38.1 um
data 2, 3          ``clknet_5_16_0_clk``   34.6 um     34.8 um
tag 0              ``clknet_5_5__f_clk``   3.2 um      3.1 um
tag 1              ``clknet_5_4__f_clk``   2.9 um      2.9 um
tag 2              ``clknet_4_6_0_clk``    99.1 um     98.9 um
tag 3              ``clknet_6_1__f_clk``   2.2 um      2.0 um
================== ======================= =========== =======

At the global-route hook the candidate put the SRAMs at 264.7 to 286.2 ps with derates, against an aim of 261.1 ps and a registers' median of 286.1 ps. The data SRAMs stayed 17 to 25 ps late, because each earlier net either added more than 3 ps to the latest register or missed the aim by more on the early side. Tag SRAM 2 is the earliest sink of the routed bank, 34.9 ps ahead of the registers' median.

Open
----

Setup at SS misses in the candidate. The two worst paths run between registers of the miss buffers and the pipeline (``u_miss.g_buffer[0].u_line_buffer.state[2]`` to ``u_miss.link_out_data[76]``, -34.3 ps, and ``u_pipe.t_lookup[5]`` to ``victim_tag[1]``, -21.4 ps), and their launch clocks come 36 to 37 ps after their capture clocks. Reads from the data SRAMs into ``u_data.g_buffer[2]`` follow at -17.5 ps. The registers' own spread (about 30 ps) thus limits both the skew and these paths, and the SRAM lead cannot be raised for setup without breaking the skew limit again. A candidate that meets both needs a register tree with less spread, which the tree builder's limit of 30 ps (``-max_skew``) does not give here.

The step still hits the aim only within 10 to 25 ps. Hanging an SRAM leaf on a net that also feeds register subtrees makes those registers later, and the trim buffer's 20 to 30 ps is coarser than the misses it should mend.

The crossing step moved up to two registers a run, and each was hung on the nearest leaf. In a replay of the grt stage the nearest leaf was one of the latest in the bank, so the nearest leaf is not always the best.

Not run: sign-off of any changed layout, and a check of the candidate's hold on the SRAM inputs beyond the flow's report. Not tried: a lower skew bound for the tree builder, other leaf slew or clustering limits, the placement of the clock gates, and a finer trim cell.
