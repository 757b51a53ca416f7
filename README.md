# tywyn-l1

tywyn-l1 is the shared level-one cache of one 16-core cluster of a network processor, with hardware lock buffers. It holds 128 KB in eight banks of 16 KB, four-way set associative, and lets a core acquire a cache line as a lock: an acquire of a free line is granted in the bank, an acquire of a held line parks the core among the line's waiters, and a release hands the lock round-robin to the next waiter. It is built in ASAP7 at 1.175 GHz (851 ps) as two levels, the top `tywyn_l1` and the hardened bank partition `tywyn_bank`, instantiated eight times. Each bank has four 256x128 data macros and four 64x28 tag macros, so the block holds 64 SRAMs.

![routed top](runs/images/tywyn_l1_trunk.png)

*The routed top of the registered ready inputs (`runs/2026-12-25-registered-ready-routed.rst`): the west column, the eight banks in two rows with their signal pins facing the 100 um channel, the core pins in core order on the north and south edges, and the M7 straps and wires that cover the banks. The timing ECO and B0 add buffers and reconnect spares within this picture.*

## Status

Neither revision is signed off, and release 1.0 has not been made: no `make signoff` of both revisions has run to its end from a clean checkout. A rehearsal of the new `make signoff` from a clean checkout of `dd34872` ran through both levels' layouts, the banks' whole runs, the top's ECO rounds and the B0 top in 1 h 18 min, and was stopped when the B0 top's whole run began, after the A0 top's (`runs/2026-12-25-signoff-runs.rst`).

* A0 bank, the bank of this commit (`6020bba`): SIGNOFF OPEN, on its die-area goal alone. Setup at SS +5.7 ps, hold at FF +10.1 ps.
* B0 bank on it: the forward takes 19 spare gates within 11.4 um of its hooks; sign-off reads setup at SS +5.7 ps and hold at FF +10.1 ps, and its rtl and equiv checks pass (`runs/2026-12-25-b0-reserve.rst`). Its whole run is SIGNOFF OPEN on the die-area goal of the A0 outline alone, with frozen, equivalence, rtl, gate-level simulation, DRC and LVS passing (`runs/2026-12-25-signoff-runs.rst`).
* A0 top: no whole run on the views of this bank. On the layout of the round before, a third ECO round took hold at FF from −3.9 ps to +15.0 ps, and setup at SS stays open at −115.0 ps on the request crossbar (`runs/2026-12-25-top-eco-round3.rst`). In the rehearsal, on the views of an earlier trial bank, two ECO rounds gave setup at SS −102.9 ps (1,841 endpoints) and hold met (+17.5 ps). That top's whole run passed 24 checks, DRC, LVS, routing and IR drop (0.86%) among them, and failed on its clock check: the port registers' arrivals spread 44.5 ps at SS against 42.55 ps (`runs/2026-12-25-signoff-runs.rst`).
* B0 top, on the A0 top of the round before: its whole run passed 24 checks, frozen, equivalence and rtl against the patched RTL, bench, gate-level simulation, DRC, LVS and routing among them; power and IR drop stopped on a configuration error, now mended, and pass in a run of their own on the same layout (471.3 mW); slack, levels and the die-area goal are open (`runs/2026-12-25-signoff-runs.rst`).

Figures and their runs. **[b]** is the whole run of the bank of this commit in a work tree (A0 and B0, `runs/2026-12-25-signoff-runs.rst`), **[t]** the whole run of the A0 top of the round before (bank of `cc65540`, top ECO of `e6db2bb` in two rounds, `runs/2026-12-25-top-eco-rounds.rst`) and **[t3]** sign-off's slack on that top after a third round, **[r]** the rehearsal of `dd34872` on the views of trial bank 4, and **[b0t]** the whole run of the B0 top made from [t] (`runs/2026-12-25-signoff-runs.rst`, `runs/2026-12-25-b0-top.rst`). No row is yet from one `make signoff`.

