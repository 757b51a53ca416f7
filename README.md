# tywyn-l1

tywyn-l1 is the shared level-one cache of one 16-core cluster of a network processor, with hardware lock buffers. It holds 128 KB in eight banks of 16 KB, four-way set associative, and lets a core acquire a cache line as a lock: an acquire of a free line is granted in the bank, an acquire of a held line parks the core among the line's waiters, and a release hands the lock round-robin to the next waiter. It is built in ASAP7 at 1.175 GHz (851 ps) as two levels, the top `tywyn_l1` and the hardened bank partition `tywyn_bank`, instantiated eight times. Each bank has four 256x128 data macros and four 64x28 tag macros, so the block holds 64 SRAMs.

![routed top](runs/images/tywyn_l1_grid.png)

*The routed top of `d0cd077` (`runs/2026-12-24-top-grid.rst`): the west column, the eight banks in two rows with their signal pins facing the 100 um channel, and the core pins in core order on the north and south edges.*

## Status

The design is **not signed off**. The bank now reads its data macros one stage later, from registers, and replaces the probe of a lookup waiting for a line buffer by a trial (design plan, sections Data macro access and Stage X; design review, rows C1 to C11). With that RTL the bank meets setup in sign-off's slack check for the first time, and the release launched behind a skid-waiting acquire is granted within the bound. The figures below for both levels come from the layouts of commit `9172d3a` (CI rehearsal in a clean work tree: sign-off's function, slack, electrical and layout checks, not a whole sign-off run). Where a target was not measured on those layouts the table names the layout that gave the figure.

| Target | Limit | Bank | Top |
|---|---|---|---|
| Setup at SS, level alone | 851 ps, slack ≥ 0 | +9.0 ps | −220.8 ps (5,049 endpoints), **open** |
| Setup at TT, SS in test modes | slack ≥ 0 | pass | −0.5 ps at TT (`scan_in[7]`), −81.3 ps at SS in shift and capture (`rst_n`), **open** |
| Hold, level alone | ≥ 0 | −2.6 ps at FF (one endpoint), **open** | −44.8 ps at SS, −44.1 ps at TT, −49.0 ps at FF (core-port inputs), **open** |
| Setup and hold, both levels flat | slack ≥ 0 | not run on these layouts (−294.9 ps setup on `d0cd077`), **open** | |
| Stage-M lock paths, reserve for B0 | ≥ 100 ps | not measured on these layouts (+33.6 ps on `5639054`), **open** | |
| Release to grant | ≤ 6 cycles | 6 in every run, 5 in the skid cases; two cases by analysis only, **open** | |
| Read hit, write ack | 7 and 6 cycles | 7 and 6 | |
| Bank throughput | ≥ 0.95 | 0.985 | |
| Insertion delay | ≤ 646 ps | not run on these layouts | 667.8 ps flat on `d0cd077`, **open** |
| Skew | 60 ps in a bank, 120 ps across | 62.0 ps on `5639054`, **open** | 100.5 ps across on `d0cd077` |
| SLVT share | ≤ 28% of cells | 24.0% | not counted on these layouts (26.87% on `d0cd077`) |
| Spare cells | ≥ 2% of instances | 2.5% | not counted on these layouts (2.42% on `d0cd077`) |
| Bank utilization | 62% | 49.0%, **open** | |
| Die, routed | 18,000 and 230,000 um2 | 152.928 x 147.960 um (22,627 um2), **open** | 794.880 x 397.440 um (315,902 um2), **open** |
| Plain channels | ≤ 12 um | 10.46 um | 6.05 um on `d0cd077` |
| Static IR drop | 1.0% bank, 1.5% top | not run on these layouts (pass on `5639054`) | not run on these layouts (1.16% VDD, 1.21% VSS on `d0cd077`) |
| DRC, LVS | kit's deck, pins traced | not run on these layouts (pass on `5639054`) | not run on these layouts |
| Router markers | 0 | 0 | 0 |
| Scan chains | every flop on a chain | 2 chains, 5,732 flops | 19 chains, 14,071 flops; shift simulation not run on these layouts |
| Coverage | 90% lines and branches | 100%, 100% | 100%, 100% |
| Mutants | 85% of 30, 70% of 20 control | 26 of 30, 18 of 20 | 27 of 30, 14 of 20 |
| Cells, routed | 35,000 a level planned | 34,052 | not counted |

Every miss is listed with its figure in `signoff/pending`: the sign-off command's items under `LEVEL:CHECK:ITEM`, and the project's own checks under keys without a colon.

Closed: the interface specification and plan, the protocol models, the RTL at full size, the testbench with every run passing, coverage and the mutant bars at both levels, both floorplans with their checks, scan chains and spares at both levels (each chain now ends in a flop beside its `scan_out` pin, and the top's chains keep each clock net's flops together), both levels routed clean to GDS, bank setup at SS, the bank's scan output in functional mode, the release behind a skid-waiting acquire, and the B0 trial ECO on the earlier bank (`runs/2026-12-24-b0-eco-trial.rst`).

