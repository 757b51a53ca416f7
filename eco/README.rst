B0 changes
==========

B0 is a metal-only respin of the routed A0 layouts with two changes. Each change is kept here as a patch of the frozen RTL, and as an ECO script in ``flow/eco/`` that makes the same change on the A0 database by reconnecting spare cells. No cell is added, moved or resized.

Stage-M forwarding
------------------

In A0 an acquire in the input register that follows a release of its own line is held in stage X by the same-set hold and by the tag write buffer hold, since the release may change the line's lock bit. Behind a release that frees the line it waits two cycles, the second while the release's tag write leaves the buffer, and behind a release that hands the line over it waits one. In B0 it leaves at once while the tag write buffer is empty. A release that frees its line writes the free tag into entry 0 of the buffer at the end of stage M, so when the acquire reaches stage M with an unlocked entry 0, it reads its line as free in place of the lock bit it took from the tag macro. A release that hands the line over writes no tag, and the lock buffer then gives the acquire the current state.

The only other write that can wait in entry 0 at that point is an owner write-back, which is always locked, so the select needs no set compare. The acquire's own tag write then replaces entry 0 instead of entering entry 1, so that two writes of one way never wait in the buffer together, where a lookup that drains only the first would see the older one.

The change applies to the input register only. An acquire in the skid register or the replay register, and an acquire behind a release of another line of its set, still waits as in A0.

Refusal status bit
------------------

Bit 8 of ``ERR`` is set when any bank refuses an acquire for a full lock buffer, from the registered event pulses beside the counters, and a write of 1 clears it, with the same precedence as bits 7:0. Its flop is a spare scan flop on an ungated ``clk`` leaf, because a refusal pulse can be the only change in its cycle. A0 registers only bits 7:0 of the write data, so bit 8 of ``hwdata`` is held by a spare ``hclk`` flop with the enable of the write-data clock gate.

The revision field of ``ID`` stays 0x00, because A0 has no kept tie cells for it.

Files
-----

========================== ==============================================================
File                       Content
========================== ==============================================================
``b0_forwarding.patch``    ``bank_pipe.sv``, ``bank_tags.sv``, ``tywyn_bank.sv``
``b0_refusal_bit.patch``   ``ahb_regs.sv``, ``reg_file.sv``
``flow/eco/find_nets.py``  Finds the nets that a change reconnects, by simulating the database's netlist against the functions the RTL gives them
``flow/eco/mutants.py``    Hand mutants of the patched lines, and the testbench runs that must catch them
``flow/eco/*.tcl``         The ECO of each level, its common procedures, timing before and after
``flow/eco.mk``            Make targets below
========================== ==============================================================

The patches are unified diffs against ``rtl/`` and are applied with ``patch -p1`` to a copy, never to ``rtl/``.

========================== ==============================================================
Target                     Work
========================== ==============================================================
``eco-rtl``                Copies of ``rtl/`` with each patch and with both, in ``build/eco/rtl_*``
``eco-bench``              The testbench on each copy, expecting the changes of that copy, and the locks and ahb runs expecting the other revision of each change, which must fail
``eco-mutants``            The hand mutants, in one copy of ``rtl_b0``, against the testbench
``eco-trial-bank``         The forwarding ECO on the newest A0 bank database, or ``ECO_BANK_DB``, with setup at SS before and after
``eco-trial-top``          The refusal-bit ECO on the newest A0 top database, or ``ECO_TOP_DB``
``eco-proof-bank``         Equivalence of the bank after the ECO with the forwarding RTL
========================== ==============================================================

The flat netlist keeps names on registers, clock gates and macros alone, and layout repair rebuilds the logic between them, so every other net is found anew on each database. The finder needs two random runs to agree, requires exactly one load where a hold enters the input register's holds, and counts the lock-buffer pins that still see the tag macros' lock bits around the forward (``leaks``). A database with leaks gets an incomplete forward, which the ECO script warns of.

Spare gates
-----------

============================== ======= ====== ===== ===== ===== ======================
Change                         AO22    INV    NAND2 NOR2  flops Total gates (limit 30)
============================== ======= ====== ===== ===== ===== ======================
Stage-M forwarding, bank       10      5      3     1     0     19
Refusal bit, top               3       3      5     5     2     16 and 2 flops
============================== ======= ====== ===== ===== ===== ======================

The counts are those of the trial databases named in ``runs/2026-12-24-b0-eco-trial.rst``, which also gives the timing and what was proved.
