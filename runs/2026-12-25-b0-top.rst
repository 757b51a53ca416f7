B0 refusal bit on the routed top
================================

The B0 refusal bit was made on the routed A0 top after its timing ECO, with spare cells alone, by the new stage ``make -f flow/eco.mk b0-top``. It takes 17 spare gates and 2 spare flops, routes in the incremental route of the 45 nets it touched, and leaves the A0 placement and base layers unchanged by sign-off's frozen check. Sign-off's rtl check proves it equal to the patched RTL, and its electrical check fails on the slew of one net that the ECO loads.

Patch
-----

The patch of ``ahb_regs.sv`` and ``reg_file.sv`` still applies to the RTL. Its bit is set by the OR of the eight registered full-lock-buffer pulses (``event_seen[b][EVT_REFUSE_FULL]``), is cleared by an access that writes 1 to bit 8 of ``ERR``, keeps the set ahead of the clear as bits 7:0 do, and is reset by the core-domain reset of the register file, as the B0 paragraph of the register map in the interface document asks. Its write-data flop loads on ``raise && write`` on the ungated ``hclk``, the enable of the write-data clock gate. The testbench on the patched copy gives the result of the older trial:

=========================================== ==================================================
Run                                         Result
=========================================== ==================================================
committed testbench, 12 runs                11 pass; ``+test=locks`` reads ERR 0x144 for 0x044 in case A6
``+revision=1``, locks, ahb, random seed 1  3, 11 and 1 errors, every one an ID read (revision 0x00 for 0x01)
=========================================== ==================================================

Under ``+revision=1`` case A6 reads ``ERR`` as 0x144, and 0x044 after the write that clears bit 8.

Stage
-----

The stage copies the A0 DEF to ``build/b0/flow_top/a0/``, writes the A0 netlist, runs the finder and then ``flow/eco/top_refusal.tcl`` through the stock flow's make file as the flow variant ``b0``, so that the top's routing settings apply and the stock GDS rule merges the bank's GDS. The input is ``B0_TOP_INPUT``, by default the A0 top after its timing ECO, else the routed A0 top. The bank is ``B0_BANK`` (``build/b0/flow_bank``), and the stage stops if its GDS or any of its views is missing. For this run it was a copy of the A0 bank's final GDS and views, and the A0 top was the copy in ``build/a0_top``::

  make -f flow/eco.mk b0-top B0_TOP_INPUT=build/a0_top/6_final.odb B0_BANK=build/a0_bank

The finder found the decode of ``ERR`` and its write as single nets of negative polarity::

  dict set found error_word [list neg {_063186_} Y]
  dict set found error_write [list neg {_070250_} Y]

The script checked that each of the eight event registers takes ``u_bankN/event_pulse[4]`` through buffers and inverters of even count (bank 7 passes a ``CKINVDCx16`` among them). It took ``spare_rf_0_10`` for the bit, 3.2 um from the error register, and ``spare_ahb_0`` for the write data, both on leaves that lead to their ports through buffers alone. The incremental global route and the detailed route of the touched nets took a few seconds and left no marker, and the antenna check found nothing. The whole stage, GDS included, took about 4 minutes.

Spare cells
-----------

=========================== ====== ====== ===== ===== ===== ====== ===============
Change                      AO22   INV    NAND2 NOR2  BUF   flops  Total (limit 30)
=========================== ====== ====== ===== ===== ===== ====== ===============
Refusal bit, top            3      3      5     5     1     2      19
=========================== ====== ====== ===== ===== ===== ====== ===============

The buffer drives ``ahb_hwdata[8]``, which has no load in A0. The nearest free spare buffer stood 82.5 um from the port, and the write-data flop 71 um from the A0 write-data flops, so the bit's write data runs about 125 um from the buffer to the hold multiplexer beside ``spare_ahb_0``.

Timing
------

Timing from ``make -f flow/eco.mk b0-top-timing``, worst slack in ps through the nets the ECO touched (28 of them in A0, 45 in B0), and of the whole top for comparison. A0 reads sign-off's parasitics of the A0 layout, B0 those of the B0 sign-off run below. Shift and capture give the same figures:

============ ====== ============ ============ ============ ============
Mode, corner Check  A0, through  B0, through  A0, whole    B0, whole
============ ====== ============ ============ ============ ============
func, SS     setup  +264.7       +234.8       -117.8       -117.8
func, SS     hold   +65.2        +76.6        +24.5        +24.5
func, FF     setup  +501.1       +486.2       +121.6       +121.6
func, FF     hold   +10.5        +23.8        -6.6         -6.6
shift, SS    setup  +648.7       +562.8       +31.6        +31.6
shift, FF    hold   +10.5        +23.8        -6.6         -6.6
============ ====== ============ ============ ============ ============

