First synthesis and the lock-buffer size
========================================

The bank was synthesized at the slow corner against its functional SDC, with LVT and SLVT cells, registers kept by name, and the two fakeram macros as black boxes with their typical-only timing views. The sizing parameter ``LB_ENTRIES`` was swept over the accepted range only to count cells, since the specification sets it from the first cell count.

========== ======== ========== ===========
Entries    Cells    Registers  Note
========== ======== ========== ===========
15         20,350   4,969      chosen
16         20,849   5,019
32         25,389   5,867      planned
40         27,821   6,291      top of range
========== ======== ========== ===========

The first synthesis of the whole bank at 32 entries gave 26,609 cells and 5,581 registers before the timing rework of the pipeline, and the figures above come after it. None of the sizes reaches the planned 35,000 cells.

At most 16 lock-buffer entries can be in use at once. Every entry holds at least one parked core, and a core that is already parked in a bank is refused a second park there (case A2 of the interface specification). Entries 17 to 40 would therefore never hold a line, and with 16 or more entries the refusal by a full lock buffer (case A6) could never occur, so the refusal bit of the B0 revision would never be set. ``LB_ENTRIES`` is set to 15, the largest size at which every entry and that refusal can both be reached. The bank is 20,350 cells, about 42% below the planned size, and no cells are added to make up the difference. The design review table keeps this as finding R19.

The top level, synthesized with the banks as black boxes, gave 52,939 cells and 14,041 registers against the planned 35,000. Most of the registers are the sixteen four-entry port queues and their response skid buffers (about 10,700 bits), which the plan sets, and the 56 event counters of 32 bits.

What was not checked: these counts are from synthesis only, with ideal wires. The cell counts after placement, with scan, hold buffers, the clock tree and spares, are in the placement records.
