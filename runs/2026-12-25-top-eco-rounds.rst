Top timing ECO in two rounds, and the flat checks on sign-off's extraction
=========================================================================

The routed top of the run record "Registered ready inputs, trunk and grid on the routed levels" was taken again through its timing ECO from the routed database, with a hold margin of 15 ps in place of 5 ps and a second round on sign-off's extraction of the first round's layout. The bank is the same layout as in that record. The project's own flat timing and clock-tree checks were found to time the levels with an extraction of their own that reads the top's long wires slower than sign-off's, and now read sign-off's.

Hold margin and the second round
--------------------------------

The first ECO of the routed top had its own worst hold at FF at +5.1 ps and sign-off's at -6.7 ps (3 endpoints). The ECO reads sign-off's parasitics for the nets it leaves alone and estimates the nets that it adds, so its hold figures on those nets run ahead of sign-off's. With the margin at 15 ps the gap grew with the number of cells added, and a second round, which reads sign-off's extraction of the first round's layout, was added (``make -f flow/top.mk top-eco TOP_ECO_ROUND=2``; ``make signoff`` runs both)::

  round 1  [INFO ECO-0026] placement: 1558 cells added, 108 resized, 0 removed, 120538 others locked, farthest move 0.00 um.
  round 1  [INFO ECO-0020] after func_FF      setup    0 missed, worst   122.53 ps; hold    0 missed, worst    15.05 ps
  round 2  [INFO ECO-0032] done: 3 hold and 1736 setup endpoint misses before, summed over the scenes, 24 cells added, 17 resized, 0 markers left.
  round 2  [INFO ECO-0020] after func_FF      setup    0 missed, worst   121.97 ps; hold    0 missed, worst    15.03 ps

=============================== =============== ================ ================ ===============
Layout                          ECO hold at FF  Sign-off hold FF Sign-off setup SS Cells added
=============================== =============== ================ ================ ===============
routed                          n/a             -28.9 (1,276)    -141.1 (1,725)   n/a
ECO at 5 ps, earlier record     +5.1            -6.7 (3)         -117.8 (1,732)   848
round 1 at 15 ps                +15.05          -1.8 (1)         -118.1 (1,727)   1,558
round 2 at 15 ps                +15.03          -3.9 (4)         -114.1 (1,725)   24
=============================== =============== ================ ================ ===============

The second round did not close hold. Every endpoint that misses is a ``core_req_*`` input into a port queue entry, for example::

  fail hold/func/FF: -0.00386 ns (at least 0), core_req_addr[342] to g_port[10].u_port.g_entry[1].addr[12]$_DFF_P_/D; 4 of 30244 endpoints miss

The input budgets count from the mean clock arrival at the top's registers, which sign-off takes at each corner from a register near the mean (``u_fill_evict_merge.u_in_slice.out_data[51]``, 473.9 ps at FF on this layout), while the queue entries, behind their clock gates, are clocked at 563.1 ps. Each core input therefore needs about 100 ps of hold buffers, and the ECO, which loads the three corners in one session, takes its own reference for the budgets and its own estimate of those buffers, and it differs from sign-off by up to 19 ps on these paths. The cause is the late leaves of the queue entries. The remedies, not made here, are leaves of the entry gates balanced to the mean, or an ECO timed one corner a session with sign-off's reference.

Flat timing and clock tree on sign-off's extraction
---------------------------------------------------

The own flat check read -209.8 ps of setup at SS from the link's input slice into the line-buffer words of ``u_bank3``, which the top alone times at -79.7 ps through the bank's view, and -21.0 ps of hold at FF at a core input, which sign-off times at +21.8 ps on the earlier round. A breakdown of both paths side by side showed that the check timed its own extraction of the DEF, written by the layout tool, which guesses the resistance of the layers and vias that the LEF does not give::

  The LEF gives no resistance for M1 M2 V1 ... It is guessed from their sizes.

