Registered ready inputs of the bank
===================================

The routed top misses setup by up to 215 ps on the response and grant loops, which leave a bank output register, cross the die to the core's response arbiter and return as ``rsp_ready`` or ``gnt_ready`` (run record "Worst crossbar paths of the routed top"). Inside the bank about 240 ps of each loop lay behind the ready pins, before the credit counter and the grant table's ready flops.

Change
------

Each ready now enters one flop at the bank's pins (``popped`` and ``taken``), and the bank acts on a take one cycle later, while its pins show the same values as before in every cycle (tywyn-l1 design plan, section Registered ready inputs). The logic that left the loops is this:

* behind ``rsp_ready``: the pop, the shift select of the five queue entries (375 data bits), the queue count and the credit counter's adder
* behind ``gnt_ready``: the take, the clear of the taken core's valid and ready flops in the grant table, and the drop of ``gnt_valid``

The ``rsp_*`` pins now show entry 1 of the output queue in the cycle after a take, and the taken entry leaves at the end of that cycle. Its credit returns at the same edge, and the credit hold of stage X counts it as free one cycle earlier. A credit counted only once the entry has left would have held lookups in other cycles than before and changed the pins. Five credits and five entries stay, and the throughput figure is unchanged. The bank's SDC and its sign-off configuration give ``rsp_ready`` and ``gnt_ready`` the request inputs' budget of 620 ps, and ``link_out_ready`` keeps 550 ps. The review of the change is the tywyn-l1 design review, section Review of the registered ready inputs.

Pin traces
----------

The bank's random testbench ran on the bank before the change and on the new bank with the same seeds, and every output pin of the bank was written in every cycle and compared. Seeds 1 to 8 each ran four ways (6,000 requests, with ``+stall``, with ``+reset``, and with ``+pool=4 +stall``). All 32 pairs are identical, 1,118,609 cycles in all. The 24 runs without the small pool have 37,897 to 49,419 cycles each, and the small pool ends after 5,068 to 5,659. A second scratch testbench ran both banks side by side under free random inputs, which break the protocol (about 50,000 protocol-error events a run), for 200,000 cycles each on seeds 1 to 8. It found no difference, and it reached the park of a core in the cycle after its grant was taken 3 to 21 times a run, which the random testbench never does. The scripts stay in the build folder::

  build/trace/compare.sh old.f new.f 1 2 3 4 5 6 7 8
  build/trace/lockstep.sh lockstep.f 1 2 3 4 5 6 7 8

Both comparisons catch a fault. A copy whose ``gnt_valid`` stays high after a take of a held offer differs from cycle 808 of seed 1, and a copy that counts the credit only once the entry has left differs from cycle 430 of seed 1 with ``+stall``, whose run then takes 53,374 cycles against 48,014.

Checks
------

``make function`` ran on four cores at both levels, and every check passed::

  PASS  bench        15 of 15 items passed, 295 s
  PASS  coverage     3 of 3 items passed, 303 s
  PASS  mutants      2 of 2 items passed, 783 s

======================================= ============== =============
Figure                                  Before         After
======================================= ============== =============
bank throughput (``+test=workload``)    0.985          0.985
bench runs, bank and top                pass           pass
coverage, bank and top                  100%, 100%     100%, 100%
mutants, bank (all, control)            26/30, 18/20   26/30, 17/20
mutants, top (all, control)             27/30, 14/20   27/30, 14/20
bank cells after synthesis              24,913         24,969
bank registers                          5,732          5,739
bank area after synthesis (um2)         9,430.6        9,475.0
layout estimate of synthesis, bank      -3 ps          -88 ps
======================================= ============== =============

The bank's survivors are ``x_leave`` in the slot flags, ``needs_credit`` of the replay register, ``queue_hold`` and the trial term of ``buffer_hold`` in stage X, a bit of the data write buffer's entry, the full-set refusal's ``held`` term and a tag macro's enable. None lies in the changed logic. The new control survivor is ``queue_hold`` stuck at 0 in the input register's ``can_try``, which the committed RTL's run proved to change no output and replaced. ``can_fire`` of the input register also reads ``queue_hold`` through ``buffer_hold``, so the mutant is redundant, but the proof did not finish in time on the new RTL. In the synthesized bank each ready pin drives one AND3 (valid, ready and the reset) into its flop, and no other cell.

Synthesis estimates that the new bank misses the clock by 88 ps, from ``popped`` to ``rsp_rdata``: the 2:1 mux and the select tree of 75 pins follow the flop, where the output budget of 600 ps leaves about 120 ps after the register's edge. The grant side alone misses by 15 ps at ``gnt_valid``, which now passes one gate after its flop. Before the change the worst path was a bank output straight from its flop (-3 ps). The output budget or the pin logic must change before the bank can close, and the design review lists it as D12.

Not run
-------

No layout was made of the new bank, and the top was not timed with it, so the gain on the loops is not measured. Gate-level simulation and the equivalence check were not run. The bank pipeline model leaves out the output queue and the grant table's ready bit (Protocol models, section What the models leave out), so it was not run on the change. The bank's figures before the change come from the same synthesis and mutant runs on the committed RTL, in a copy in the build folder. The coverage figures and the top's mutant figures before the change are those of the repository's status and were not run again.
