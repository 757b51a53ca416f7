CI with its checks in groups beside the layout
==============================================

CI took 101 minutes on the landing before this one, against an aim of 30. It ran the function checks beside the layout of both levels and every layout check after the top's GDS, one after the other. Each level's checks now start as soon as the stage they read is built, in five groups that run in the background with a log and a status each (``build/ci/``), and the target fails if any group failed. No check was dropped.

=================== ============================================================= ========================
Group               Checks                                                        Starts after
=================== ============================================================= ========================
``function``        lock, design, bench, coverage and mutants of both levels      the start
``bank_placed``     early run and floorplan checks of the bank                    the bank's placement
``bank_routed``     the bank's layout checks, its equivalence, the fault proof    the bank's GDS and views
``top_placed``      early run and floorplan checks of the top                     the top's placement
``top_routed``      the top's layout checks                                       the top's GDS
``top_equivalence`` the top's equivalence                                         the top's GDS
=================== ============================================================= ========================

A rehearsal of commit ``4dc83ae`` in a fresh clone with an empty ``HOME`` shared the machine with two whole sign-off runs of the top and other work. It gave these times from its start::

  bank GDS and views     9 min     bank_placed done    6 min     bank_routed done   31 min
  top GDS               48 min     top_placed done    29 min     function done      46 min
  top_routed: placement, slack, grid and macros done 72 min after the start, routing still running at 98 min

``bank_routed`` failed on ``make: *** No rule to make target 'equivalence-final-tywyn_bank'``, since the top make file passed only the aggregate equivalence targets through. The per-level targets were added (commit ``0802c0e``), and in the same clone ``make equivalence-final-tywyn_bank equivalence-fault`` then passed, the fault proof failing on its bad copy as it must. The rehearsal was stopped with the top's routing check still running, to leave the machine's memory to a whole sign-off run, so no complete time was measured. The top's equivalence now runs beside its routing check, which is the longest step.

Not done or not checked
-----------------------

- No rehearsal ran to its end, so the time of a whole CI run with these groups is not known. The top's layout alone takes about 48 minutes, so CI cannot reach its aim of 30 minutes while it builds the top at full size.
