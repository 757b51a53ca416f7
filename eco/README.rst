B0 changes
==========

B0 is a metal-only respin of the routed A0 layouts with two changes. Each change is kept here as a patch of the frozen RTL, and as an ECO script in ``flow/eco/`` that makes the same change on the A0 database by reconnecting spare cells. No cell is added, moved or resized.

Stage-M forwarding
------------------

In A0 an acquire in the input register that follows a release of its own line is held in stage X by the same-set hold and by the tag write buffer hold, since the release may change the line's lock bit. Behind a release that frees the line it waits two cycles, the second while the release's tag write leaves the buffer, and behind a release that hands the line over it waits one. In B0 it leaves at once while the tag write buffer is empty, because the ECO lifts the input register's hold net at its driver. A release that frees its line writes the free tag into entry 0 of the buffer at the end of stage M, at the edge at which the acquire reads the tag macros, and the tag bypass gives the acquire that entry. When the acquire reaches stage M with an unlocked entry 0, the forward also reads its line as free. A release that hands the line over writes no tag, and the lock buffer then gives the acquire the current state. A held-only trial in stage M writes no tag and may find other writes in the buffer, so it takes no forward.

The only other write that can wait in entry 0 at that point is an owner write-back, which is always locked, so the select needs no set compare. The acquire's own tag write then replaces entry 0 instead of entering entry 1, so that two writes of one way never wait in the buffer together, where a lookup that drains only the first would see the older one.

The change applies to the input register only. An acquire in the skid register or the replay register, and an acquire behind a release of another line of its set, still waits as in A0.

Refusal status bit
------------------

Bit 8 of ``ERR`` is set when any bank refuses an acquire for a full lock buffer, from the registered event pulses beside the counters, and a write of 1 clears it, with the same precedence as bits 7:0. Its flop is a spare scan flop on an ungated ``clk`` leaf, because a refusal pulse can be the only change in its cycle. A0 registers only bits 7:0 of the write data, so bit 8 of ``hwdata`` is held by a spare ``hclk`` flop with the enable of the write-data clock gate. The port ``ahb_hwdata[8]`` has no load in A0, and a spare buffer near the port drives the new net.

The ECO finds every object by query and stops with an error when one is missing or ambiguous. Registers and the clock gate keep their names, and the script checks that each event register takes its bank's ``event_pulse[4]`` through buffers alone, that the clock gate runs on ``hclk`` and that the error register has its eight flops. Each spare flop is the free one nearest its registers (the error register, the write data) whose clock leaf leads to its port through buffers and inverters alone. The two nets that the RTL does not name, the decode of ``ERR`` and its write on an access, are found by the finder, which requires exactly one net computing each function, ahead of the buffers that copy it.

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
``flow/eco/b0_design.py``  The B0 design description of a level, from its A0 one
``flow/eco/*.tcl``         The ECO of each level, its common procedures, timing before and after (``timing.tcl`` at SS, ``scenes.tcl`` and ``top_timing.tcl`` at SS and FF in every mode)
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
``eco-proof-bank``         Equivalence of the bank after the ECO with the forwarding RTL, on the B0 stage's database where there is one
``b0-bank``                The B0 bank stage: the forwarding ECO on the final A0 bank, or ``B0_BANK_DB``, into ``build/b0/flow_bank/``
``b0-bank-synth``          Synthesis of the forwarding RTL into ``build/b0/synth/``, the reference of B0's sign-off equivalence
``b0-bank-timing``         Setup and hold of the A0 and B0 banks at SS and FF in every mode
``b0-top``                 The B0 top from the final A0 top (``B0_TOP_INPUT``) and the B0 bank (``B0_BANK``), rerouted where it changed, with the bank's GDS merged in, in ``build/b0/flow_top``
``b0-top-timing``          Setup and hold of the A0 and B0 tops at SS and FF in every mode, worst paths through the touched nets
========================== ==============================================================

The B0 stage takes ``eco/6_final.odb`` of the A0 bank, which the timing ECO writes, or else ``base/6_final.odb``. It finds the nets, makes the ECO, reroutes the touched nets with incremental global and detailed routes and the layout tool's finishing pass, and stops on any error, on router markers left, on more than 30 spare gates or on a forward that the simulation does not find equal to the forwarding RTL. It then streams the GDS by the stock flow's rule in the flow variant ``b0`` and writes ``final/tywyn_bank.{def,gds,v,spef}`` and the bank's views (``views/``, one corner a session) as ``bank-abstract`` does for A0. Its sign-off configuration is ``signoff/tywyn_bank_b0.toml``.

The flat netlist keeps names on registers, clock gates and macros alone, and layout repair rebuilds the logic between them, so every other net is found anew on each database. The finder needs two random runs to agree, and of the nets that compute one function it takes the one of fewest gate levels. The holds of the input register that the forward lifts (the lock-change hold and the tag write buffer hold, together with its own empty or vacated state) must be exactly one net. The A0 RTL keeps that hold, the input register's acquire decode and emptiness, and the compare of its line with stage M's as nets of their own (keep attribute), so that they stand in every layout. Layout repair spreads the lock bit of each way's tag entry over gates that serve both the hit way's lock bit, which the forward clears, and the ways' locked flags, which choose the victim and stay as they are, so no single net computes the hit way's lock bit on every database. ``flow/eco/find_lock_loads.py`` therefore masks the lock bit at single load pins: it simulates the A0 netlist and the forwarding RTL's synthesized netlist (``b0-bank-synth``) from the same random register states, half of them set up for a forward, takes each load of a net that carries a way's lock bit whose masking alone brings the register inputs of two seeds closer to that netlist and none further, adds while inputs still differ the load whose mask leaves the fewest differing samples, and stops unless the chosen loads together make every register input, clock-gate enable and macro input equal to it in every sample of both seeds. It was seen to stop on the A0 banks of ``1e53b2a`` and ``768cfde`` with the A0 RTL's own netlist as the reference. The finder's earlier cut, at each net that computes the hit way's lock bit for one or more ways, left paths of that bit around it on that bank, which sign-off's equivalence found (630 registers); the forward no longer uses it. Where the line compare ends in an AND of two or three partial compares, the forward's NAND2 spares take the partial compares, which the setup of the tag macros' address needs. Each spare gate is taken when it is made, near the pins known then, and once every gate is connected each moves to the free spare of its master or SLVT twin nearest the other pins of its nets.

Spare gates
-----------

============================== ======= ====== ===== ===== ===== ===== ===== ======================
Change                         AO22    INV    NAND2 NOR2  OAI22 BUF   flops Total gates (limit 30)
============================== ======= ====== ===== ===== ===== ===== ===== ======================
Stage-M forwarding, bank       9       6      6     3     1     0     0     25
Refusal bit, top               3       3      5     5     0     1     2     19 with the flops
============================== ======= ====== ===== ===== ===== ===== ===== ======================

The bank's counts are those of the B0 stage on the A0 bank of ``1e53b2a`` after its timing ECO, all from the SLVT hook clusters but an inverter, a NAND2 and a NOR2 of the general spares, and the run record "B0 made again on the mended A0 layouts" gives its timing and sign-off. The top's are those of the B0 stage on the routed A0 top after its timing ECO, given in the run record "B0 refusal bit on the routed top".
