Release chains and the tag write buffer
=======================================

Case S2 of the second review (``doc/design_review.rst``) was run as directed cases in ``+test=locks``: eight cores each release a line of bank 5 with one waiter, one release a cycle, each into an empty port queue, and two such releases follow an acquire of a free line by one to three cycles. Every release is within the conditions of the release-to-grant bound (interface specification, section Latency).

Before the change each release read the four tag macros and, as the hand-off to the last waiter, wrote the new owner into the tag. The tag write buffer drains only in a cycle in which no lookup reads the macros, so it never drained while the releases streamed, and stage X held every second release for it. The run printed::

  release chain 0: release 3 of 8 launched one a cycle, grant 7 cycles after it
  release chain 0: release 4 of 8 launched one a cycle, grant 12 cycles after it
  R14 acquire 1 cycles ahead, releases 0 apart: grant 7 cycles after the release of core 1

and ``+test=locks`` ended with 11 errors. The 12-cycle grants came from releases that had been held into the release slot, which the input and skid registers overtake.

The fix keeps the lock-buffer entry valid after the last waiter's hand-off, with the new owner, no waiters and the line's way, and writes the owner into the tag later by an owner write-back that enters the empty buffer and frees the entry. A release that hands a line over then writes no tag, and stage X, which knows from the lock-buffer query that the line has waiters, never holds it for the buffer. After it::

  release chain 0: release 3 of 8, one a cycle, grant 5 cycles after it
  release chain 1: release 6 of 8, one a cycle, grant 6 cycles after it
  R14 acquire 1 cycles ahead, releases 0 apart: grant to core 3 6 cycles after the release

================================== ============ ===========
Figure                             Before       After
================================== ============ ===========
longest grant in the release chain 12 cycles    6 cycles
grant behind a free-line acquire   7 cycles     6 cycles
``+test=locks``                    11 errors    pass
bench, all twelve runs             11 pass      12 pass
mutants, bank (all, control)       not run      28/30, 17/20
mutants, top (all, control)        not run      28/30, 12/20
================================== ============ ===========

The top's control mutants now miss their bar of 14, with survivors in the new write-back and query logic; they need better tests. The pipeline model (``doc/models.rst``) still frees the entry at the last hand-off and was not run on the new rule. The layouts in the other records predate this change.
