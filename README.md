# tywyn-l1

tywyn-l1 is the shared level-one cache of one 16-core cluster of a network processor, with hardware lock buffers. It holds 128 KB in eight banks of 16 KB, four-way set associative, and lets a core acquire a cache line as a lock: an acquire of a free line is granted in the bank, an acquire of a held line parks the core among the line's waiters, and a release hands the lock round-robin to the next waiter. It is built in ASAP7 at 1.175 GHz (851 ps) as two levels, the top `tywyn_l1` and the hardened bank partition `tywyn_bank`, instantiated eight times. Each bank has four 256x128 data macros and four 64x28 tag macros, so the block holds 64 SRAMs.

![routed top](runs/images/tywyn_l1_trunk.png)

*The routed top of the registered ready inputs (`runs/2026-12-25-registered-ready-routed.rst`): the west column, the eight banks in two rows with their signal pins facing the 100 um channel, the core pins in core order on the north and south edges, and the M7 straps and wires that cover the banks. The timing ECO and B0 add buffers and reconnect spares within this picture.*

## Status

Neither revision is signed off. Release 1.0 has not been made: its clean `make signoff` of both revisions has not been run.

* A0 bank: SIGNOFF OPEN, on its die-area goal alone (whole run of the run record `runs/2026-12-25-registered-ready-routed.rst`).
* A0 top: SIGNOFF OPEN: 25 checks pass, IR drop, DRC, LVS and routing among them, and every miss is listed. Setup at SS misses on the request crossbar (−114.1 ps at 1,725 endpoints) and hold at FF at 4 core inputs (−3.9 ps) after two rounds of the timing ECO, and levels and the die-area goal are open (`runs/2026-12-25-top-eco-rounds.rst`).
* B0 bank: SIGNOFF OPEN, on setup at SS (−38.3 ps at 16 endpoints, listed) and the die-area goal of the A0 outline; frozen, equivalence and rtl against the forwarding RTL, DRC and LVS pass, and the device-layer XOR of A0 and B0 passes (`runs/2026-12-25-b0-bank.rst`).
* B0 top: no whole run has ended (two were stopped for memory beside other runs). Of the checks run on it, frozen, equivalence and rtl against the patched RTL, electrical and bench pass, and slack fails on the A0 top's listed setup and hold misses and on the minimum period at the banks' clock pins that the B0 bank's setup miss gives (listed); the device-layer XOR of A0 and B0 passes (`runs/2026-12-25-b0-top.rst`).

Figures and their runs. The A0 bank is the layout of the flow of commit `cc65540`, the A0 top that layout after the timing ECO of commit `e6db2bb` in two rounds (`runs/2026-12-25-top-eco-rounds.rst`), and the B0 levels the stages of commit `6f2efb1` on those databases (`runs/2026-12-25-b0-bank.rst`, `runs/2026-12-25-b0-top.rst`). Every layout was made in a work tree of these commits, not by one `make signoff`.