| Target | Limit | A0 bank | A0 top | B0 bank | B0 top |
|---|---|---|---|---|---|
| Whole sign-off run | SIGNOFF PASS | OPEN, die area [b] | OPEN: setup SS, hold FF, levels, die area [t] | OPEN, die area [b] | FAIL: power, IR (configuration, mended); open: setup SS, levels, die area [b0t] |
| Setup at SS, level alone | 851 ps, slack ≥ 0 | +5.7 ps [b] | −114.1 ps (1,725) [t], −115.0 ps [t3], −102.9 ps (1,841) [r], **open** | +5.7 ps [b] | −114.0 ps (1,727) [b0t], **open** |
| Hold, every mode and corner | ≥ 0 | +10.1 ps at FF [b] | −3.9 ps at FF [t], +15.0 ps [t3], +17.5 ps [r] | +10.1 ps at FF [b] | −3.7 ps at FF [b0t], **open** |
| Setup and hold, both levels flat | slack ≥ 0 | | −115.9 ps setup at SS, −11.7 ps hold at FF [t], **open** | | not run |
| Release to grant | ≤ 6 cycles | 6 in every run of the list; 7, 10 and 37 cycles in the listed C2 and C3 runs, **open** | | 6 | |
| Acquire 1 cycle behind a release of its line | A0 7, B0 5 cycles | 7 [b] | | 5 | |
| Refusal bit over AHB-Lite | set, then clear after a write of 1 | | absent | | set 1, cleared 0 [b0t] |
| Read hit, write ack | 7 and 6 cycles | 7 and 6 [b] | | 7 and 6 | |
| Bank throughput | ≥ 0.95 | 0.985 [b] | | 0.985 | |
| Insertion delay | ≤ 646 ps | | 720.8 ps [t], **open** | | not run |
| Skew | 60 ps in a bank, 120 ps across | 59.3 ps (bank of [t]) | 104.3 ps across, 59.3 ps in each bank [t] | | not run |
| SLVT share | ≤ 28% of cells | 27.1% (bank of [t]) | 26.5% [t] | | |
| Spare cells, free | ≥ 2% of instances | 2.45% (bank of [t]) | 2.74% [t] | 2.40%, 19 taken (bank of [t]) | 2.72%, 19 taken [b0t] |
| B0 spare gates | ≤ 30 a change | | | 19 [b] | 17 gates and 2 flops [b0t] |
| Device-layer XOR, A0 against B0 | no difference | | | pass (bank of [t]) | pass [b0t] |
| Bank utilization | 62% | 49.1%, **open** (bank of [t]) | | as A0 | |
| Die, routed | 18,000 and 230,000 um2 | 22,627 um2 [b], **open** | 315,902 um2 [t], **open** | as A0 | as A0 |
| Plain channels | ≤ 12 um | 4.3 um | 6.0 um | | |
| Static IR drop | 1.0% bank, 1.5% top | pass [b] | 0.86% VDD, 0.81% VSS [t] | pass [b] | pass [b0t] |
| DRC, LVS | kit's deck, pins traced | pass, pass [b] | pass, pass [t] | pass, pass [b] | pass, pass [b0t] |
| Router markers | 0 | 0 | 0 | 0 | 0 |
| Scan chains | every flop on a chain | 2 chains, 5,739 flops | 19 chains, 59,984 flops, shift passes [t] | | |
| Coverage | 90% lines and branches | 100%, 100% [b] | 100%, 100% [t] | 100%, 100% | 100%, 100% [b0t] |
| Mutants | 85% of 30, 70% of 20 control | pass [b] | pass [t] | pass | pass [b0t] |
| B0 hand mutants | survivors get a test | | | 27 of 31 killed, 3 argued equivalent, 1 survives | |

Every miss is listed with its figure in `signoff/pending`: the sign-off command's items under `LEVEL:CHECK:ITEM`, and the project's own checks under keys without a colon. The items under `tywyn_l1-routed` are those of the routed top before the timing ECO, as CI judges it, and those under `tywyn_bank_b0` and `tywyn_l1_b0` the B0 levels'.

Closed in this round, each with its run record:

* B0 bank timing. The forward's spares stand at its hook points, which the forward's own finder locates in the placed netlist, and the B0 bank meets setup and hold at every corner while equal to the forwarding RTL (`runs/2026-12-25-b0-reserve.rst`). A wider reserve in the A0 bank gave B0 timing too, but repair then rebuilt the logic that the forward hooks into, and that B0 was not equal to the RTL.
* Top hold. The ECO rounds run until sign-off reads hold met (at most three); a third round on the layout of the round before and two in the rehearsal met hold in every mode and corner (`runs/2026-12-25-top-eco-round3.rst`).
* The B0 top's first whole run, and its power and IR drop, whose configuration named a bench run that the B0 bench does not have.
* `make signoff` runs its parts side by side where memory allows (`flow/signoff.sh`), records the whole runs' figures, and logs each part with its times; stages follow the content of their inputs, not their dates (`flow/content.mk`), and the bank's layout starts again when its scripts change.

