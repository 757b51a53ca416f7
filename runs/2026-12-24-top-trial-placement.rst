Top trial placement
===================

The top was synthesized with the eight banks as black boxes and placed with the banks' timing views from their clock-tree stage (estimates, since the bank is not routed). Timing is the functional SDC at SS with ideal clocks at placement and the stock clock tree after it, estimated wires, 5% derates and 26 ps of setup uncertainty.

.. image:: images/tywyn_l1_placed.png
   :width: 640

The die is 646.1 x 323.5 um. The west column is 38.0 um wide, the bank columns stand 153.36 um apart with 6.26 um gaps that carry no rows, and the channel is 50.2 um tall. Banks 0 to 3 are placed R0 in the north row and banks 4 to 7 MX in the south row. Placement regions keep each core port under its core's pins and each request arbiter and merge slice by its bank column. Utilization (cells, taps and banks over the core) is 82.3%, and SLVT is 27% of the cells after an own recovery step.

=============================== ========== ========== ===========
Stage                           WNS        TNS        Hold at FF
=============================== ========== ========== ===========
placed, ideal clocks            -245.1 ps  -68.6 ns   not repaired
after the stock clock tree      -265.4 ps  -79.1 ns   +10.6 ps
with global-route wires         -1014 ps   -1338 ns   -75 ps
=============================== ========== ========== ===========

The flow's own placement report, which reads the flow SDC with scan_en and test_mode free, gives ``worst slack max -722.50``; its worst paths are scan and fill-data paths that the functional modes hold constant or register differently, and CI reads that report against signoff/pending.

Worst classes at placement::

  -245.1  u_bankN -> u_bankN/rsp_ready      bank response -> core arbiter -> bank
  -239    u_bankN -> u_bankN/gnt_ready      bank grant -> core arbiter -> bank
  -231    port head -> request arbiter -> 16:1 mux -> bank request pins
  -87     fill/evict input slice -> bank link_in_data

The first class is the review's finding m5: about 1,000 um of round trip between a bank's response register and a core's arbiter, with the arbitration in between, in one cycle. Moving each bank's request multiplexer next to its bank gave -207 ps at placement but nearly tripled the global-route overflow (989,000) and added 28% of wire, so it was dropped. A placement density of 0.40 spread the cells out of the channel (-1107 ps), and a wider keep-out strip at the bank edges overflowed by 2.2 million.

Congestion at the middle cut (x = 323 um) from the first global route:

===== ============= ======= =====
Layer Nets crossing Tracks  Load
===== ============= ======= =====
M2    1,013         1,395   73%
M4    977           1,046   93%
M6    1,275         5,054   25%
===== ============= ======= =====

Total overflow is 318,161, with 13.5% of the die over capacity, after nets longer than 100 um were kept on M6 and M7 (358,000 before). The channel's own layers are full while M6 over the banks is mostly empty, as finding m4 expected.

What failed or was not checked. Setup misses by about 250 ps at placement, so the level was not routed. The clock tree is the stock one, not the planned trunk along the channel with a tap per bank column; registers arrive at up to 666 ps against the 646 ps limit. The top's scan chains are not stitched and it has no spare cells yet. The early sign-off run on the placed DEF passes lock, placement, exceptions, constrained and sdc. The open decision is architectural: take rsp_ready and gnt_ready out of the round trip (credits, or a registered ready with a second offered entry), or add a request-crossbar stage and give up the sixth cycle of the release bound, which the plan keeps for a second release.
