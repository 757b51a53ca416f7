B0 forwarding on the routed bank
================================

The B0 bank is the stage-M forwarding made with spare gates on the final A0 bank, the bank of the registered ready inputs after its timing ECO. ``make -f flow/eco.mk eco-rtl b0-bank-synth b0-bank`` builds it into ``build/b0/flow_bank/``, and ``signoff/tywyn_bank_b0.toml`` (configuration ``tywyn_bank_b0``, first run as ``tywyn_bank-b0``) judges it against a synthesis of the forwarding RTL, with a ``[frozen]`` table that starts from the A0 bank's DEF. The forward takes 19 spare gates and no cell is added, moved or resized, which sign-off's frozen check confirms. The bank is proved equal to the patched RTL, but it misses setup at SS by 38.3 ps in sign-off's timing, on the stage-M paths into the tag write buffer and the stage-X paths into the tag macros and the output-queue credits. Its whole sign-off run is OPEN on that miss and on the die-area goal of the A0 outline, both listed.

The patch on the current pipeline
---------------------------------

Register T holds the lookup in stage M, register M the lookup in stage E and register E the one in stage D. The patch reads only register T (the release and the acquire in stage M, and the line of stage M for the compare in stage X), and neither stage E nor the registered ``rsp_ready`` and ``gnt_ready`` take part in the forward. A release that frees its line still writes its tag at the end of stage M, and with the buffer empty in the cycle in which the acquire leaves stage X the write goes into entry 0. The only other write that can stand in entry 0 when the acquire reaches stage M is an owner write-back, which is locked. The patch therefore still does what the B0 changes describe, and it was not changed. Its forward differs in form from the design plan's, which forwards the lock bit and the owner per way: since a release writes a tag only when it frees the line, only the lock bit is forwarded, always as zero, and the full line compare in stage X keeps another line of the set (review row R16) from taking it.

One case leaves a prediction of stage X wrong. When stage M holds a release by the owner of a lock-buffer entry that has no waiters left, the entry is freed at the end of that cycle, but the acquire behind it was queried as held. It leaves with ``t_tag_writer`` and ``t_lock_change`` low, and in stage M it finds the line free and takes it. The tag write buffer still holds the release's entry then, so acquires and fill operations stay held, and a release that follows fits in the buffer because the acquire's write replaces entry 0. A read or write of the set is not held behind the acquire, and a miss among them picks its victim with the old lock bit. It cannot pick the acquired way, because the acquire's touch of the replacement bits reaches that lookup and the acquire would have been refused had the three other ways been locked. The case is harmless by this argument, but the bench has no directed case for it.

The copy with the forwarding patch passes all 12 runs of the bench (``make -f flow/eco.mk eco-bench``, 3 threads). The copies with the refusal bit fail ``+test=locks``, as in the trial, where the bench reads ``ERR`` without bit 8.

Finder and ECO
--------------

On the A0 bank the trial's finder stopped on two pins of one gate. Synthesis had tied the lock-change term to pins A2 and A3 of the OA332 ``_28850_``, which forms the input register's lock-change hold and tag write buffer hold together with its empty or vacated state. The finder now looks for that net by function (``input_hold``) and requires exactly one. It also reported 30 leaks, since repair had split the hit way's lock bit: the lock buffer's clock gates read two pieces (the lock of ways 0 to 2 and of way 3) past the one net that computes the whole bit. The finder now cuts the lock bit at every net that computes it for some of the ways and whose loads go on to other logic, at the inputs of such a gate where the piece has more than two loads, so that no spare drives a heavy net. Of the nets that compute one function it takes the one of fewest gate levels, since the first net it found for ``t_acquire`` lay 11 levels deep and put the forward's select behind the lock bit.

In stage X the follow condition is built from registers alone (acquire in the input register, valid and not vacated, release in stage M, buffer empty), and the hold net is replaced at its driver by ``hold & (!line_equal | !early)``, so that the line compare meets one inverter and one AO22. In stage M one AO22 on each of four lock-bit pieces reads the lock as free under a forward. The buffer's gates are taken first, since only one spare site stands near its clock gates and valid flops: the AO22 of that site gives entry 0's enable, and entry 1's enable and valid flop each take an inverting gate (NAND2, OAI22) and an inverter of the same site in place of an AO22 from 35 um away. The finder's result on the A0 bank::

  dict set found t_release [list neg {_30954_} Y]
  dict set found t_acquire [list neg {remap5001} Y]
  dict set found line_equal [list pos {_28849_} Y]
  dict set found x_acquire [list neg {_26290_} Y]
  dict set found input_idle [list pos {_28822_} Y]
  dict set found hit_locked [list [list pos {remap24073} Y] [list neg {remap24045} Y] [list neg {remap24029} Y] [list pos {remap10522} Y]]
  dict set found input_hold [list pos {_28850_} Y]
  dict set found leaks 0