| Target | Limit | A0 bank | A0 top | B0 bank | B0 top |
|---|---|---|---|---|---|
| Whole sign-off run | SIGNOFF PASS | OPEN (die area) | OPEN (setup SS, hold FF, levels, die area) | OPEN (setup SS, die area) | no whole run; frozen, equiv, rtl, electrical, bench pass, slack fails (listed) |
| Setup at SS, level alone | 851 ps, slack ≥ 0 | +0.3 ps | −114.1 ps (1,725), **open** | −38.3 ps (16), **open** | −114.0 ps (1,727), **open** |
| Hold, every mode and corner | ≥ 0 | +10.0 ps at FF | −3.9 ps at FF (4 core inputs), **open** | +10.0 ps at FF | −3.7 ps at FF (4), **open** |
| Setup and hold, both levels flat | slack ≥ 0 | | −115.9 ps setup at SS, −11.7 ps hold at FF, **open** | | not run |
| Release to grant | ≤ 6 cycles | 6 in every run of the list; 7, 10 and 37 cycles in the listed C2 and C3 runs, **open** | | 6 | |
| Acquire 1 cycle behind a release of its line | A0 7, B0 5 cycles | 7 | | 5 | |
| Refusal bit over AHB-Lite | set, then clear after a write of 1 | | absent | | set 1, cleared 0 |
| Read hit, write ack | 7 and 6 cycles | 7 and 6 | | 7 and 6 | |
| Bank throughput | ≥ 0.95 | 0.985 | | 0.985 | |
| Insertion delay | ≤ 646 ps | | 720.8 ps, **open** | | not run |
| Skew | 60 ps in a bank, 120 ps across | 59.3 ps | 104.3 ps across, 59.3 ps in each bank | | not run |
| SLVT share | ≤ 28% of cells | 27.1% | 26.5% | | |
| Spare cells, free | ≥ 2% of instances | 2.45% | 2.74% | 2.40% (19 taken) | 2.72% (19 taken) |
| B0 spare gates | ≤ 30 a change | | | 19 | 17 gates and 2 flops |
| Device-layer XOR, A0 against B0 | no difference | | | pass (M2 to M5, V1 to V4 differ) | pass (6 metal and 6 via layers differ) |
| Bank utilization | 62% | 49.1%, **open** | | 49.1% | |
| Die, routed | 18,000 and 230,000 um2 | 22,627 um2, **open** | 315,902 um2, **open** | as A0 | as A0 |
| Plain channels | ≤ 12 um | 4.3 um | 6.0 um | | |
| Static IR drop | 1.0% bank, 1.5% top | 0.92% | 0.86% VDD, 0.81% VSS | 0.92% | not run |
| DRC, LVS | kit's deck, pins traced | pass, pass | pass, pass | pass, pass | not run |
| Router markers | 0 | 0 | 0 | 0 | 0 |
| Scan chains | every flop on a chain | 2 chains, 5,739 flops | 19 chains, 59,984 flops, shift passes | | |
| Coverage | 90% lines and branches | 100%, 100% | 100%, 100% | 100%, 100% | |
| Mutants | 85% of 30, 70% of 20 control | pass (bench of `2ade4f6`) | pass | pass | |
| B0 hand mutants | survivors get a test | | | 27 of 31 killed, 3 argued equivalent, 1 survives | |

Every miss is listed with its figure in `signoff/pending`: the sign-off command's items under `LEVEL:CHECK:ITEM`, and the project's own checks under keys without a colon. The items under `tywyn_l1-routed` are those of the routed top before the timing ECO, as CI judges it, and those under `tywyn_bank_b0` and `tywyn_l1_b0` the B0 levels'.

Closed in this round, each with its run record:

* The B0 stages of both levels, scripted on the final A0 databases and finding their nets by query, with their sign-off configurations, `[frozen]` tables and B0 goals, the B0 cases of the testbench, the device-layer XOR and the equivalence of the B0 bank (`runs/2026-12-25-b0-bank.rst`, `runs/2026-12-25-b0-top.rst`).
* The top's timing ECO in two rounds at a hold margin of 15 ps, which took hold at FF from −6.7 ps at 3 endpoints to −3.9 ps at 4, and the own flat timing and clock-tree checks on sign-off's extraction in place of one that timed the top's wires too slow (flat setup −209.8 ps against −75.3 ps on the same path; `runs/2026-12-25-top-eco-rounds.rst`).
* The release-bound findings C2 and C3 of the design review, now run by `make -f tb/tb.mk bench-bound` and failing (7, 10, 37 and 7 cycles), in place of rows by analysis.
* The hand-off views of both revisions (`make handoff`), the integration notes, and the B0 sections of the specification and the interface specification.
* CI starts each level's checks as soon as the stage they read is built.

Open, with their causes in the run records:

