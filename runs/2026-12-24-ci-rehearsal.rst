CI rehearsal and the top's sensitivity to the bank views
========================================================

The whole CI script ran once in a fresh clone of commit ``f7228f1`` with an empty HOME, as CI runs it. It took 26 minutes and passed: lock, design and bench passed at both levels, mutants stood as listed open items, both flows reached placement at full size (the bank through its clock tree and views), the early sign-off runs passed all five groups at both levels, and both floorplan checks passed.

========================================= ============== ==============
Figure                                    Trial runs     CI, f7228f1
========================================= ============== ==============
Bank WNS at SS after the clock tree       +11.3 ps       +6.9 ps
Bank hold at FF after the clock tree      +10.0 ps       +10.0 ps
Bank stage-M lock paths                   +149.5 ps      +131.6 ps
Bank utilization after the clock tree     52%            53%
Top WNS at SS, placed, functional SDC     -245.1 ps      -496.4 ps
Top worst slack, flow's placement report  -722.5 ps      -1257.7 ps
========================================= ============== ==============

The bank changed between the two columns by the two-entry release slot and the acquires that pass held requests (commit ``83df11e``), and its figures moved by less than 20 ps. The top's netlist was the same in both (same checksum), yet its placed WNS fell by 250 ps and its TNS grew from -63 ns to -432 ns. Two more placements in fresh clones separated the causes::

  crossbar RTL before e8d6b90, new bank views   wns max -526.62
  current RTL, new bank views                   wns max -496.41
  current RTL, bank views of the trial run      wns max -245.07

So the crossbar rework is not the cause, and the bank views are. The views' setup at the request pins differs by only about 35 ps (``req_op[0]`` from -74 to -52 ps at the slowest slew), so the difference comes from the timing-driven global placement, which took another solution from the changed arcs: with the new views, 2,432 endpoints miss instead of 608, and the worst path becomes the port head to the bank's request pins rather than the response loop. The top's placement is therefore not stable against small changes of the bank's timing, and the trial figure of -245 ps is not a reliable estimate of where the level stands.

What was not checked. The cause inside the placer was not traced further, and no setting was changed for it. The next step is to hold the crossbar logic in place by stronger regions or by the planned pipeline change, so that the result no longer depends on the placer's choice.

Second rehearsal, commit e7e90c6
--------------------------------

After the top's scan chains and spares, the two-entry release slot and the new bench cases, the CI script ran again in a fresh clone and passed in 21 minutes. Both levels' bench runs passed in full, the top's mutant check met both bars, the bank's stood open at 22 of 30, and both early runs and floorplan checks passed.

========================================= ==============
Figure                                    CI, e7e90c6
========================================= ==============
Bank WNS at SS after the clock tree       +6.9 ps
Bank hold at FF after the clock tree      +10.0 ps
Bank stage-M lock paths                   +131.6 ps
Bank utilization after the clock tree     51.4%
Top WNS at SS, placed, functional SDC     -248.3 ps
Top worst slack, flow's placement report  -611.5 ps
Top utilization (cells, taps, banks)      82.8%
========================================= ==============

Its worst path is again the response loop (``u_bank3/clk`` to ``u_bank3/rsp_ready``, -248.3 ps), which shows the same placer's spread between runs as the first rehearsal. The pictures in ``images/`` are from this run.