Open, with their causes in the run records:

* Release 1.0: one `make signoff` of both revisions from a clean checkout, about 4 h 40 min by the rehearsal (1 h 18 min to the tops' whole runs, then two whole runs of about 1 h 40 min each, one at a time for memory).
* Top setup on the request crossbar (−102.9 to −115.0 ps). The path from a port's head through the bank's 16-input arbiter into the payload multiplexer takes more than a cycle, and a register stage there would spend the sixth cycle of the release bound, which needs a cycle recovered elsewhere in the release path first (design review X1 to X3). The registered ready inputs, the clock trunk with the sparser grid and the timing ECO closed the response and grant loops but not this path, and the routed top's setup varies by about 50 ps with the banks' views.
* Port skew: the rehearsal's top spread its port registers' clock arrivals 44.5 ps at SS against the 42.55 ps that the port budgets allow (17 of 9,091 registers); the top of the round before met it. It has no pending row, since it was seen only on the views of a trial bank.
* The plan's 100 ps reserve in the A0 bank holds on the lock buffer and the stage-M registers only; B0 meets setup through spares near its hooks instead (`runs/2026-12-25-b0-reserve.rst`).
* The B0 top's proof by the equivalence tool ends without a verdict; sign-off's own equivalence and rtl checks of it pass.
* Insertion delay: 720.8 ps against 646 ps. The trunk's trims were set on placement estimates of the leaves, and the banks' own latency is 193 to 253 ps of it.
* Outline. The square bank at the specification's 62% failed global route, and the top's crossbar overflows the 68 um channel that the top's goal leaves (`runs/2026-12-24-bank-outline.rst`). Both levels keep their routed outlines and miss their area goals.
* The release bound in the C2 and C3 cases, which the bench shows failing.
* Surviving mutants: `tb/README.rst` gives each one's reason, and the B0 survivor, a forward to the skid register, has no reachable case.
* The global router does not keep the per-net layers of `set_net_routing`, which the detailed router then enforces, so the top gives its long crossbar nets no layers of their own (`tools/top_long_nets.tcl`).
* CI takes about 80 minutes against its aim of 30: the top's layout and its routing check are the longest steps.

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

`make signoff` runs `flow/signoff.sh`, which rebuilds every level to GDS and runs the timing ECO of each level on sign-off's parasitics of the layout before it (`make -f flow/bank.mk bank-eco`, then `make -f flow/top.mk top-eco` in rounds until sign-off reads hold met, at most three). It makes B0 from those final A0 databases (`make -f flow/eco.mk eco-rtl b0-bank-synth b0-top-synth b0-bank b0-top`), and runs the whole sign-off run of each level and revision with `--record` (`signoff/tywyn_bank.toml`, `tywyn_bank_b0.toml`, `tywyn_l1.toml`, `tywyn_l1_b0.toml`): the banks' beside the top's layout, taking turns, and the tops' one at a time at 12 jobs, since each holds about 16 GB. Then come the hand-off views of both revisions (`make handoff`, into `build/handoff`), the project's own checks on each revision (`make -f checks/checks.mk own-checks own-checks-b0`), the device-layer XOR of each level's A0 and B0 GDS (`check-gds-xor`) and the equivalence proofs of both revisions. Each part logs into `build/signoff_logs/`, the script prints each part's times, and it fails while any part misses. Stages are redone when their inputs' content changes, not their dates (`flow/content.mk`). Other targets: `make model` (the protocol models, which need Debian's `rumur`), `make bench` (the testbench alone), `make -f tb/tb.mk bench-bound` (the listed release-bound cases, which fail), `make -f flow/eco.mk eco-bench eco-mutants` (the testbench and the hand mutants on the patched RTL), and the flow stages `make -f flow/bank.mk bank-final`, `make -f flow/top.mk top-final` and so on. A timing ECO replaces the files in `build/flow_*/final/` and keeps the routed ones beside them as `*.routed.*`. `build/` holds every result and is never committed.