On one net of the setup path the two extractions read 25.7 fF and 5,810 ohm against 22.1 fF and 4,686 ohm. Read with sign-off's parasitics, the flat check gave -75.3 ps on that setup path and +13.9 ps on that hold path. The bank's view was found faithful: its setup arc of ``link_in_data[12]`` (-84.1 ps) matches the flat bank's own clock, data and setup to within a few picoseconds. The clock-tree check and the flat timing check now read sign-off's extraction of each level and fail unless sign-off's last run read the DEF being checked, and a DEF that sign-off did not read fails (``check-tests``, case ``extraction``). The flat check still takes its input-delay reference from the mean over every register of both levels and one reference for both corners, which makes hold at FF on the core inputs about 8 ps more pessimistic than sign-off's.

Whole sign-off run of the top
-----------------------------

The whole run of the top after the second round, ``signoff run signoff/tywyn_l1.toml --record -j 8``, alone on the machine after the two that were stopped, read the bank's whole run of the earlier record and ended::

  OPEN  slack        50 of 54 items passed, 1495 s
          fail setup/func/SS: -0.11406 ns (at least 0), g_port[1].u_port.head_release[7]$_DFFE_PP_/QN to u_bank7/req_line[13]; 1725 of 30250 endpoints miss [open: ...]
          fail hold/func/FF: -0.00386 ns (at least 0), core_req_addr[342] to g_port[10].u_port.g_entry[1].addr[12]$_DFF_P_/D; 4 of 30244 endpoints miss [open: ...]
  PASS  lvs          7 of 7 items passed, 1802 s
  PASS  ir           2 of 2 items passed, 2189 s
  PASS  mutants      2 of 2 items passed, 3678 s
  PASS  drc          3 of 3 items passed, 6443 s
  PASS  routing      5 of 5 items passed, 7103 s
  OPEN  levels       0 of 1 items passed, 0 s
  OPEN  goals        2 of 3 items passed, 0 s
  SIGNOFF OPEN tywyn_l1 (not signed off): 25 passed; open: slack, levels, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every miss of the top is now listed, where the run of the earlier record failed on three hold endpoints that were not. The static drop is 0.86% on VDD and 0.81% on VSS, and the power of the workload 471.3 mW. A first try of this run stopped in its DRC with ``errno=28`` when the disk filled with the work trees of the day, and was run again after they were cleared.

Own checks
----------

The own checks on the same layouts (``make -f checks/checks.mk own-checks``), the clock-tree and flat timing checks now on sign-off's extraction:

============================== ================= =========================== ===========================
Check                          Limit             Own extraction, earlier     Sign-off's extraction
============================== ================= =========================== ===========================
insertion delay, flat          646 ps            752.6 ps, fail              720.8 ps, fail
skew across the hierarchy      120 ps            122.1 ps, fail              104.3 ps, pass
skew in the bank               60 ps             64.2 ps, fail               59.3 ps, pass
flat setup at SS               0                 -207.9 ps, fail             -115.9 ps, fail
flat hold at FF                0                 -29.7 ps, fail              -11.7 ps, fail
============================== ================= =========================== ===========================

The bank's skew runs from 193.5 ps at a data macro to 252.8 ps at a lock-buffer register, and the insertion delay ends at a lock-buffer register of ``u_bank1`` at 720.8 ps. The flat setup path is the request crossbar, as the top alone reads it (-114.1 ps); the flat hold miss at FF is the core inputs', about 8 ps worse than sign-off's for the reference noted above. Utilization (49.1%) fails as before; channels, SLVT (26.5% at the top), spares, scan shift and four-state pass.

Not done or not checked
-----------------------

- Two whole sign-off runs of the top, one of round 1 and one of round 2, were stopped by the kernel for memory while a CI rehearsal and a whole run of the B0 top shared the machine, and a third stopped in its DRC on a full disk; the run above is the fourth, alone.
- The hold misses at the core inputs and the insertion delay are not mended, and the bank was not laid out again.
