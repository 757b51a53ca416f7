# tywyn-l1

tywyn-l1 is the shared level-one cache of one 16-core cluster of a network processor, with hardware lock buffers. It holds 128 KB in eight banks of 16 KB, four-way set associative, and lets a core acquire a cache line as a lock: an acquire of a free line is granted in the bank, an acquire of a held line parks the core among the line's waiters, and a release hands the lock round-robin to the next waiter. It is built in ASAP7 at 1.175 GHz (851 ps) as two levels, the top `tywyn_l1` and the hardened bank partition `tywyn_bank`, instantiated eight times. Each bank has four 256x128 data macros and four 64x28 tag macros, so the block holds 64 SRAMs.

![routed top](runs/images/tywyn_l1_mends.png)

*The A0 top of the run record `runs/2026-12-26-mends.rst`: the west column, the eight banks in two rows with their signal pins facing the 100 um channel, the core pins in core order on the north and south edges, and the M7 straps and wires that cover the banks. The bank of the same run is `runs/images/tywyn_bank_mends.png`.*

## Status

The RTL changed after release 1.0 (commits `a163042` to `1e53b2a`): the tag bypass takes stage M's own tag write, so a release after `rst_n` no longer hits a stale tag entry; an acquire that stage X holds leaves once on a held-only trial, a release that hands its line over passes held releases and is never held for the tag write buffer, and the bank's request arbiter serves releases in the order in which they came, so the release-to-grant bound holds in the cases that missed it; and the hand-off manifest labels each mode's SDC as its mode. Both levels were laid out again by one `make signoff` from a clean checkout of `1e53b2a` with an empty HOME (`runs/2026-12-26-mends.rst`); the layouts of A0 are those of that run. B0 was made again on them at `277b58e`, whose forward masks the tag entries' lock bit at the loads that simulation against the forwarding RTL chooses (`flow/eco/find_lock_loads.py`), and the whole sign-off runs of A0's top and of both B0 levels ran on those layouts in a clean clone with an empty HOME (`runs/2026-12-27-b0-lock-loads.rst`). Every figure below comes from those two records. No commit after `1e53b2a` changes the RTL, a constraint or an A0 flow script, so the A0 layouts stand for this commit.

Neither revision is signed off.

* A0 bank: SIGNOFF OPEN on its die-area goal alone, 26 checks passing. Setup at SS +2.8 ps, hold at FF +10.1 ps, power 51.2 mW, IR drop 0.92%.
* A0 top: SIGNOFF OPEN on slack, levels and goals, 25 checks passing, DRC, LVS, IR drop, equiv, rtl, gatesim and mutants among them. Setup at SS −104.6 ps at 892 endpoints (TNS −17.1 ns) on the request crossbar after one ECO round; hold met in every mode and corner (+17.5 ps at FF); power 473.9 mW; IR drop 0.90%. levels fails because the bank is OPEN, and goals on the die area.
* B0 bank: SIGNOFF OPEN on its die-area goal alone (the A0 outline), 27 checks passing: equiv and rtl against the forwarding RTL, frozen (no cell added, moved, removed or resized), setup at SS +2.8 ps, hold at FF +10.1 ps, the acquire one cycle behind a release of its line in 5 cycles and the release-to-grant bound of 6. 25 spare gates; the equivalence tool proves it equal to the forwarding RTL.
* B0 top: made again with 19 spare gates and 2 spare flops on the A0 top and the new B0 bank. Its whole run started after the A0 top's and had not ended when this commit was made. Of its checks that had ended after two hours, equiv, rtl, frozen, gatesim, crossings, power and mutants pass and slack fails; LVS, IR drop, DRC and routing had not reported. The slack check fails on the A0 top's setup miss and on a new minimum-period miss of 12.4 ps at each bank's clock pin, since the B0 bank's timing view, written from the B0 stage's own extraction, gives 863.4 ps where sign-off's extraction of that bank meets the period. Hold is met (+17.5 ps at FF).
* The device-layer XOR of A0 and B0 finds no difference at either level. The equivalence tool proves both A0 levels equal to their RTL; on the B0 top it gives no verdict.
* CI: a rehearsal of `make ci` at `1e53b2a` passed every group but the function checks, which `5ed00c0` mends.

