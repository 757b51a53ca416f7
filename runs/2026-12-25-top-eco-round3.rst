Top ECO: a third round, and the reading with one corner loaded
==============================================================

After two rounds of the top's timing ECO (run record "Top timing ECO in two rounds, and the flat checks on sign-off's extraction") sign-off read hold at FF at -3.9 ps on 4 core inputs into the port queues, while the ECO's own timing of its result read +15.0 ps. That record took part of the gap for the ECO's three corners in one session. This record tests that, and runs a third round on the final A0 top of that record (the bank of commit ``cc65540``, in its work tree).

The reading
-----------

``make -f flow/top.mk top-eco-read TOP_ECO_ROUND=3`` times the routed top as the ECO reads it, with sign-off's extraction of the second round's layout, and changes nothing (``ECO_READ_ONLY``, commit ``570d47d``). Read with the FF corner alone (``TOP_ECO_CORNERS=FF``) and with all three corners in one session::

  FF alone        [INFO ECO-0020] before func_FF      setup    0 missed, worst   122.08 ps; hold    4 missed, worst    -3.68 ps
  SS, TT and FF   [INFO ECO-0020] before func_FF      setup    0 missed, worst   122.10 ps; hold    4 missed, worst    -3.71 ps
                  [INFO ECO-0020] before func_SS      setup 1737 missed, worst  -114.08 ps; hold    0 missed, worst    25.96 ps

Both readings agree with sign-off's -3.9 ps at the same 4 endpoints within 0.2 ps, so on sign-off's extraction loading several corners hides nothing here; the banks' views are written one corner a session, without the SDC's drivers (``flow/bank/views.tcl``). The gap lies in what the second round timed on its own estimates: its hold repair resized three cells (two hold buffers from BUFx2 to BUFx4 and a repeater from BUFx6f to BUFx2), and its result read 19 ps better than sign-off's extraction of it.

The third round
---------------

``make -f flow/top.mk top-eco TOP_ECO_ROUND=3`` on sign-off's extraction of the second round: setup repair resized 11 cells, hold repair added 3 cells, 30 nets were rerouted with no router marker left, and its own timing read hold at FF +15.02 ps and setup at SS -113.29 ps. Sign-off (``signoff run signoff/tywyn_l1.toml --only parasitics,slack``, in a folder of its own, so that the whole run of the second round stays)::

  PASS  parasitics   3 of 3 items passed, 893 s
  FAIL  slack        53 of 55 items passed, 894 s
          fail pending/hold/*/FF: nothing fails under the pending row tywyn_l1:slack:hold/*/FF: remove the row
          fail setup/func/SS: -0.11495 ns (at least 0), g_port[1].u_port.head_release[7]$_DFFE_PP_/QN to u_bank7/req_line[13]; 1726 of 30250 endpoints miss
  figures: period_ns=0.851 setup_slack_ns=-0.11495 hold_slack_ns=0.015018

Hold now meets in every mode and corner, at +15.0 ps, as the ECO read it; setup at SS is 0.85 ps worse than after the second round, on the listed request crossbar. The only other failure is the hold row of the pending list, which no longer has a miss under it.

``make signoff`` therefore runs the rounds until sign-off's reading of the last one has every hold item met, at most three (``flow/signoff.sh``, commit ``dd34872``); each round reads sign-off's extraction of the round before.

Not done or not checked
-----------------------

- No whole sign-off run was made on the third round's layout, and B0 was not made from it: the next whole ``make signoff`` lays the top out again on the bank of the run record "B0 reserve in the A0 bank".
- Why the second round read 19 ps better than sign-off is not settled beyond the three resized cells; a third round on sign-off's extraction mends what is left.
- The own flat timing check was not run on this layout.
