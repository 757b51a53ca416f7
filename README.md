# tywyn-l1

tywyn-l1 is the shared level-one cache of one 16-core cluster of a network processor, with hardware lock buffers. It holds 128 KB in eight banks of 16 KB, four-way set associative, and lets a core acquire a cache line as a lock: an acquire of a free line is granted in the bank, an acquire of a held line parks the core among the line's waiters, and a release hands the lock round-robin to the next waiter. It is built in ASAP7 at 1.175 GHz (851 ps) as two levels, the top `tywyn_l1` and the hardened bank partition `tywyn_bank`, instantiated eight times. Each bank has four 256x128 data macros and four 64x28 tag macros, so the block holds 64 SRAMs.

![routed top](runs/images/tywyn_l1_eco_rounds.png)

*The A0 top of the run record `runs/2026-12-28-eco-rounds.rst`: the west column, the eight banks in two rows with their signal pins facing the 100 um channel, the core pins in core order on the north and south edges, and the M7 straps and wires that cover the banks. The bank, whose layout is that of `runs/2026-12-27-release-queue.rst`, is `runs/images/tywyn_bank_release_queue.png`, and the B0 top made on the A0 top `runs/images/tywyn_l1_b0_eco_rounds.png`.*

## Status

The design and its layouts are those of the run record `runs/2026-12-28-eco-rounds.rst`: the RTL of commit `b34564d`, whose bank lands every release in slot entry 0 for one cycle and keeps releases that wait in a release queue of eight entries, so that the release-to-grant bound holds behind trains of up to 20 releases that free their lines. Both banks and the routed A0 top were laid out by one `make signoff` from a clean clone of `768cfde` with an empty HOME (the B0 bank's stage again at `f60e880`; run record `runs/2026-12-27-release-queue.rst`). In the same clone, at `8962ef3`, the A0 top then had the two timing ECO rounds of the current flow, which strengthen the driver of each pin that sign-off reads within 10 ps of its slew limit (`d8d69ba`) and always run a second round (`5de7434`), and the B0 top was made again on it. Every figure below comes from that record, whose whole sign-off runs read the testbench of `f771c1a`. No commit after `768cfde` changes the RTL or a constraint.

Neither revision is signed off.

* A0 bank: whole run SIGNOFF OPEN on its die-area goal alone, 26 checks passing, mutants among them (26 of 30, 86.7%). Setup at SS +13.7 ps, hold at FF +10.1 ps, power 51.4 mW; SLVT 23.3%, bank skew 43.0 ps.
* B0 bank: whole run SIGNOFF OPEN on the die-area goal of the A0 outline alone, 27 checks passing: equiv against the forwarding RTL, frozen, mutants (26 of 30), setup at SS +12.9 ps, hold at FF +10.1 ps. 24 spare gates; the equivalence tool proves it equal to the forwarding RTL. Its timing views, written from sign-off's extraction, give a minimum period of 845.9 ps.
* A0 top: whole run SIGNOFF OPEN on setup, levels and die area, 25 checks passing, electrical, DRC, LVS and mutants (26 of 30) among them. Setup at SS −101.4 ps at 1,714 endpoints (TNS −63.4 ns) on the request crossbar after two ECO rounds, hold met in every mode and corner (+14.1 ps at FF), worst slew 0.301 ns against 0.32 ns, power 477.4 mW, static IR drop 0.98%.
* B0 top: whole run SIGNOFF OPEN on setup, levels and die area, 26 checks passing: frozen (no cell added, moved, removed or resized), equiv, rtl, electrical (worst slew 0.301 ns), DRC, LVS and mutants (26 of 30) among them. Setup at SS −101.5 ps at 1,640 endpoints (TNS −59.9 ns) on the same paths as A0, hold met in every mode and corner (+14.1 ps at FF), power 477.4 mW, static IR drop 0.98%. It was made again on the A0 top after its two ECO rounds, with 19 spare gates and 2 spare flops, and the B0 bank's views were written again from its whole run's extraction.
* The own checks pass the bank's SLVT share, the top's (26.9%), the bank skew (43.0 ps, and within every bank of the flat top), the skew across the hierarchy (81.3 ps), the spares, the channels, scan shift and four-state, and fail the bank's utilization (50.5% against 62%), the insertion delay (701.4 ps against 646 ps) and flat setup at SS (−105.5 ps). The B0 own checks give the same results: bank skew 43.3 ps, skew across the hierarchy 81.7 ps, insertion delay 701.7 ps, flat setup at SS −105.5 ps.
* The device-layer XOR of each level's A0 and B0 GDS passes: only metal and via layers differ.

| Target | Limit | A0 bank | A0 top | B0 |
|---|---|---|---|---|
| Whole sign-off run | SIGNOFF PASS | OPEN: die area | OPEN: setup, levels, die area | bank OPEN: die area; top OPEN: slack, levels, goals |
| Setup at SS, level alone | 851 ps, slack ≥ 0 | +13.7 ps | −101.4 ps (1,714), **open** | +12.9 ps; −101.5 ps (1,640), **open** |
| Hold, every mode and corner | ≥ 0 | +10.1 ps at FF | +14.1 ps at FF | +10.1 ps; +14.1 ps at FF |
| Slew, capacitance | kit's limits | pass | pass (worst slew 0.301 ns) | bank pass; top pass (worst slew 0.301 ns) |
| Release to grant | ≤ 6 cycles | 6 in every run and case (long trains 5; held acquires 6, 5, 5; slot 6; acquire ahead 6; release train 5; release age 6) | | |
| Stale tags after `rst_n` | R2, no event, correct data | pass | | |
| Acquire 1 cycle behind a release of its line | A0 7 cycles, B0 5 | 7 | | 5 |
| Read hit, write ack | 7 and 6 cycles | 7 and 6 | | |
| Bank throughput | ≥ 0.95 | 0.985 | | |
| SLVT share | ≤ 28% | 23.3% | 26.9% | as A0 |
| Clock skew | 60 ps in a bank, 120 ps across the hierarchy | 43.0 ps | 81.3 ps | 43.3 ps; 81.7 ps |
| Insertion delay | 646 ps | | 701.4 ps, **open** | 701.7 ps |
| B0 spare gates | ≤ 30 a change | | | 24 in the bank; 19 gates and 2 flops in the top |
| Die, routed | 18,000 and 230,000 um2 | 22,627 um2, **open** | 315,917 um2, **open** | as A0 |
| Power at TT, workload | | 51.4 mW | 477.4 mW | bank 51.4 mW; top 477.4 mW |
| Static IR drop | 1.0% in a bank, 1.5% in the top | 0.92% | 0.98% | top 0.98% |
| DRC, LVS | kit's deck, pins traced | pass, pass | pass (DRC on 648 of 3,240 windows), pass | bank pass, pass; top pass, pass |
| Coverage | 90% lines and branches | pass | pass | bank pass; top pass |
| Mutants | 85% of 30, 70% of 20 control | 86.7%, control 85% | 86.7%, control 70% | bank 86.7%, control 85%; top 86.7%, control 70% |
| Equivalence tool, final netlist against RTL | equivalent | equivalent | equivalent | bank equivalent; top no verdict |
| Device layers, A0 against B0 | no difference | | | bank and top: none differs (layer XOR) |

## Release 1.0

Release 1.0 is commit `880cf91`, with its release run in `runs/2026-12-26-release.rst` (5 h 9 min). Its design had the stale-tag and release-bound misses above, and its figures describe that design. Each of its four whole runs ended SIGNOFF OPEN: both banks on the die-area goal alone, both tops on setup at SS (−136.9 ps at 1,771 endpoints), levels and die area; the own checks failed on the bank's utilization (48.7%), the bank's skew (77.2 ps), the insertion delay (737.1 ps) and flat timing.

## Open items

Every miss is listed with its figure in `signoff/pending`: the sign-off command's items under `LEVEL:CHECK:ITEM`, and the project's own checks under keys without a colon. The items under `tywyn_l1-routed` are those of the routed top before the timing ECO, as CI judges it, and those under `tywyn_bank_b0` and `tywyn_l1_b0` the B0 levels'.

Open, with their causes in the run records:

* Top setup on the request crossbar: −101.4 ps at 1,714 endpoints after two ECO rounds. The path from a port's head through the bank's 16-input arbiter into the payload multiplexer takes more than a cycle, and a register stage there would spend the sixth cycle of the release bound, which needs a cycle recovered elsewhere in the release path first (design review X1 to X3).
* Mutants: each level's check catches 26 of 30. Survivors without a test: the bank's release-queue age matrix (entry 7's valid bit) and the slot's flag of requests left in the skid register, and at the top two response arbiters' drop order and the reset synchronizer's test-mode gate; three more cannot be seen at the ports (`tb/README.rst`, section Mutants). The trains of 26 reach each queue entry through the plan's allocation and timing, which the ports do not show, so a change of the bank's timing can let those mutants survive again.
* The whole list of bench runs takes 45 to 58 s on this machine, over the 40 s that sign-off's guidance asks of all runs together.
* Insertion delay: 701.4 ps against 646 ps; the top's views give 696.5 ps at SS from the pin. The trunk's trims were set on placement estimates of the leaves, and the banks' own latency is 206 to 249 ps of it.
* Utilization of the bank: 50.5% against 62%; the bank routes reliably only at its wider core.
* Flat timing of both levels: the request crossbar at SS, as the top alone.
* The B0 top's proof by the equivalence tool ends without a verdict (799 s); sign-off's own equiv and rtl checks of it pass.
* Releases: the bound holds behind trains of up to 20 releases that free their lines, one a cycle (24 with no other request waiting in the bank's input registers); its conditions allow at most 20 in any 40 consecutive cycles before the release. Random seeds 4 and 5 of the testbench, which are not in its list, fail the bench's bound assertion on an acquire of the released line that reaches the bank from its port queue one cycle before the release: the specification's conditions exclude that case, and the assertion does not.
* The plan's 100 ps reserve in the A0 bank holds on the lock buffer and the stage-M registers, and 30 ps on the tag macros, the tag bypass and the tag write buffer; B0 meets setup through spares near its hooks. Whether the B0 forward's finders find their nets and loads depends on the A0 layout: a trial bank without the 30 ps reserve left 3 register inputs unequal to the forwarding RTL (`runs/2026-12-27-release-queue.rst`).
* Outline. The square bank at the specification's 62% failed global route, and the top's crossbar overflows the 68 um channel that the top's goal leaves (`runs/2026-12-24-bank-outline.rst`). Both levels keep their routed outlines and miss their area goals.
* The global router does not keep the per-net layers of `set_net_routing`, which the detailed router then enforces, so the top gives its long crossbar nets no layers of their own (`tools/top_long_nets.tcl`).
* CI takes about 89 minutes against its aim of 30: the top's layout and its routing check are the longest steps.

`LB_ENTRIES` is 15, not the planned 32: at most 16 lock-buffer entries can be in use, so more would add cells that serve no function (`runs/2026-12-23-first-synthesis.rst`, review finding R19).

## RTL freeze

The RTL was frozen at commit `a61ba04`. It changed after the freeze in commit `6f809f8` (the bank's stage-E data access and trials, for the routed bank's setup misses at every data-macro input and the failing release case `make -f tb/tb.mk bench-one RUN=test=locks,probe_gap=2`, `runs/2026-12-24-bank-outline.rst`), in commit `879d5d2` (the core port's head registers on the free clock) and in commit `405d071` (the bank's registered ready inputs), both for the crossbar paths of `runs/2026-12-24-top-path-breakdown.rst`, each after its review in the design review. It changed again in commits `a163042` to `1e53b2a` (stale tags after a reset and the release-to-grant bound, with the kept nets of the B0 forward's hooks and the request arbiter's order of releases), for the failing cases of the testbench runs `stale_tags`, `acquire_ahead`, `release_train`, `release_age`, `held_acquire` and `slot_release`, `runs/2026-12-26-mends.rst`, and in commit `b34564d` (the release slot's landing entry and the release queue) for the failing cases of the run `long_train`, `runs/2026-12-27-release-queue.rst`. Any later change needs such a reason and goes into `runs/` with it.

## Hand-off views

`make handoff` builds the views that the chip integrates into `build/handoff/REVISION/LEVEL`, for both levels and both revisions: GDS, LEF, Liberty at SS, TT and FF, the netlist, sign-off's SPEF and the SDC of each mode. Each level's folder holds a manifest of sizes, digests and the runs that made its files. `make handoff REVISIONS=a0` builds A0 alone. The views of release 1.0 are those of its release run (`runs/2026-12-26-release.rst`): each level's GDS, netlist and LEF from that run's final layouts, the top's Liberty written with that run's sign-off extraction and the bank's with its layout flow's extraction, which the top was signed off with, and the SPEF of that run's whole sign-off runs. Paths into and out of the SRAMs rest on the kit's typical-only SRAM views, so those arcs of the bank's Liberty, and the power and IR drop of the macros, are estimates (`doc/integration.rst`). Each manifest labels a mode's SDC with its mode, read from the level's sign-off configuration as it includes its modes. The bank's Liberty of B0 is written with sign-off's extraction of the B0 bank, and each manifest names the extraction of the bank's views. The views of the current layouts were built from the whole sign-off runs of all four levels (`runs/2026-12-28-eco-rounds.rst`). The integration notes describe each view and give the outline, pins, supplies, clock latency, port budgets and known misses that the chip needs.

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

`make signoff` runs `flow/signoff.sh`, which rebuilds every level to GDS and runs the timing ECO of each level on sign-off's parasitics of the layout before it (at the top also on sign-off's slew reports) (`make -f flow/bank.mk bank-eco`, then `make -f flow/top.mk top-eco` in two rounds, and a third unless sign-off's reading of the second finds hold met and the electrical check passed). It makes B0 from those final A0 databases (`make -f flow/eco.mk eco-rtl b0-bank-synth b0-top-synth b0-bank b0-bank-views b0-top`, the B0 bank's views written again from its whole run's extraction before the B0 top is made), and runs the whole sign-off run of each level and revision with `--record` (`signoff/tywyn_bank.toml`, `tywyn_bank_b0.toml`, `tywyn_l1.toml`, `tywyn_l1_b0.toml`): the banks' beside the top's layout, taking turns, and the tops' one at a time at 12 jobs, since each holds up to 28 GB. The equivalence proofs of both revisions and the device-layer XOR of each level's A0 and B0 GDS (`check-gds-xor`) run beside the A0 top's whole run, and the A0 hand-off views (`make handoff REVISIONS=a0`, into `build/handoff`) and own checks (`make -f checks/checks.mk own-checks`) beside the B0 top's; the B0 views and own checks (`own-checks-b0`) come last. Each part logs into `build/signoff_logs/`, the script prints each part's times, and it fails while any part misses. Stages are redone when their inputs' content changes, not their dates (`flow/content.mk`). Other targets: `make model` (the protocol models, which need Debian's `rumur`), `make bench` (the testbench alone), `make -f flow/eco.mk eco-bench eco-mutants` (the testbench and the hand mutants on the patched RTL), and the flow stages `make -f flow/bank.mk bank-final`, `make -f flow/top.mk top-final` and so on. A timing ECO replaces the files in `build/flow_*/final/` and keeps the routed ones beside them as `*.routed.*`. `build/` holds every result and is never committed.
