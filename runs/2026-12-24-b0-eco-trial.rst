B0 ECO trial
============

Both B0 changes were written as RTL patches (``eco/``) and as ECO scripts that make them on an A0 database with spare cells alone (``flow/eco/``, driven by ``flow/eco.mk``). The stage-M forwarding fits in 19 spare gates and is proved equal to the patched RTL on the routed A0 bank, but it takes setup at SS from -253.8 to -488.9 ps and the stage-M lock paths from -17.0 to -61.5 ps. The refusal bit fits in 16 spare gates and two spare flops and meets timing with room to spare.

Databases
---------

The routed A0 bank (``build/flow_bank``, 6_final of the current RTL) appeared late in the trial and was used on a copy; its ECO was rerouted incrementally, globally for the 43 touched nets and then in detail. Before that the scripts were developed on copies of a placement trial of the current RTL (a61ba04, outline 152.928 x 147.96 um) at the clock tree (4_cts) and at global routing (5_1_grt). The bank stages in ``build/snap/bank`` predate the release slot (83df11e), lack ``t_tag_writer`` and ``t_lock_change``, and cannot take a patch of the current RTL; the finder refuses them. The top ran on ``build/snap/top/3_place.odb``, read with the bank views of ``build/snap/bank_views``. No figure here is from sign-off.

Stage-M forwarding
------------------

The trial found that removing the same-set stall alone frees nothing: an acquire is also held by the tag write buffer hold while stage M holds a tag writer, and every release that writes a tag is one. The patch therefore exempts an acquire in the input register from both holds when stage M holds a release of its line and the buffer is empty. It also showed that the acquire's own write must replace entry 0 of the buffer, or two writes of one way can wait together, and a lookup that drains only the older one reads a free line that is locked, which can make a miss evict it. Since a61ba04 a release writes a tag only when it frees the line, so only the lock bit is forwarded, always as zero, and the owner is not.

The ECO needs 8 gates in stage X, where the follow condition (acquire in the input register, release of the same line in stage M, buffer empty) enters the lock-change hold and the tag write buffer hold at the one pin where each joins the input register's holds, and 11 in stage M for the forward, the select and the buffer's two clock-gate enables and entry 1's valid flop. Layout repair leaves no names on the nets between registers, so the finder identifies them by their logic function; on the routed A0 bank it gave::

  dict set found line_equal [list neg {remap3816} Y]
  dict set found hit_locked [list [list pos {remap9097} Y]]
  dict set found hazard_pin [list pos {_29221_} B3]
  dict set found tag_buffer_pin [list pos {_29216_} A1]
  dict set found leaks 0

On an earlier trial database (b152x147, before a61ba04) repair had split the hit-way lock bit, so that 26 lock-buffer clock-gate enables saw the tag macros' lock bits around the one net that computes it. The forward there was incomplete, and random simulation found the difference. The finder now counts such pins as ``leaks``.