The worst setup path through the change at SS ends at the event counters' clock-gate enables, which the event registers' inverted outputs now also load, and it loses 29.9 ps. The new endpoints at SS in the functional mode have +562.8 ps (the bit's flop, on the ``hclk`` to ``clk`` crossing bound from the write-data flop), +1298.2 ps (the write-data flop) and +2354.9 ps (read data bit 8)::

  spare_rf_0_10/D (SDFHx1_ASAP7_75t_L)  823.8  261.0  562.8 (MET)
  u_ahb_regs.u_reg_file.read_data[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 3320.3  965.4 2354.9 (MET)
  spare_ahb_0/D (SDFHx1_ASAP7_75t_L)   2559.6 1261.3 1298.2 (MET)

The whole top is unchanged by the ECO: the setup miss on the request crossbar and the three hold misses at FF (``core_req_wdata[152]``) are those of A0.

Sign-off
--------

``signoff run signoff/tywyn_l1_b0.toml -D bank=build/a0_bank -j 2 --out build/signoff/tywyn_l1_b0 --only frozen,design,rtl,structure,crossings,slack,electrical,clocks,placement,macros``, with the A0 bank's files standing for the B0 bank::

  PASS  design       14 of 14 items passed, 40 s
  PASS  structure    7 of 7 items passed, 55 s
  PASS  placement    4 of 4 items passed, 245 s
  PASS  frozen       6 of 6 items passed, 310 s
  PASS  crossings    11 of 11 items passed, 429 s
  PASS  macros       7 of 7 items passed, 1005 s
  PASS  rtl          6 of 6 items passed, 1334 s
  FAIL  electrical   16 of 19 items passed, 2082 s
          fail slew/func/SS: 2 pins over; worst spare_208_0/A2 0.3417 ns (at most 0.32), rebuffer19986/A 0.326 ns (at most 0.32)
  FAIL  slack        50 of 54 items passed, 2085 s
          fail setup/func/SS: -0.1178 ns (at least 0), g_port[1].u_port.head_request[7]$_DFFE_PP_/QN to u_bank7/req_line[13]; 1732 of 30252 endpoints miss
          fail hold/func/FF: -0.006709 ns (at least 0), core_req_wdata[152] to g_port[2].u_port.g_entry[3].wdata[24]$_DFF_P_/D; 3 of 30246 endpoints miss

The frozen check compared the placement, the base layers, the clock tree, the ports, the pin shapes and the outline with the A0 DEF. The rtl check proved the B0 top equal to the RTL with both patches, the banks compared at their pins. The slack misses are those of A0, in every mode at FF for hold.

The electrical failure is the ECO's own. The clear of the bit takes the write of ``ERR`` at its root net, the one the finder returns, and that net's added load, the AO22 ``spare_208_0`` beside the bit's flop, takes its slew at SS to 342 ps at the AO22 and to 326 ps at the buffer that already loaded it, against 320 ps. The script must take the copy of the net that the buffer drives, or a copy nearer the register file, and the stage and this check must then be run again.

Stage on the final A0 top, with the B0 bank
-------------------------------------------

The electrical failure came from the finder's net itself: ``error_write`` is the output of ``_070250_``, an OR4x1 at x = 114.8 um whose wire runs 48 um to an INVx4 repeater, and the clear's AO22 beside the bit's flop, near x = 291 um, hung another 130 um of wire on it. The script now reads a found net from the copy of the same polarity, through the buffers and inverter pairs that repair put on it, whose driver stands nearest the register file (``ECO-0037``). The stage was then run on the final A0 top, after the two rounds of its timing ECO, with the B0 bank of the run record "B0 forwarding on the routed bank" (``make -f flow/eco.mk b0-top B0_TOP_INPUT=.../base_eco2/6_final.odb``)::

  [INFO ECO-0037] _031819_ is read from its copy net19980, nearer the change.
  [INFO ECO-0008] 561433 instances, none added, moved or changed.
  [INFO ECO-0009] 19 spare gates used, listed in .../b0/6_final.gates.txt.
  [INFO ECO-0011] Rerouting 45 touched nets.
  [INFO ECO-0012] finishing pass: 0 markers left.
  [INFO ECO-0013] antennas: 0 violations.

``net19980`` is driven by an INVx3 at x = 252.7 um among the register file's loads. The spare cells are those of the table above.

The device-layer XOR of the A0 and B0 top GDS, banks merged in (``make -f checks/checks.mk check-gds-xor-top``), passes in 879 s. The metal and via layers that differ hold the B0 bank's reconnection in each of the eight banks and the top's own::

  PASS tywyn_l1: no device layer differs between A0 and B0, 6 metal and 6 via layers differ

============ ======= ========== ============ ======= ==========
Layer        Shapes  Area (um2) Layer        Shapes  Area (um2)
============ ======= ========== ============ ======= ==========
M2           19,689  33.910     V1           1,771   0.574
M3           23,345  38.033     V2           6,502   2.107
M4           6,637   62.015     V3           3,249   1.404
M5           2,949   61.638     V4           1,780   1.025
M6           70      7.361      V5           39      0.030
M7           9       0.034      V6           6       0.006
============ ======= ========== ============ ======= ==========

The own spare check counts 3,002 free spares of 3,021 on the B0 top (2.72% of 110,301 instances, at least 2%).

The equivalence tool gives no verdict on the B0 top against the RTL with both patches (``make -f flow/eco.mk eco-proof-top``), the banks black boxes, where the A0 top's own proof passes::

  Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset, which may be hresetn=0

With both resets named and held for 8 cycles it ran out of its budget of 1,200 s, and again with ``unset_registers: chosen_after_reset``. The two spare flops that B0 puts into use have no names in the RTL's terms, and the register with no reset (the write-data bit) is the likely reason that no relation is found. Sign-off's rtl check proved the first B0 top equal to the same RTL, above, and its equiv check now has a synthesis of the patched top to compare against (``make -f flow/eco.mk b0-top-synth``, ``files.synth``).

Sign-off of the B0 top on the final A0 top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A whole run of ``signoff/tywyn_l1_b0.toml`` beside the A0 top's whole run and a CI rehearsal was stopped by the kernel for memory, and so was a run of most checks beside the A0 top's next whole run (at 2.3 GB free). A run of four checks at one core, ``signoff run signoff/tywyn_l1_b0.toml -j 1 --only frozen,equiv,rtl,electrical``, gave::

  PASS  frozen       6 of 6 items passed, 272 s
  PASS  electrical   19 of 19 items passed, 2701 s
  PASS  equiv        6 of 6 items passed, 2703 s
  PASS  rtl          6 of 6 items passed, 2711 s
  SIGNOFF PARTIAL tywyn_l1_b0 (not signed off): 4 passed

The frozen check compared the B0 top with the A0 DEF that the stage copied (placement, base layers, clock tree, ports, pins and outline), the equiv check with the synthesis of the patched top, and the rtl check with the patched RTL. The slew of the ERR write is now within its limit.

A run of the timing, bench and goal checks, ``signoff run signoff/tywyn_l1_b0.toml -j 2 --only slack,bench,goals``, gave::

  PASS  bench        16 of 16 items passed, 668 s
  FAIL  slack        49 of 54 items passed, 1519 s
          fail min_period/func/SS: -0.045565 ns (at least 0), u_bank0/clk; 8 of 8 endpoints miss
          fail hold/func/FF: -0.003659 ns (at least 0), core_req_addr[342] to g_port[10].u_port.g_entry[1].addr[12]$_DFF_P_/D; 4 of 30246 endpoints miss
          fail setup/func/SS: -0.11397 ns (at least 0), g_port[1].u_port.head_release[7]$_DFFE_PP_/QN to u_bank7/req_line[13]; 1727 of 30252 endpoints miss [open: ...]
  OPEN  goals        4 of 5 items passed, 0 s
          error die_area_um2: this run measured no figure die_area_um2

The setup and hold misses at the top are those of the A0 top; the hold rows were not yet listed for ``tywyn_l1_b0`` when the run began, and are listed now. The minimum period at the banks' clock pins is new: the B0 bank's timing view carries its own setup miss at SS (-38.3 ps) to the pin, where it reads 45.6 ps short in all eight banks, and it is listed with the bank's miss as its cause. The bench gives ``refusal_bit_set`` 1 and ``refusal_bit_cleared`` 0 with both patches, and ``acquire_after_release_cycles`` 5. The die-area goal is measured only by a run with the layout checks.

No whole run of the B0 top ended in that round. The first one, on this layout, is in the run record "Sign-off runs of this round": 24 checks pass, drc, lvs, routing, gatesim, coverage, mutants, crossings, macros and grid among them; power and IR drop, stopped there by a configuration error, pass in a run of their own.

Not done or not checked
-----------------------

- The electrical check failed on two pins of the ECO's clear on the first stage; the stage on the final A0 top reads the ERR write from a buffered copy, and its electrical check is given above where it ran.
- drc, lvs, routing, ir, power, antenna, parasitics, corners, sdc, constrained, exceptions, equiv, gatesim, bench, levels and goals were not run. The clocks check was still running when this record was written. The configuration has no ``files.synth``, because B0 has no synthesis of its own, so equiv and size cannot run on it.
- On the first stage the B0 bank did not exist, so the A0 bank's GDS and views stood for it. The stage on the final A0 top merges the B0 bank.
- The B0 goals read the bench's ``refusal_bit_set`` and ``refusal_bit_cleared`` of the ahb run, which gives 1 and 0 with both patches.
- The testbench was run on the refusal patch alone, not on the copy with both patches.
- The sign-off run used two cores, not four, to keep within three threads and two sessions of the top database.
- The first stage ran on a copy of the candidate A0 top; the stage above ran on the final A0 top after its two ECO rounds.
- The equivalence tool's proof of the B0 top is inconclusive, and listed.