| Target | Limit | A0 bank | A0 top |
|---|---|---|---|
| Whole sign-off run | SIGNOFF PASS | OPEN: die area | OPEN: slack, levels, die area |
| Setup at SS, level alone | 851 ps, slack ≥ 0 | +2.8 ps | −104.6 ps (892), **open** |
| Hold, every mode and corner | ≥ 0 | +10.1 ps at FF | +17.5 ps at FF |
| Release to grant | ≤ 6 cycles | 6 in every run and case (held acquires 6, 5, 5; slot 6; acquire ahead 6; release train 5; release age 6) | |
| Stale tags after `rst_n` | R2, no event, correct data | pass | |
| Acquire 1 cycle behind a release of its line | A0 7 cycles | 7 | |
| Read hit, write ack | 7 and 6 cycles | 7 and 6 | |
| Bank throughput | ≥ 0.95 | 0.985 | |
| Port skew (sign-off) | 42.55 ps at SS | 19.7 ps | 35.4 ps |
| Device-layer XOR, A0 against B0 | no difference | pass (4 metal, 4 via layers differ) | pass (6 metal, 6 via layers differ) |
| B0 spare gates | ≤ 30 a change | 25 | 19 gates and 2 flops |
| Die, routed | 18,000 and 230,000 um2 | 22,627 um2, **open** | 315,917 um2, **open** |
| Static IR drop | 1.0% bank, 1.5% top | 0.92% | 0.90% |
| Power | | 51.2 mW | 473.9 mW |
| DRC, LVS | kit's deck, pins traced | pass, pass | pass, pass |
| Coverage | 90% lines and branches | 100%, 100% | pass |
| Mutants | 85% of 30, 70% of 20 control | 86.7%, 80% | 86.7%, 70% |
| Equivalence tool, final netlist against RTL | equivalent | equivalent | equivalent |
| B0 hand mutants | survivors get a test | 28 of 32 killed, 4 argued equivalent (`make -f flow/eco.mk eco-mutants`) | |

The own checks of A0 (`make -f checks/checks.mk own-checks`) fail on the bank's utilization (50.1% against 62%), the bank's SLVT share (35.0% against 28%), the bank's skew (99.7 ps against 60 ps), the insertion delay (706.5 ps against 646 ps), the skew across the hierarchy (131.2 ps against 120 ps) and flat setup at SS (−102.8 ps, the crossbar); flat hold is met in every mode (+10.1 ps at FF), and the channels, spares, scan shift and four-state checks pass. The A0 hand-off views were rebuilt from these layouts and runs, each mode's SDC labelled as its mode in both manifests. The B0 hand-off views read the B0 top's whole run, which had not ended, and were not built; the B0 own checks ran before it ended, so those of the B0 top's extraction failed for want of the run's report, and the bank-level ones give the A0 figures with the spares that B0 took.

## Release 1.0

Release 1.0 is commit `880cf91`, with its release run in `runs/2026-12-26-release.rst` (5 h 9 min). Its design had the stale-tag and release-bound misses above, and its figures describe that design. Each of its four whole runs ended SIGNOFF OPEN: both banks on the die-area goal alone, both tops on setup at SS (−136.9 ps at 1,771 endpoints), levels and die area; the own checks failed on the bank's utilization (48.7%), the bank's skew (77.2 ps), the insertion delay (737.1 ps) and flat timing.

Every miss is listed with its figure in `signoff/pending`: the sign-off command's items under `LEVEL:CHECK:ITEM`, and the project's own checks under keys without a colon. The items under `tywyn_l1-routed` are those of the routed top before the timing ECO, as CI judges it, and those under `tywyn_bank_b0` and `tywyn_l1_b0` the B0 levels'.

Open, with their causes in the run records:

* Top setup on the request crossbar (−104.6 ps at 892 endpoints after one ECO round on the layout of `1e53b2a`, −136.9 ps at 1,771 in the release run). The worst path starts at an arbiter's waiting-release flop. The path from a port's head through the bank's 16-input arbiter into the payload multiplexer takes more than a cycle, and a register stage there would spend the sixth cycle of the release bound, which needs a cycle recovered elsewhere in the release path first (design review X1 to X3). The registered ready inputs, the clock trunk with the sparser grid and the timing ECO closed the response and grant loops but not this path, and the routed top's setup varies by about 50 ps with the banks' views. The ECO rounds stop once sign-off reads hold met.
* Skew inside the bank: 99.7 ps against 60 ps on the layout of `1e53b2a` (77.2 ps in the release run), since the SRAM clock pins spread from 138.5 ps to 230.4 ps (202.6 to 231.9 ps in the release run) while the registers behind the write buffers' clock gates stand at 223 to 238 ps. The layout's SRAM clock step hung four SRAM leaves on the tree's root net by global-route estimates that were 90 to 160 ps later than the extracted arrivals; mending it needs a new A0 layout. The bank of the run record "Bank clock skew" met it before its hook spares changed. The skew across the hierarchy (131.2 ps against 120 ps) follows from it.
* SLVT share of the bank: 35.0% against the plan's 28% on the layout of `1e53b2a`, which met the mended RTL's setup with more SLVT than the release's bank did. A Vt swap by slack changes cells, so it needs a new A0 layout and B0 made on it again.
* Insertion delay: 706.5 ps against 646 ps (737.1 ps in the release run). The trunk's trims were set on placement estimates of the leaves, and the banks' own latency is 139 to 238 ps of it.
* Flat timing: the request crossbar at SS (−102.8 ps); hold is met in every mode.
* The B0 top's whole run had not ended when this commit was made. Its minimum period misses by 12.4 ps at each bank's clock pin, from the B0 bank's timing view, which the B0 stage writes from its own extraction (−10.8 ps on the forward's path into the tag macros' address, against +2.8 ps for the bank's worst path with sign-off's extraction); written from sign-off's extraction, the view gives 849.0 ps (trial), so the B0 views need it, and the B0 top its whole run again.
* The B0 top's proof by the equivalence tool ends without a verdict; sign-off's own equiv and rtl checks of it pass.
* The plan's 100 ps reserve in the A0 bank holds on the lock buffer and the stage-M registers only; B0 meets setup through spares near its hooks instead (`runs/2026-12-25-b0-reserve.rst`).
* Outline. The square bank at the specification's 62% failed global route, and the top's crossbar overflows the 68 um channel that the top's goal leaves (`runs/2026-12-24-bank-outline.rst`). Both levels keep their routed outlines and miss their area goals.
* Surviving mutants: `tb/README.rst` gives each one's reason.
* The global router does not keep the per-net layers of `set_net_routing`, which the detailed router then enforces, so the top gives its long crossbar nets no layers of their own (`tools/top_long_nets.tcl`).
* CI takes about 89 minutes against its aim of 30: the top's layout and its routing check are the longest steps.