Open, with their causes in the run records:

* Top setup. The worst path of each crossbar class is broken down in `runs/2026-12-24-top-path-breakdown.rst`: the bank's response and grant loops cannot fit one cycle even with zero skew and straight M6/M7 wires (430 ps of bank interface, 250 ps of arbiter, 580 to 600 um), so they need a ready or credit registered at the bank's pins; every request class fits once the clock and the wires are right. No crossbar change was made.
* Top hold and reset-pin setup. On the layout of `9172d3a` about 1,000 to 1,600 core-port inputs miss hold at every corner by up to 49 ps, and `rst_n` misses its 380 ps tester budget in shift and capture; the layout of `d0cd077`, with the bank of `a61ba04`, missed hold at FF by 10.1 ps only. The cause is not traced yet.
* The bank's hold at FF (one endpoint, 2.6 ps), the stage-M reserve for B0, and the B0 trial on the new bank.
* Outline. The square bank at the specification's 62% (129.6 x 133.92 um) routed once and then failed global route by 75 tracks, and the top's crossbar overflows the 68 um channel that the top's goal leaves (`runs/2026-12-24-bank-outline.rst`). Both levels keep their routed outlines and miss their area goals; bank utilization is 49.0%.
* The release bound in two cases found by the design review and not run: an acquire of the released line held ahead of the release for the tag write buffer, a replay or a credit (review row C2), and a hand-off release in the release slot (row C3). The B0 forwarding also needs the tag write buffer's hold of acquires lifted (row C5).
* Surviving mutants: 4 of 30 at the bank and 3 of 30 at the top, 2 and 6 of the control mutants, have no better test yet.
* Insertion delay and flat timing (figures of `d0cd077`), bank skew. A planned clock trunk and a sparser top grid with the bank's supply pins written in pieces were tried to global route and in the IR analysis and are not in the flow yet.
* Not run on the layouts of `9172d3a`: the whole sign-off run of either level, the project's own checks, DRC, LVS, IR drop and the equivalence of the final netlists.
* CI, which builds both levels to GDS from a clean checkout, takes about 90 minutes, against the aim of 30 minutes.

`LB_ENTRIES` is 15, not the planned 32: at most 16 lock-buffer entries can be in use, so more would add cells that serve no function (`runs/2026-12-23-first-synthesis.rst`, review finding R19).

## RTL freeze

The RTL was frozen at commit `a61ba04`. The bank's RTL changed after it in commit `6f809f8`, for the routed bank's setup misses at every data-macro input and for the failing release case `make -f tb/tb.mk bench-one RUN=test=locks,probe_gap=2`, after the design review of the change (`runs/2026-12-24-bank-outline.rst`). Any later change needs such a reason and goes into `runs/` with it.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | the self-checking testbench, its reference model, and the macro models in `tb/models/` |
| `model/` | Murphi models of the lock protocol and the bank pipeline (`make model`) |
| `constraints/` | SDC by level and mode (`func`, `shift`, `capture`) |
| `flow/` | floorplan, power grid, pin, scan, spare, placement, clock, routing, timing ECO and hand-off scripts of each level |
| `eco/` | the B0 changes as RTL patches; their ECO scripts are in `flow/eco/` |
| `checks/` | the project's own checks of the targets that the sign-off command does not measure |
| `signoff/` | sign-off configuration of each level, with the locked limits, and `signoff/pending` |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | the specification (`plan.rst`), the interface specification, integration notes, the design review and the models |
| `runs/` | the run table, a record of each run that decided something, and `runs/signoff.csv`, written by the sign-off command's `--record` option |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; `tools/README.rst` lists them and their versions |

## Building and testing

The project needs the tools listed in `tools/README.rst`, OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Verilator, OpenROAD, KLayout and the sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS counts as signed off.

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels beside the full-size flows of the bank and the top through detailed routing and GDS, then the sign-off command's placement, macro, grid, routing and slack checks on each routed layout, with its constrained and exception checks on the routed bank (failing on anything that `signoff/pending` does not list), `signoff run --early` on each placed layout, which judges the top's constraints, the floorplan and scan check of each level, and the equivalence of both final netlists with the RTL. `make signoff` rebuilds every level to GDS, builds the hand-off views (`make handoff`, into `build/handoff`), makes the whole sign-off run of each level and runs the project's own checks (`make -f checks/checks.mk own-checks`) and the equivalence proofs; it fails while any of them misses. Other targets: `make model` (the protocol models, which need Debian's `rumur`), `make bench` (the testbench alone), `make eco-trial-bank` and `make eco-trial-top` (the B0 trial), the flow stages `make bank-final`, `make top-final` and so on, and `make bank-eco` and `make top-eco`, the timing ECO on a routed level, timed with the parasitics of the sign-off command's last `--only parasitics,slack` run of that layout, which replaces the files in `build/flow_*/final/` and keeps the routed ones beside them as `*.routed.*`. `build/` holds every result and is never committed.