=========================== ===== ===== ===== ===== ===== =====
Spare gates                 AO22  INV   NAND2 NOR2  OAI22 Total
=========================== ===== ===== ===== ===== ===== =====
stage X, follow condition   1     1     2     2           6
stage M, select             1     1     1     1           4
stage M, lock bit           4                             4
stage M, tag write buffer   1     2     1           1     5
total                       7     4     4     3     1     19
=========================== ===== ===== ===== ===== ===== =====

Three of the AO22 are SLVT cells of the stage-M cluster, two of them on the lock bit, for which the ECO counts that cluster as 10 um nearer. The other gates are L-Vt x1 spares, 4 to 33 um from the logic they join. The detailed route of the 42 touched nets left one marker, which the finishing pass cleared, and the antenna check found none. Sign-off counts 372 nets rerouted, since the router also moves wires of neighbouring nets.

A first B0 bank gave the buffer's three gates AO22 spares 25 to 35 um away, and missed setup at SS by 156.8 ps in the ECO's timing and by 136.6 ps in sign-off's (first run below).

Timing
------

Worst slack in ps from ``make -f flow/eco.mk b0-bank-timing``: A0 with the parasitics of its last whole sign-off run, B0 with the ECO's own extraction. Shift and capture meet setup by about 9 ns and have the hold figures of the functional mode:

==================== ============== ============== ============== ==============
Check                A0, SS         B0, SS         A0, FF         B0, FF
==================== ============== ============== ============== ==============
setup, func          +0.5           -45.6          +87.6          +88.9
setup, shift         +9,149.5       +9,103.4       +9,236.6       +9,237.9
setup, capture       +9,149.5       +9,103.4       +9,236.6       +9,237.9
hold, every mode     +17.4          +18.0          +10.0          +9.4
==================== ============== ============== ============== ==============

Setup at SS, func, by endpoint group:

==================== ====== ======
Endpoints            A0     B0
==================== ====== ======
lock buffer          +115.8 -27.3
grant table          +59.8  +13.2
tag write buffer     +67.3  -45.6
tag macros           +40.9  -34.2
register T           +76.5  +2.3
==================== ====== ======

Sign-off reads setup at SS as -38.3 ps, with 16 of 12,206 endpoints missing by 0.26 ns in all, on the same path as the ECO's timing. That path runs from a tag macro through the hit way's lock bit, its forward AO22 (64 ps, an SLVT cell 33 um away) and the lock decision to entry 0's clock-gate enable, whose AO22 adds 42 ps::

   716.6 ^ remap10522/Y (AND3x1_ASAP7_75t_SL)       lock bit of one piece
   780.3 ^ spare_m_5_1/Y (AO22x1_ASAP7_75t_SL)      forward
   822.6 ^ remap24074/Y (OR2x6_ASAP7_75t_SL)
   968.4 v _31575_/Y (OAI21x1_ASAP7_75t_SL)         tag write
  1010.5 v spare_12_0/Y (AO22x1_ASAP7_75t_L)         entry 0 enable
  1010.6 v u_tags.g_buffer[0].u_gate.u_icg/ENA       slack -45.6

The A0 bank has 67 ps at the tag write buffer, 41 ps at the tag macros and 116 ps at the lock buffer, and the ECO adds one gate to each of these paths, two to the enables and the valid flop of the buffer. With x1 spares 20 to 33 um from the lock bit, a gate and its wire cost 60 to 70 ps. The plan's 100 ps reserve for the forward is not there on the tag write buffer's paths, where the forward also needs the late tag write. The stage-X path from the line compare through the inverter and the AO22 to the tag macros takes about 75 ps, of which A0 left 41.

Sign-off
--------

Both runs were ``signoff run signoff/tywyn_bank_b0.toml -j 4``. The first, on the first B0 bank, failed on slack, on the die-area goal that the A0 bank also misses, and on the record, which had no row for ``tywyn_bank-b0``::

  FAIL  slack        53 of 54 items passed, 673 s
          fail setup/func/SS: -0.13658 ns (at least 0), u_tags.g_way[3].u_tag.u_macro/rd_out[15] to u_tags.buffer_valid[1]$_SDFF_PP0_/D; 27 of 12206 endpoints miss, by 0.5803 ns in all
  FAIL  goals        5 of 6 items passed, 0 s
          fail die_area_um2: 22627 (at most 18000)
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for tywyn_bank-b0: run once with --record, and commit it
  SIGNOFF FAIL tywyn_bank-b0 (not signed off): 26 passed; failed: slack, goals, record; not applicable: lock, antenna, rebuilt, levels, faults

