# tywyn-l1

tywyn-l1 is the shared level-one cache of one 16-core cluster of a network processor, with hardware lock buffers. It holds 128 KB in eight banks of 16 KB, four-way set associative, and lets a core acquire a cache line as a lock: an acquire of a free line is granted in the bank, an acquire of a held line parks the core among the line's waiters, and a release hands the lock round-robin to the next waiter. It is built in ASAP7 at 1.175 GHz (851 ps) as two levels, the top `tywyn_l1` and the hardened bank partition `tywyn_bank`, instantiated eight times. Each bank has four 256x128 data macros and four 64x28 tag macros, so the block holds 64 SRAMs.

![placed top](runs/images/tywyn_l1_placed.png)

*The top after placement (CI rehearsal of `e7e90c6`): the west column, the eight banks in two rows with their signal pins facing the channel, and the core pins in core order on the north and south edges.*

## Status

The design is **not signed off**. The RTL, testbench, protocol models, constraints and both layout flows through placement exist at full size, and CI runs them at every landing. Neither level has been routed to a clean database, and no whole `signoff run` has been made. The layout and bench figures below come from the CI rehearsal of commit `e7e90c6` (`runs/2026-12-24-ci-rehearsal.rst`), the own-check figures from the trial runs named in the last column.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, bank | 851 ps, WNS ≥ 0 | +6.9 ps after the clock tree | CI rehearsal |
| Core clock at SS, top | 851 ps, WNS ≥ 0 | −248.3 ps placed, functional SDC (−611.5 ps in the flow's own report), **open** | CI rehearsal |
| Hold at FF, bank | ≥ 0 | +10.0 ps after the clock tree | CI rehearsal |
| Stage-M lock paths, reserve for B0 | ≥ 100 ps | +131.6 ps after the clock tree | CI rehearsal |
| Release to grant | ≤ 6 cycles | 6 (largest over all twelve runs) | bench, every run |
| Bank throughput | ≥ 0.95 | 0.956 | bench, `+test=workload` |
| Mutants, top | 85% all, 70% control | 96.7%, 80% | mutant check, e7e90c6 |
| Mutants, bank | 85% all, 70% control | 93.3%, 85% | mutant check, dd57ed1 |
| SLVT share | ≤ 28% of cells | 13.7% (bank), 26.9% (top) | own check on the trial layouts |
| Bank utilization | 62% routed | 51.4% after the clock tree, **open** (not routed) | CI rehearsal |
| Plain channels | ≤ 12 um | 4.3 um (bank), 6.3 um (top) | own check on the trial layouts |
| Spare cells | ≥ 2% of instances | 2.9% (bank), 2.8% (top, placed) | own check on the trial layouts |
| Insertion delay, skew | 646 ps; 120 ps, 60 ps in a bank | not measured (needs routed levels) | — |
| Static IR drop | 2.5% in all | not measured | — |
| Cells | about 35,000 a bank, 35,000 top | about 23,000 a bank, 52,000 top | synthesis |

Closed: the interface and plan, the protocol models (both pass), the RTL at full size, the testbench with every run passing, the mutant bars at both levels, both floorplans with their checks, scan chains and spares at both levels, and the bank's placed and clock-tree timing with the stage-M reserve. Open: the top's timing (the one-cycle crossbar round trips between bank pins and core ports do not fit, and the placement moves by 250 ps with small changes of the bank views), the bank's routing and utilization, and everything after placement (routing, the whole sign-off run, equivalence, coverage, IR drop, the B0 revision).

`LB_ENTRIES` is 15, not the planned 32: at most 16 lock-buffer entries can ever be in use, so more would add cells that serve no function (`runs/2026-12-23-first-synthesis.rst`, review finding R19). The bank is therefore far below the planned cell count, and nothing is added to make up the difference.

What is open is listed with its figure in `signoff/pending`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | the self-checking testbench, its reference model, and the macro models in `tb/models/` |
| `model/` | Murphi models of the lock protocol and the bank pipeline (`make model`) |
| `constraints/` | SDC by level and mode (`func`, `shift`, `capture`) |
| `flow/` | floorplan, power grid, pin, scan, spare, placement and clock scripts of each level |
| `checks/` | the project's own checks of the targets that the sign-off command does not measure |
| `signoff/` | sign-off configuration of each level, with the locked limits |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | the specification (`plan.rst`), the interface specification, integration notes, the design review and the models |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; `tools/README.rst` lists them and their versions |

## Building and testing

The project needs the tools listed in `tools/README.rst`, OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Verilator, OpenROAD, and the sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS counts as signed off.

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,mutants` at both levels, the full-size flows of the bank and the top through placement, `signoff run --early` on each placed layout, and the floorplan and scan check of each level. Other targets: `make model` (the protocol models, which need Debian's `rumur`), `make bench` (the testbench alone), `make -f checks/checks.mk own-checks`, and the flow stages `make bank-place`, `make top-place` and so on. `build/` holds every result and is never committed.
