B0 made again on the mended A0 layouts
======================================

The run record "Stale tags, the release-to-grant bound and a new A0 layout" left the B0 bank unequal to the forwarding RTL (630 registers) and 16.3 ps short of setup, and the A0 top's whole run unfinished. This record traces the B0 bank's miss, makes B0 again on the same A0 databases (the layouts of ``1e53b2a``, unchanged), and gives the whole sign-off runs of all four levels. The runs ran in a clean clone with an empty HOME, by the steps of ``make signoff`` that follow the A0 layouts, started by hand since those layouts were built already: the A0 top's whole run at ``cf445fb`` (testbench of ``3d2c376``, no RTL, constraint or flow change since ``1e53b2a``), and the B0 stages and the other runs at ``277b58e``.

Why the B0 bank differed
------------------------

The forward clears the hit way's lock bit for an acquire that follows a release of its line, and lifts the input register's hold for it. Register-matched simulation of the B0 netlist against the forwarding RTL's synthesized netlist, from random register states set up as the finder sets them, found the differences at the tag write buffer's clock-gate enable, ``m_kind`` and the grant table's tag, in the samples that take the forward: the acquire was still taken as locked there and wrote no tag. The hold was right. The finder's kept-net hold (``remap10999``) is the driver of the kept net ``u_pipe.input_hold`` itself, and the earlier record's guess that it was not is wrong.

Layout repair had merged the entry lock bits of ways 0 and 1 into gates (``remap5449``, ``remap5963``) that reach the tag write and the stage-M result without passing any net that computes the hit way's lock bit, which is where the finder cut. The finder's check for such paths counted only those into the lock buffer's entries and found none.

The forward now masks the lock bit at single load pins (``flow/eco/find_lock_loads.py``): every net that carries one way's entry lock bit is a carrier, and each load of a carrier is masked where masking it alone brings the register inputs closer to the forwarding RTL's netlist and none further. The chosen loads together must make every register input, clock-gate enable and macro input equal to that netlist in every sample of two seeds, with the forward's own changes of the tag write buffer applied, or the stage stops. On this bank it masks 9 of 15 loads on 5 nets::

  find_lock_loads: seed 1: 1956 register input samples differ from the reference without the mask, none with 9 of 15 loads masked
  find_lock_loads: seed 1001: 2040 register input samples differ from the reference without the mask, none with 9 of 15 loads masked

With the A0 RTL's own synthesized netlist as the reference, which the forward cannot match, it stops::

  find_lock_loads: masking 0 of 15 lock-bit loads leaves 3 register inputs unequal to the reference, such as u_tags.buffer_valid[1]$_SDFF_PP0_/D u_tags.g_buffer[0].u_gate.u_icg/ENA u_tags.g_buffer[1].u_gate.u_icg/ENA

``find_nets.py`` is an input of the A0 bank's layout (its hook spares), so it stays as it was and the A0 layouts stand.

Setup of the forward
--------------------

The worst B0 path ran from the input register through the line compare's last AND, the forward's inverter and its AO22 on the hold, into the tag macros' address (-16.3 ps at 39 endpoints). The forward's NAND2 spares now take the compare's partial compares (the inputs of its AND3), and one NAND2 also takes the early terms, so the compare meets one NAND2 and the AO22. ``signoff run signoff/tywyn_bank_b0.toml --only parasitics,slack``::

                          before (23 gates)   now (25 gates)
  setup at SS             -16.3 ps, 39 ends   +2.8 ps (req_op[0] to u_pipe.slot_after_input[1], as in A0)
  hold at FF              +10.1 ps            +10.1 ps

The B0 bank
-----------

The B0 stage (``make -f flow/eco.mk b0-bank``) took 1 min 13 s: 25 spare gates (9 AO22, 6 inverters, 6 NAND2, 3 NOR2, 1 OAI22), 52 touched nets rerouted, one marker after the detailed route and none after the finishing pass, no cell added, moved or changed. The picture is ``images/tywyn_bank_b0_lock_loads.png``.