Every other check passed, among them frozen (7 of 7: ports, clock tree, placement, base layers, pins, pin order and outline against the A0 bank's DEF, with no cell added, removed, resized or moved), equiv against the synthesis of the forwarding RTL, rtl against that RTL, gatesim, bench, coverage, mutants, drc and lvs. The rows of ``tywyn_bank`` in the pending list do not cover the configuration ``tywyn_bank-b0``, so its die-area row and its setup row are its own. The second run, on the B0 bank described here, ran with ``--record`` to write the configuration's first figures into ``runs/signoff.csv``::

  OPEN  slack        53 of 54 items passed, 591 s
          fail setup/func/SS: -0.038264 ns (at least 0), u_tags.g_way[3].u_tag.u_macro/rd_out[15] to u_tags.g_buffer[0].u_gate.u_icg/ENA; 16 of 12206 endpoints miss, by 0.2595 ns in all
  OPEN  goals        5 of 6 items passed, 0 s
          fail die_area_um2: 22627 (at most 18000)
  N/A   record       26 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN tywyn_bank-b0 (not signed off): 26 passed; open: slack, goals; not applicable: lock, antenna, rebuilt, levels, faults, record

The other 26 checks passed again, frozen, equiv, rtl, gatesim, drc and lvs among them. Hold is +10.0 ps at FF (9.96), TT and SS in every mode, and setup at TT and FF is met. The setup row of the pending list was reworded after this run, which printed its first text.

Run with the B0 cases of the testbench
--------------------------------------

The configuration was then renamed ``tywyn_bank_b0``, after its file, its design was generated from the A0 one with the bench run under ``+forwarding=1`` (``flow/eco/b0_design.py``), and it gained the goal of 5 cycles for an acquire one cycle behind a release of its line. The third whole run, ``signoff run signoff/tywyn_bank_b0.toml --record -j 4`` on the same B0 bank, gave::

  PASS  frozen       7 of 7 items passed, 100 s
  PASS  equiv        6 of 6 items passed, 173 s
  OPEN  slack        53 of 54 items passed, 557 s
          fail setup/func/SS: -0.038264 ns (at least 0), u_tags.g_way[3].u_tag.u_macro/rd_out[15] to u_tags.g_buffer[0].u_gate.u_icg/ENA; 16 of 12206 endpoints miss
  PASS  rtl          7 of 7 items passed, 770 s
          note: not a full proof: 1 of 18182 compare points rest on 20000 random cycles (u_lock_buffer.entries_used[1])
  PASS  bench        15 of 15 items passed, 1280 s
  PASS  drc          3 of 3 items passed, 1660 s
  PASS  mutants      2 of 2 items passed, 2059 s
  OPEN  goals        6 of 7 items passed, 0 s
          fail die_area_um2: 22627 (at most 18000)
  SIGNOFF OPEN tywyn_bank_b0 (not signed off): 26 passed; open: slack, goals; not applicable: lock, antenna, rebuilt, levels, faults, record

The bench gives ``bench_acquire_after_release_cycles`` 5, against 7 on A0, and the release bound stays 6. The equivalence tool proves the B0 bank equal to the forwarding RTL (``make -f flow/eco.mk eco-proof-bank``)::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0

The device-layer XOR of the A0 and B0 GDS (``make -f checks/checks.mk check-gds-xor-bank``) passes, with only wires and vias changed::

  PASS tywyn_bank: no device layer differs between A0 and B0, 4 metal and 4 via layers differ

============ ====== ========== ============ ====== ==========
Layer        Shapes Area (um2) Layer        Shapes Area (um2)
============ ====== ========== ============ ====== ==========
M2           2,167  3.849      V1           203    0.066
M3           1,677  4.367      V2           771    0.250
M4           778    5.338      V3           384    0.166
M5           295    7.108      V4           207    0.119
============ ====== ========== ============ ====== ==========

The own spare check counts 801 free spares of 820 after the ECO (2.40% of 33,443 instances, at least 2%), and 27 AO22 and 30 inverters of SLVT left in the stage-M cluster (at least 25 each). Run at a bar of 2.42% it fails on the B0 bank and passes on the A0 bank (2.45%), which shows it counting the spares that the ECO took.

Not done or not checked
-----------------------

- Setup at SS misses, and no ECO with these spares was found that closes it. The buffer's clock-gate enables and entry 1's valid flop could take the forward before the tag write joins them, at the buffer's free-entry term, but that term also feeds entry 0's valid flop, which must not see the forward. The miss is listed in the pending list.
- Hold at FF is +9.96 ps in sign-off's timing (+9.4 ps in the ECO's), just under the bank's 10 ps margin.
- The A0 bank does not keep the plan's 100 ps of setup at SS on the paths that the forward lengthens, which the plan asks of a candidate A0 bank; the A0 bank was not laid out again for it.
- The wrong query prediction above has no directed bench case, and the pipeline model was not run on the B0 rules.