Setup at SS in ps, worst endpoint of each group, on the routed A0 bank with extracted parasitics (the same as the flow's 6_final.spef gives):

=================================== ============ ============
Endpoints                           A0, 6_final  after ECO
=================================== ============ ============
lock-buffer flops and clock gates   -17.0        -61.5
grant table and grant register      +14.5        -16.7
tag write buffer, clock gate 0      -24.2        -334.3
tag write buffer, clock gate 1      -20.9        -375.6
tag write buffer, entry 1 valid     +21.1        -369.9
tag macro inputs                    -162.0       -488.9
whole bank, WNS                     -253.8       -488.9
whole bank, TNS (ns)                -24.8        -176.6
=================================== ============ ============

The detailed route of the ECO left one violation, the M4 spacing between the data macros of ways 1 and 2, which the A0 route report already has. The same comparison on the placement trial:

=================================== ============ ============ ============ ============
Endpoints                           4_cts, A0    4_cts, ECO   5_1_grt, A0  5_1_grt, ECO
=================================== ============ ============ ============ ============
lock-buffer flops and clock gates   +91.0        +62.8        +27.1        -4.4
grant table and grant register      +38.9        +38.9        +34.7        +14.9
tag write buffer, clock gate 1      +6.8         -247.9       -38.1        -367.5
tag write buffer, clock gate 0      +34.5        -204.9       -17.1        -313.4
tag write buffer, entry 1 valid     +39.2        -231.1       +33.0        -309.6
tag macro inputs                    +17.4        -230.9       -37.8        -313.0
whole bank, WNS                     +6.8         -247.9       -685.3       -720.6
whole bank, TNS (ns)                0            -65.9        -56.3        -156.4
=================================== ============ ============ ============ ============

The 4_cts figures use placement wire estimates, and the 5_1_grt figures the global routes. On the routed bank the worst path after the ECO starts at the compare of the input register's line against stage M and runs through the new follow condition into the stage-X holds, and from there through the lookup's fire to a tag macro's address::

   536.9 ^ remap3816/Y (NAND3x1_ASAP7_75t_SL)      line compare
   668.5 ^ spare_4_3/Y (NAND2x1_ASAP7_75t_L)
   805.9 ^ spare_12_6/Y (INVx1_ASAP7_75t_L)        follow condition, inverted
   903.1 ^ spare_2_0/Y (AO22x1_ASAP7_75t_L)        tag write buffer hold of the input register
  1431.3 ^ remap8807/Y (AO22x1_ASAP7_75t_L)
  1434.9 ^ u_tags.g_way[2].u_tag.u_macro/addr_in[1]   slack -488.9

Three causes add up. The routed A0 already misses timing, on the stage-M lock paths too, so the 100 ps reserve that the design plan keeps for them (section Timing targets) is not there, and the plan reserves nothing on the stage-X paths from the holds to the tag macros and the tag write buffer's clock gates, which the forward lengthens as well. The follow condition needs the 27-bit line compare, which the tag write buffer hold did not wait for in A0, and four gate levels after it. The spares are L-Vt x1 cells up to 39 um from the logic they join. The stage-M cluster (66 SLVT cells at 89, 9 um, at the centre of the lock-buffer registers) lay 34 um from the hit-way lock bit, 43 um from the stage-X holds and 47 um from the buffer's clock gates, so the finder took only one of its cells. At the lock buffer and the grant table the loss comes from the forward's select: the stage-M acquire reaches its AND2, a spare 39 um away, which takes 144 ps into 24 fF, and a NAND2 before the AND2 on the lock bit.

Refusal bit
-----------

A0 now registers only bits 7:0 of the AHB-Lite write data (c52750b), so the clear of bit 8 needs its own write-data flop. The ECO takes the spare ``hclk`` flop ``spare_ahb_0`` with a hold multiplexer on the write-data gate's enable, and the spare ``clk`` flop ``spare_rf_0_10`` for the bit, on an ungated leaf. An OR of the eight registered full-lock-buffer pulses sets it, and bit 8 of the read data takes it when the word is ``ERR``. At 3_place with ideal clocks the new paths have +302 ps (read data bit 8), +459 ps (the bit, ``clk``), +672 ps (the bit, ``hclk`` to ``clk`` crossing bound) and +1400 ps (the write-data flop), and the top's WNS of -252.7 ps, which lies outside the change, is unchanged.

Gates
-----

========================= ====== ===== ===== ===== ====== =============
Change                    AO22   INV   NAND2 NOR2  Flops  Within 30
========================= ====== ===== ===== ===== ====== =============
Stage-M forwarding        10     5     3     1     none   yes, 19
Refusal bit               3      3     5     5     2      yes, 16
========================= ====== ===== ===== ===== ====== =============

Every AO22 of the forwarding serves as an AND2 but the one at entry 0's clock gate. Both scripts check that no instance was added, moved or changed (``ECO-0008``), and the top's spare flops keep their scan connections.

Checks
------

===================================================== =====================================================
Check                                                 Result
===================================================== =====================================================
bench, forwarding patch, committed testbench          12 of 12 runs pass, ``+test=locks`` included
bench, refusal patch, committed testbench             11 of 12; ``+test=locks`` reads ERR 0x144 for 0x044
bench, refusal patch, ``+revision=1``                 every error is an ID read (revision 0x00 for 0x01), no ERR error; A6 reads 0x144, then 0x044 after the clear of bit 8
proof, bank after ECO against forwarding RTL          equivalent (exit 0): routed A0 after the detailed route (13 s), placement trial at 4_cts (18 s) and 5_1_grt (14 s); ``make -f flow/eco.mk eco-proof-bank``
proof, placement trial 4_cts of A0 against it         not equivalent (exit 1), the control
proof, top 3_place after ECO                          open (exit 2, budget of 600 s spent)
simulation, top 3_place after ECO, register file      next states of the bit, of ERR bits 7:0 and of read data bit 8 equal to a synthesis of the patched RTL in 3 x 1,024 random states, where A0 differs in about 900; read data bits 2 to 6 differ in one state, as they do for A0
===================================================== =====================================================

The proof runs the equivalence target of the tools on the database after the ECO, with the synthesis of the patched RTL as hints. In a debug build of the forwarding patch, eight bench runs let an acquire leave directly behind a release of its line 12 times, but the forward itself (entry 0 unlocked) happened once, in ``+test=random`` with seed 1, where the tag macro still read the line as locked and the acquire was granted. The replacement of entry 0 while it does not drain in the same cycle was never reached, and no directed case checks an acquire behind a release that frees its line, nor the re-acquire by the releasing core.

The top's proof ran against the RTL of 5821c9e with the refusal patch carried over, since the placed top predates the narrowed write data. Its search found no relation between the registers, and the trial could not tell whether the snapshot was built from exactly that RTL. The simulation check compared the two netlists register by register, with the spare flop standing for the RTL's bit. It leaves out the write-data flop, whose hold multiplexer stands where the RTL has a clock gate, and the bank outputs, whose nets the two netlists name differently, which explains the one-state differences of the read data.

Not done or not checked
-----------------------

- Neither B0 layout went through sign-off, the GDS was not written and the layer XOR was not run. The top has no routed database, so its ECO was not rerouted.
- The gate count can change with the logic that repair leaves on each A0 bank, and the finder must be run again on the frozen one.
- Hold was not timed, nor the fast corner.
- The ECO of the refusal bit was timed only with ideal clocks at placement, and its new ``hclk`` flop is not among the crossing entries of the top's sign-off configuration.
- The revision field of ``ID`` cannot move without kept tie cells.
- The skid and replay registers keep the stall, and so does an acquire behind a release of another line of its set.
- The pipeline model was not run on the B0 rules.