``signoff run signoff/tywyn_bank_b0.toml --record -j 4`` ran from 23:57 to 00:52 (55 min) beside the A0 top's whole run and ended SIGNOFF OPEN on the die-area goal of the A0 outline alone::

  PASS  frozen       7 of 7 items passed, 218 s
  PASS  equiv        6 of 6 items passed, 540 s
  PASS  slack        54 of 54 items passed, 1136 s
  PASS  rtl          7 of 7 items passed, 1456 s
  PASS  bench        15 of 15 items passed, 2111 s
  PASS  drc          3 of 3 items passed, 2720 s
  PASS  mutants      2 of 2 items passed, 3285 s
  OPEN  goals        6 of 7 items passed, 0 s
          fail die_area_um2: 22627 (at most 18000) [open: ...]
  figures: ... bench_acquire_after_release_cycles=5 ... bench_release_grant_cycles=6 ... power_mw=51.251 period_ns=0.851 setup_slack_ns=0.002843 hold_slack_ns=0.0101
  SIGNOFF OPEN tywyn_bank_b0 (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record

The equivalence tool proves the B0 bank equal to the forwarding RTL (``make -f flow/eco.mk eco-proof-bank``; it gave no verdict on the B0 bank of the earlier record)::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; ...

The device-layer XOR (``make -f checks/checks.mk check-gds-xor``) passes at both levels::

  PASS tywyn_bank: no device layer differs between A0 and B0, 4 metal and 4 via layers differ
  PASS tywyn_l1: no device layer differs between A0 and B0, 6 metal and 6 via layers differ

The A0 top's whole run
----------------------

``signoff run signoff/tywyn_l1.toml --record -j 10`` ran at ``cf445fb`` from 23:26 to 02:49 (200 min), beside the B0 bank's stages and whole run, the proofs and the XOR. Its routing check took 11,981 s, most of it in strips of two tile sizes. It ended SIGNOFF OPEN on slack, levels and goals, with the mutants of the current testbench passing::

  PASS  mutants      2 of 2 items passed, 4612 s
  OPEN  slack        53 of 54 items passed, 2554 s
          fail setup/func/SS: -0.1046 ns (at least 0), u_req_xbar.g_bank[7].u_arbiter.g_in_order.waiting[2]$_DFF_P_/QN to u_bank7/req_line[4]; 892 of 30506 endpoints miss, by 17.09 ns in all [open: ...]
  PASS  drc          3 of 3 items passed, 7136 s
  PASS  routing      5 of 5 items passed, 11981 s
  OPEN  levels       0 of 1 items passed, 0 s
  OPEN  goals        2 of 3 items passed, 0 s
  figures: ... power_mw=473.86 period_ns=0.851 setup_slack_ns=-0.1046 hold_slack_ns=0.017457
  SIGNOFF OPEN tywyn_l1 (not signed off): 25 passed; open: slack, levels, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

Mutants: 26 of 30 (86.7%) and 14 of 20 control (70%). IR drop 0.90% (VDD) and 0.80% (VSS), port skew 35.4 ps at SS.

The B0 top
----------

``make -f flow/eco.mk b0-top`` made the refusal bit again on the A0 top with the new B0 bank's views and GDS: 19 spare gates and 2 spare flops. ``signoff run signoff/tywyn_l1_b0.toml --only equiv,rtl`` passes both checks (121 s and 147 s). The equivalence tool again gives no verdict on it (INCONCLUSIVE, as listed).

Two starts of its whole run beside the A0 top's ended by the kernel's out-of-memory kill after 6 and 10 min (the B0 run was started with the higher kill score, so the A0 run went on). Its third start, alone from 02:50 at ``-j 10``, had not ended when this record was committed. Of its checks, these had ended, all passing but slack::

  PASS  equiv        6 of 6 items passed, 331 s
  PASS  frozen       6 of 6 items passed, 734 s
  PASS  rtl          6 of 6 items passed, 1228 s
  PASS  gatesim      24 of 24 items passed, 1776 s
  PASS  crossings    12 of 12 items passed, 1879 s
  PASS  power        4 of 4 items passed, 2240 s
  FAIL  slack        52 of 54 items passed, 2552 s
          fail min_period/func/SS: -0.012435 ns (at least 0), u_bank0/clk; 8 of 8 endpoints miss, by 0.09948 ns in all
          fail setup/func/SS: -0.10457 ns (at least 0), u_req_xbar.g_bank[7].u_arbiter.g_in_order.waiting[2]$_DFF_P_/QN to u_bank7/req_line[4]; 892 of 30508 endpoints miss, by 17.1 ns in all [open: ...]
  PASS  mutants      2 of 2 items passed, 4143 s

At 04:52, two hours in, its DRC windows and timing audits were still running; LVS, IR drop, DRC, routing and the constraint checks had not reported.

Hold is met in every mode and corner (+17.5 ps at FF). The setup miss is the A0 top's. The minimum-period miss is new: the B0 bank's timing view gives a minimum period of 863.4 ps, against 850.7 ps in the A0 bank's view and 884.4 ps in that of the B0 bank before the NAND2 change. The B0 stage writes the bank's views from its own extraction of the ECO'd database, and the B0 stage's timing reading (``make -f flow/eco.mk b0-bank-timing``) with that extraction puts the forward's path into the tag macros' address at -10.8 ps, where sign-off's extraction of the same bank gives +2.8 ps for the bank's worst path::

  group                func_SS     (setup/hold, ps)
  A0, sign-off's extraction:   tag_macros 15.4/68.5
  B0, the B0 stage's own:      tag_macros -10.8/74.5

Written from sign-off's SS extraction of the B0 bank instead (one session of ``flow/bank/views.tcl`` by hand, into a scratch folder), the slow view gives 849.0 ps. The B0 views need sign-off's extraction, which ``make signoff`` has before the B0 top is made, and the B0 top then its whole run again; the miss is listed in the pending list. The A0 bank's view meets the period by 0.3 ps.

Own checks and hand-off views
-----------------------------

``make -f checks/checks.mk own-checks`` on the A0 layouts, with the extraction of the A0 whole runs::

  FAIL tywyn_bank: utilization 50.14% (11183 um2 of cells, taps and macros, of which 5969 um2 macros, over a core of 22303 um2), target 62% (61% to 62%)
  FAIL tywyn_bank: SLVT 34.99% (12286 of 35108 standard cells, 975 spares counted, 61815 fill, decap and tap cells left out), limit 28%
  PASS tywyn_l1: SLVT 26.61% (29670 of 111484 standard cells, 3376 spares counted, 446601 fill, decap and tap cells left out), limit 28%
  PASS tywyn_bank: spares 2.53% (890 free of 890 named ^spare_, of 35116 instances), at least 2%
  PASS tywyn_l1: spares 2.75% (3071 free of 3071 named ^spare_, of 111492 instances), at least 2%
  FAIL tywyn_bank: bank skew 99.7 ps over 5748 sinks (138.5 at u_data.g_way[0].u_data.u_macro/clk to 238.2 at u_data.g_buffer[0].data_q[73]$_DFFE_PP_/CLK, ps at SS without derates, from clk), limit 60 ps
  FAIL tywyn_l1: insertion delay 706.5 ps at SS without derates, from clk to u_bank1/u_data.g_buffer[0].data_q[73]$_DFFE_PP_/CLK, limit 646 ps
  FAIL tywyn_l1: skew across the hierarchy 131.2 ps over 60120 sinks (575.3 at u_bank7/u_data.g_way[0].u_data.u_macro/clk to 706.5 at u_bank1/u_data.g_buffer[0].data_q[73]$_DFFE_PP_/CLK), limit 120 ps
  FAIL tywyn_l1: flat func setup at SS worst slack -102.8 ps (levels alone: tywyn_bank 2.8 ps, tywyn_l1 -104.6 ps)
  PASS tywyn_l1: flat func hold at FF worst slack 10.1 ps (levels alone: tywyn_bank 10.1 ps, tywyn_l1 17.5 ps)
  PASS scan shift: 19 chains, 60120 flops in all, 256 pattern bits checked on each, in 7315 cycles
  PASS four-state: no control output unknown in 791 samples after each reset (power-on, rst_n alone, hresetn alone, both), with 72 core responses, 48 link beats and 6 AHB transfers
  FAIL own checks: check-utilization check-slvt check-clock-tree check-flat-timing

The bank's SLVT share and the skew across the hierarchy are new misses of the layouts of ``1e53b2a``; the release's bank met the SLVT limit and its top the hierarchy skew (103.7 ps). The bank's skew rose from 77.2 ps to 99.7 ps. A reading of every sink's clock arrival in the bank alone (the own check's netlist and sign-off's SS extraction, without derates) places the spread at the SRAMs::

  sinks                          count   earliest  mean    latest (ps)
  data macros                    4       138.5     172.4   230.4
  tag macros                     4       142.4     179.1   222.4
  other registers                3412    196.7     210.5   223.9
  line buffers (gated)           1842    207.7     225.3   236.6
  data write buffer (gated)      414     223.6     229.4   238.2
  tag write buffer (gated)       72      231.1     232.5   233.6

In the release run the SRAM clock pins stood at 202.6 to 231.9 ps. The four early SRAMs are exactly those whose leaf buffers the layout's SRAM clock step (``flow/bank/macro_clocks.tcl``) hung on the tree's root net ``clknet_0_clk`` at global route, from its estimates (its log, ``5_1_grt.log``)::

  [INFO FLW-0918] SRAM clock u_data.g_way\[0\].u_data.u_macro from clknet_0_clk, 232.4 ps.
  [INFO FLW-0918] SRAM clock u_data.g_way\[2\].u_data.u_macro from clknet_0_clk, 318.3 ps.
  [INFO FLW-0918] SRAM clock u_data.g_way\[3\].u_data.u_macro from clknet_0_clk, 318.7 ps.
  [INFO FLW-0918] SRAM clock u_tags.g_way\[2\].u_tag.u_macro from clknet_0_clk, 273.3 ps.
  [INFO FLW-0915] SRAM leaf buffers moved: 3 of 8, aim 216.1 ps, registers' median 246.1 ps, buffers removed 0.

Extracted, the same four arrive at 138.5, 161.5, 159.2 and 142.4 ps: the estimates of those long root-net wires were 90 to 160 ps late, so the step took the root net for SRAMs that it meant to clock 30 ps ahead of the registers. The step's estimates of the root net need checking against the extraction before the next A0 layout; this layout keeps them. Flat hold now passes in every mode. The misses are listed in the pending list.

``make handoff REVISIONS=a0`` rebuilt the A0 views from these layouts and runs. Each mode's SDC is labelled as its mode in both manifests::

  capture.sdc   constraints/tywyn_l1 at bf257b6: mode capture
  common.sdc    constraints/tywyn_l1 at bf257b6: sourced by every mode
  flow.sdc      constraints/tywyn_l1 at bf257b6: the layout flow's own and not a mode
  func.sdc      constraints/tywyn_l1 at bf257b6: mode func
  shift.sdc     constraints/tywyn_l1 at bf257b6: mode shift

The B0 hand-off views read the B0 top's whole run and were not built. ``make -f checks/checks.mk own-checks-b0`` ran before that run had ended: its bank-level checks give the A0 bank's figures with the spares that the forward and the refusal bit took, and every check that reads the B0 top's extraction failed, since that extraction is vouched for by the run's report, which did not exist yet::

  PASS tywyn_bank: spares 2.46% (865 free of 890 named ^spare_, of 35116 instances), at least 2%
  PASS tywyn_l1: spares 2.74% (3052 free of 3071 named ^spare_, of 111492 instances), at least 2%
  FAIL tywyn_bank: bank skew 99.7 ps over 5748 sinks (...), limit 60 ps
  FAIL .../build/signoff/tywyn_l1_b0/parasitics/SS.spef is not sign-off's extraction of .../build/b0/flow_top/final/tywyn_l1.def
  PASS scan shift: 2 chains, 5740 flops in all, 256 pattern bits checked on each, in 3125 cycles
  PASS scan shift: 19 chains, 60120 flops in all, 256 pattern bits checked on each, in 7315 cycles
  FAIL own checks: check-utilization check-slvt check-clock-tree check-flat-timing