`LB_ENTRIES` is 15, not the planned 32: at most 16 lock-buffer entries can be in use, so more would add cells that serve no function (`runs/2026-12-23-first-synthesis.rst`, review finding R19).

## RTL freeze

The RTL was frozen at commit `a61ba04`. It changed after the freeze in commit `6f809f8` (the bank's stage-E data access and trials, for the routed bank's setup misses at every data-macro input and the failing release case `make -f tb/tb.mk bench-one RUN=test=locks,probe_gap=2`, `runs/2026-12-24-bank-outline.rst`), in commit `879d5d2` (the core port's head registers on the free clock) and in commit `405d071` (the bank's registered ready inputs), both for the crossbar paths of `runs/2026-12-24-top-path-breakdown.rst`, each after its review in the design review. It changed again in commits `a163042` to `1e53b2a` (stale tags after a reset and the release-to-grant bound, with the kept nets of the B0 forward's hooks and the request arbiter's order of releases), for the failing cases of the testbench runs `stale_tags`, `acquire_ahead`, `release_train`, `release_age`, `held_acquire` and `slot_release`, `runs/2026-12-26-mends.rst`. Any later change needs such a reason and goes into `runs/` with it.

## Hand-off views

`make handoff` builds the views that the chip integrates into `build/handoff/REVISION/LEVEL`, for both levels and both revisions: GDS, LEF, Liberty at SS, TT and FF, the netlist, sign-off's SPEF and the SDC of each mode. Each level's folder holds a manifest of sizes, digests and the runs that made its files. `make handoff REVISIONS=a0` builds A0 alone. The views of release 1.0 are those of its release run (`runs/2026-12-26-release.rst`): each level's GDS, netlist and LEF from that run's final layouts, the top's Liberty written with that run's sign-off extraction and the bank's with its layout flow's extraction, which the top was signed off with, and the SPEF of that run's whole sign-off runs. Paths into and out of the SRAMs rest on the kit's typical-only SRAM views, so those arcs of the bank's Liberty, and the power and IR drop of the macros, are estimates (`doc/integration.rst`). Each manifest labels a mode's SDC with its mode, read from the level's sign-off configuration as it includes its modes. The A0 views of the layouts of `1e53b2a` were built from the runs of `runs/2026-12-27-b0-lock-loads.rst`; their B0 views were not, since they read the B0 top's whole run. The integration notes describe each view and give the outline, pins, supplies, clock latency, port budgets and known misses that the chip needs.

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

`make signoff` runs `flow/signoff.sh`, which rebuilds every level to GDS and runs the timing ECO of each level on sign-off's parasitics of the layout before it (`make -f flow/bank.mk bank-eco`, then `make -f flow/top.mk top-eco` in rounds until sign-off reads hold met, at most three). It makes B0 from those final A0 databases (`make -f flow/eco.mk eco-rtl b0-bank-synth b0-top-synth b0-bank b0-top`), and runs the whole sign-off run of each level and revision with `--record` (`signoff/tywyn_bank.toml`, `tywyn_bank_b0.toml`, `tywyn_l1.toml`, `tywyn_l1_b0.toml`): the banks' beside the top's layout, taking turns, and the tops' one at a time at 12 jobs, since each holds up to 28 GB. The equivalence proofs of both revisions and the device-layer XOR of each level's A0 and B0 GDS (`check-gds-xor`) run beside the A0 top's whole run, and the A0 hand-off views (`make handoff REVISIONS=a0`, into `build/handoff`) and own checks (`make -f checks/checks.mk own-checks`) beside the B0 top's; the B0 views and own checks (`own-checks-b0`) come last. Each part logs into `build/signoff_logs/`, the script prints each part's times, and it fails while any part misses. Stages are redone when their inputs' content changes, not their dates (`flow/content.mk`). Other targets: `make model` (the protocol models, which need Debian's `rumur`), `make bench` (the testbench alone), `make -f flow/eco.mk eco-bench eco-mutants` (the testbench and the hand mutants on the patched RTL), and the flow stages `make -f flow/bank.mk bank-final`, `make -f flow/top.mk top-final` and so on. A timing ECO replaces the files in `build/flow_*/final/` and keeps the routed ones beside them as `*.routed.*`. `build/` holds every result and is never committed.