* Top setup on the request crossbar (−114.1 ps). The path from a port's head through the bank's 16-input arbiter into the payload multiplexer takes more than a cycle, and a register stage there would spend the sixth cycle of the release bound, which needs a cycle recovered elsewhere in the release path first (design review X1 to X3). The three changes made so far, the registered ready inputs, the clock trunk with the sparser grid, and the timing ECO, closed the response and grant loops but not this path.
* Top hold at FF on 4 core inputs (−3.9 ps): the port queue entries behind their clock gates are clocked about 90 ps after the mean arrival that the input budgets count from, and the ECO reads those paths up to 19 ps better than sign-off.
* B0 bank setup at SS (−38.3 ps): the A0 bank does not keep the plan's 100 ps on the paths that the forward lengthens.
* The B0 top's proof by the equivalence tool ends without a verdict; sign-off's own equivalence and rtl checks of it pass.
* Insertion delay and skew: 720.8 ps of insertion delay against 646 ps. The trunk's trims were set on placement estimates of the leaves, and the banks' own latency is 193 to 253 ps of it. Read with sign-off's extraction, the skews now meet their limits (104.3 ps across, 59.3 ps in each bank).
* Outline. The square bank at the specification's 62% failed global route, and the top's crossbar overflows the 68 um channel that the top's goal leaves (`runs/2026-12-24-bank-outline.rst`). Both levels keep their routed outlines and miss their area goals.
* The release bound in the C2 and C3 cases, which the bench now shows failing.
* Surviving mutants: `tb/README.rst` gives each one's reason, and the B0 survivor, a forward to the skid register, has no reachable case.
* The global router does not keep the per-net layers of `set_net_routing`, which the detailed router then enforces, so the top gives its long crossbar nets no layers of their own (`tools/top_long_nets.tcl`).
* CI takes about 100 minutes against its aim of 30: the top's layout and its routing check are the longest steps.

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

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels beside the full-size flows of the bank and the top through detailed routing and GDS. Each level's checks start as soon as the stage they read is built and run beside the rest of the layout: `signoff run --early` on each placed layout, which judges the top's constraints, and the floorplan and scan check of each level; then the sign-off command's placement, macro, grid, routing and slack checks on each routed layout (the top, laid out without the timing ECO, as the configuration `tywyn_l1-routed` with pending rows of its own), with its constrained and exception checks on the routed bank, failing on anything that `signoff/pending` does not list; and the equivalence of both final netlists with the RTL. Each group keeps its own log in `build/ci/`.

`make signoff` rebuilds every level to GDS and runs the timing ECO of each level on a first sign-off run's parasitics (`make -f flow/bank.mk bank-eco`, `make -f flow/top.mk top-eco`, the top's in two rounds). It then makes B0 from those final A0 databases (`make -f flow/eco.mk eco-rtl b0-bank-synth b0-top-synth b0-bank b0-top`), the whole sign-off run of each level and revision (`signoff/tywyn_bank.toml`, `tywyn_bank_b0.toml`, `tywyn_l1.toml`, `tywyn_l1_b0.toml`), the hand-off views of both revisions (`make handoff`, into `build/handoff`), the project's own checks on each revision (`make -f checks/checks.mk own-checks own-checks-b0`), the device-layer XOR of each level's A0 and B0 GDS (`check-gds-xor`) and the equivalence proofs of both revisions. It fails while any of them misses. Other targets: `make model` (the protocol models, which need Debian's `rumur`), `make bench` (the testbench alone), `make -f tb/tb.mk bench-bound` (the listed release-bound cases, which fail), `make -f flow/eco.mk eco-bench eco-mutants` (the testbench and the hand mutants on the patched RTL), and the flow stages `make -f flow/bank.mk bank-final`, `make -f flow/top.mk top-final` and so on. A timing ECO replaces the files in `build/flow_*/final/` and keeps the routed ones beside them as `*.routed.*`. `build/` holds every result and is never committed.
