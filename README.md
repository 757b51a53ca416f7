# tywyn-l1

tywyn-l1 is the shared level-one cache of one 16-core cluster of a network processor, with hardware lock buffers. It holds 128 KB in eight banks of 16 KB, four-way set associative, and lets a core acquire a cache line as a lock: an acquire of a free line is granted in the bank, an acquire of a held line parks the core among the line's waiters, and a release hands the lock round-robin to the next waiter. It is built in ASAP7 at 1.175 GHz (851 ps) as two levels, the top `tywyn_l1` and the hardened bank partition `tywyn_bank`, instantiated eight times. Each bank has four 256x128 data macros and four 64x28 tag macros, so the block holds 64 SRAMs.

![routed top](runs/images/tywyn_l1_trunk.png)

*The routed top of the registered ready inputs, after the timing ECO (`runs/2026-12-25-registered-ready-routed.rst`): the west column, the eight banks in two rows with their signal pins facing the 100 um channel, the core pins in core order on the north and south edges, and the M7 straps and wires that cover the banks.*

## Status

The design is **not signed off**. The bank is signed off in every check but its die-area goal: its whole sign-off run is SIGNOFF OPEN with the goal listed. The top's whole sign-off run fails on slack: setup at SS misses on the request crossbar, and three core-port inputs miss hold at FF by 6.7 ps after the timing ECO. Every other check of the top passes, IR drop, DRC and LVS among them, apart from the listed levels and die-area items. The figures below come from the layouts of the flow of commit `cc65540` (run record `runs/2026-12-25-registered-ready-routed.rst`), laid out in a work tree with the bank's and the top's timing ECO; the whole sign-off run of each level was made on those layouts.

| Target | Limit | Bank | Top |
|---|---|---|---|
| Whole sign-off run | SIGNOFF PASS | SIGNOFF OPEN (die-area goal) | SIGNOFF FAIL: 25 passed, slack failed (setup listed, 3 hold endpoints not listed when the run began), levels and goals open |
| Setup at SS, level alone | 851 ps, slack ≥ 0 | +0.3 ps | −117.8 ps after the ECO (1,732 endpoints), −141.1 ps routed, **open** |
| Setup at TT, SS in test modes | slack ≥ 0 | pass | pass |
| Hold, every mode and corner | ≥ 0 | +10.0 ps at FF | −6.7 ps at FF after the ECO, 3 endpoints (−28.9 ps at 1,276 endpoints routed, core-port inputs), **open** |
| Setup and hold, both levels flat | slack ≥ 0 | −207.9 ps setup at SS (link input into a bank's line buffers), −29.7 ps hold at FF (core-port inputs), **open** | |
| Release to grant | ≤ 6 cycles | 6 in every run, 5 in the skid cases; two cases by analysis only, **open** | |
| Read hit, write ack | 7 and 6 cycles | 7 and 6 | |
| Bank throughput | ≥ 0.95 | 0.985 | |
| Insertion delay | ≤ 646 ps | | 752.6 ps flat, **open** |
| Skew | 60 ps in a bank, 120 ps across | 64.2 ps, **open** | 122.1 ps across, **open** |
| SLVT share | ≤ 28% of cells | 27.1% | 26.7% |
| Spare cells | ≥ 2% of instances | 2.45% | 2.76% |
| Bank utilization | 62% | 49.1%, **open** | |
| Die, routed | 18,000 and 230,000 um2 | 152.928 x 147.960 um (22,627 um2), **open** | 794.880 x 397.440 um (315,902 um2), **open** |
| Plain channels | ≤ 12 um | 4.3 um | 6.0 um |
| Static IR drop | 1.0% bank, 1.5% top | 0.92% | 0.86% VDD, 0.81% VSS |
| DRC, LVS | kit's deck, pins traced | pass, pass | pass, pass |
| Router markers | 0 | 0 | 0 |
| Scan chains | every flop on a chain | 2 chains, 5,739 flops | 19 chains, 59,984 flops with the banks', shift simulation passes |
| Coverage | 90% lines and branches | 100%, 100% | 100%, 100% |
| Mutants | 85% of 30, 70% of 20 control | 27 of 30, 18 of 20 (bench of `2ade4f6`) | 27 of 30, 15 of 20 (bench of `2ade4f6`) |
| Cells, routed | 35,000 a level planned | 24,787 logic, 33,435 placed | 109,567 instances outside the banks |

Every miss is listed with its figure in `signoff/pending`: the sign-off command's items under `LEVEL:CHECK:ITEM`, and the project's own checks under keys without a colon. The items under `tywyn_l1-routed` are those of the routed top before the timing ECO, as CI judges it.

Closed in this round, each with its run record:

* The response and grant loops. The bank registers `rsp_ready` and `gnt_ready` at its pins and acts on a take one cycle later, with the same values at its pins in every cycle (`runs/2026-12-25-registered-ready.rst`); the loops went from −215 ps to about −61 ps.
* The reset pin's setup in the test modes and the top's setup at TT, by the planned clock trunk, and most of the top's hold at the core-port inputs by the timing ECO (1,276 endpoints at FF down to 3, at 6.7 ps).
* The bank's hold, electrical and slack checks, and its whole sign-off run apart from the die-area goal.
* The sparser top grid with the bank's supply pins in pieces, which gives the crossbars about 700 M6 and 430 M7 tracks more over each bank.
* The core port's head registers on the free clock: the grant back to the port went from −134 ps to −58 ps.
* A scripted timing ECO of both levels on sign-off's own parasitics (`runs/2026-12-25-timing-eco.rst`).

Open, with their causes in the run records:

* Top setup on the request crossbar (−117.8 ps after the ECO). The request path from a port's head and the path through the bank's 16-input arbiter into the payload multiplexer each take more than a cycle, and the bank's `req_ready` back to the port's head misses by 72 ps, so no clock skew helps both directions. A register stage in the request crossbar would spend the sixth cycle of the release bound and needs a cycle recovered elsewhere in the release path first.
* Insertion delay (752.6 ps) and skew across the hierarchy (122.1 ps): the trunk's trims were set on placement estimates of the leaves, and the routed tree came about a quarter slower. The bank's skew (64.2 ps): a flow that met it at 48.6 ps missed setup by 34.3 ps, since the bank's registers themselves spread about 30 ps (`runs/2026-12-25-bank-clock-skew.rst`).
* Outline. The square bank at the specification's 62% failed global route, and the top's crossbar overflows the 68 um channel that the top's goal leaves (`runs/2026-12-24-bank-outline.rst`). Both levels keep their routed outlines and miss their area goals.
* The release bound in two cases found by the design review and not run (review rows C2 and C3), and the B0 forwarding's need to lift the tag write buffer's hold of acquires (row C5).
* The B0 trial ECO does not run on the bank of this RTL: its net finder still expects the stage-X structure before the stage-E change (`find_nets: 2 loads of lock_change belong to the input register alone`), so the stage-M reserve for B0 is not measured.
* Surviving mutants: 3 of 30 and 2 of 20 control at the bank, 3 of 30 and 5 of 20 at the top. `tb/README.rst` gives each one's reason, equivalent or timing that the specification does not bound; the survivor in the order of two releases in the release slot may break the release bound in a case that the bench does not build.
* The global router does not keep the per-net layers of `set_net_routing`, which the detailed router then enforces, so the top gives its long crossbar nets no layers of their own (`tools/top_long_nets.tcl`).
* CI, which builds both levels to GDS from a clean checkout, takes about 110 minutes (106 minutes for the landing before), against the aim of 30 minutes, and judges the top before the timing ECO, as `tywyn_l1-routed`.

`LB_ENTRIES` is 15, not the planned 32: at most 16 lock-buffer entries can be in use, so more would add cells that serve no function (`runs/2026-12-23-first-synthesis.rst`, review finding R19).

## RTL freeze

The RTL was frozen at commit `a61ba04`. It changed after the freeze in commit `6f809f8` (the bank's stage-E data access and trials, for the routed bank's setup misses at every data-macro input and the failing release case `make -f tb/tb.mk bench-one RUN=test=locks,probe_gap=2`, `runs/2026-12-24-bank-outline.rst`), in commit `879d5d2` (the core port's head registers on the free clock) and in commit `405d071` (the bank's registered ready inputs), both for the crossbar paths of `runs/2026-12-24-top-path-breakdown.rst`, each after its review in the design review. Any later change needs such a reason and goes into `runs/` with it.

## Hand-off views

`make handoff` builds the views that the chip integrates into `build/handoff/REVISION/LEVEL`, for both levels and both revisions: GDS, LEF, Liberty at SS, TT and FF, the netlist, sign-off's SPEF and the SDC of each mode. Each level's folder holds a manifest of sizes, digests and the runs that made its files. Until the B0 layouts exist it runs as `make handoff REVISIONS=a0`. The integration notes describe each view and give the outline, pins, supplies, clock latency, port budgets and known misses that the chip needs.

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

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels beside the full-size flows of the bank and the top through detailed routing and GDS, then the sign-off command's placement, macro, grid, routing and slack checks on each routed layout (the top, laid out without the timing ECO, as the configuration `tywyn_l1-routed` with pending rows of its own), with its constrained and exception checks on the routed bank (failing on anything that `signoff/pending` does not list), `signoff run --early` on each placed layout, which judges the top's constraints, the floorplan and scan check of each level, and the equivalence of both final netlists with the RTL. `make signoff` rebuilds every level to GDS, runs the timing ECO of each level on a first sign-off run's parasitics (`make bank-eco`, `make top-eco`), builds the hand-off views (`make handoff`, into `build/handoff`), makes the whole sign-off run of each level and runs the project's own checks (`make -f checks/checks.mk own-checks`) and the equivalence proofs; it fails while any of them misses. Other targets: `make model` (the protocol models, which need Debian's `rumur`), `make bench` (the testbench alone), `make eco-trial-bank` and `make eco-trial-top` (the B0 trial), the flow stages `make bank-final`, `make top-final` and so on, `make -f checks/checks.mk check-gds-xor` (the device-layer XOR of each level's A0 and B0 GDS, for the metal-only respin), and `make bank-eco` and `make top-eco`, the timing ECO on a routed level, timed with the parasitics of the sign-off command's last `--only parasitics,slack` run of that layout, which replaces the files in `build/flow_*/final/` and keeps the routed ones beside them as `*.routed.*`. `build/` holds every result and is never committed.
