# tywyn-l1

tywyn-l1 is the shared level-one cache of one 16-core cluster of a network processor, with hardware lock buffers. It holds 128 KB in eight banks of 16 KB, four-way set associative, and lets a core acquire a cache line as a lock: an acquire of a free line is granted in the bank, an acquire of a held line parks the core among the line's waiters, and a release hands the lock round-robin to the next waiter. It is built in ASAP7 at 1.175 GHz (851 ps) as two levels, the top `tywyn_l1` and the hardened bank partition `tywyn_bank`, instantiated eight times. Each bank has four 256x128 data macros and four 64x28 tag macros, so the block holds 64 SRAMs.

![routed top](runs/images/tywyn_l1_grid.png)

*The routed top of `d0cd077` (`runs/2026-12-24-top-grid.rst`): the west column, the eight banks in two rows with their signal pins facing the 100 um channel, and the core pins in core order on the north and south edges.*

## Status

The design is **not signed off**. Both levels are routed to GDS with no router violation and have been through a whole `signoff run` in every mode (`func`, `shift`, `capture`) at SS, TT and FF. The bank's verdict is SIGNOFF OPEN, with only setup open; its layout has not changed since commit `5639054` (RTL of `a61ba04`, `runs/2026-12-24-bank-routed.rst`). The top's figures below come from its layout of commit `d0cd077`, with a denser supply grid, a buffer on each port that the repairs left meeting logic and a 25 ps hold margin (`runs/2026-12-24-top-grid.rst`); on it IR drop (1.16% on VDD, 1.21% on VSS), port skew, port buffers and the skew across the hierarchy pass, and slack is open. Its whole sign-off run read a GDS that had been merged in another work folder, with the four mirrored banks misplaced, so its DRC and LVS were not judged; the layout of `2b48ef5` passed both (`runs/2026-12-24-top-routed.rst`).

| Target | Limit | Bank | Top |
|---|---|---|---|
| Setup at SS, level alone | 851 ps, slack ≥ 0 | −124.7 ps, **open** | −215.0 ps, **open** |
| Setup at SS, both levels flat | slack ≥ 0 | −294.9 ps, **open** | |
| Hold, level alone / flat | ≥ 0 | +9.2 ps at FF / −25.6 ps flat at FF, **open** | −10.1 ps at FF, −1.1 ps at TT, **open** |
| Stage-M lock paths, reserve for B0 | ≥ 100 ps | +33.6 ps, **open** | |
| Release to grant | ≤ 6 cycles | 6 in every run; 7 in one listed case, **open** | |
| Bank throughput | ≥ 0.95 | 0.956 | |
| Insertion delay | ≤ 646 ps | 175 to 237 ps inside the bank | 667.8 ps flat, **open** |
| Skew | 60 ps in a bank, 120 ps across | 62.0 ps, **open** | 100.5 ps across |
| SLVT share | ≤ 28% of cells | 23.50% | 26.87% |
| Spare cells | ≥ 2% of instances | 2.47% | 2.42% |
| Bank utilization | 62% | 47.66%, **open** | |
| Plain channels | ≤ 12 um | 4.27 um | 6.05 um |
| Static IR drop | 1.0% bank, 1.5% top | pass (sign-off `ir`) | 1.16% VDD, 1.21% VSS |
| DRC, LVS | kit's deck, pins traced | pass | **not judged** on `d0cd077` (GDS mis-merged in the run); pass on `2b48ef5` (648 of 3,240 windows drawn) |
| Scan shift, four-state after reset | every chain, no unknown control output | pass (2 chains) | pass (19 chains, 55,927 flops); four-state pass |
| Coverage | 90% lines and branches | 100%, 100% | 100%, 99.7% |
| Mutants | 26 of 30, 14 of 20 control | 28, 20 | 28, 17 |
| Die, routed | | 152.928 x 147.960 um | 794.880 x 397.440 um |
| Core, routed | | 151.848 x 146.880 um | 794.016 x 396.360 um |
| Cells, routed | 35,000 a level planned | 31,916 | 121,690 (banks apart) |

`make signoff` ran end to end from a clean checkout of `2b48ef5` in 2 h 31 min (`runs/2026-12-24-clean-signoff.rst`): it rebuilt both levels to GDS with the same layouts and the same sign-off figures, and failed, as it must while they miss, on the own checks of utilization, clock tree and flat timing; both sign-off verdicts were OPEN, since the top's IR drop and port skew misses were listed by then.

Every miss is listed with its figure in `signoff/pending`: the sign-off command's items under `LEVEL:CHECK:ITEM`, and the project's own checks under keys without a colon.

Closed: the interface specification and plan, the protocol models, the RTL at full size (frozen, see below), the testbench with every run passing, coverage and the mutant bars at both levels, both floorplans with their checks, scan chains and spares at both levels, both levels routed clean to GDS with hand-off views, equivalence of the synthesized and routed netlists of both levels with the RTL, crossings, structure, gate-level simulation, power and IR drop at both levels, port skew and port buffers of the top, DRC and LVS of the bank, and the B0 trial ECO (`runs/2026-12-24-b0-eco-trial.rst`).

Open, with their causes in the run records:

* Top setup. The bank's response loop (a bank output through the core's response arbiter and back to `rsp_ready` or `gnt_ready`) and the request path (a port head through the bank's arbiter and 16:1 mux to the bank pins) do not fit one cycle across the 795 um die. This needs an architectural change: a credit or registered ready on the response side, and a request-crossbar register stage, which costs a cycle of the release bound. The denser M6 and M7 straps of `d0cd077` cost the top 15 ps of setup alone and 70 ps flat (request path to a bank's input register); the next grid trial is M7 back at 10.8 um with M8 and M9 at 5.4 um, which gave 1.41% on VDD in the floorplan analysis.
* Bank setup, and with it the stage-M reserve for B0. The hit way from the tag compare reaches the data SRAMs of the other logic column through the band, and the B0 forwarding trial took the bank from −253.8 to −488.9 ps on an earlier route.
* Insertion delay, bank skew and flat hold. The top's clock tree is the tree builder's own from the southwest corner, not the planned trunk along the channel with taps balanced to the banks' latency.
* Bank utilization. The bank routes clean only at 151.8 x 146.9 um (47.66%), since no horizontal layer below M6 passes over the SRAMs.
* A release launched two cycles after an acquire of its line that waits in the skid register behind a read waiting for a line buffer is granted in 7 cycles (`make -f tb/tb.mk bench-one RUN=test=locks,probe_gap=2`).
* The die grew from the planned 646 x 323 um to 794.9 x 397.4 um, with a 100 um channel, because the top did not route in a 50 um channel.
* DRC and LVS of the top of `d0cd077`: not judged, see above; they passed on the layout of `2b48ef5`.
* CI, which builds both levels to GDS from a clean checkout, takes about 92 minutes, against the aim of 30 minutes.

`LB_ENTRIES` is 15, not the planned 32: at most 16 lock-buffer entries can be in use, so more would add cells that serve no function (`runs/2026-12-23-first-synthesis.rst`, review finding R19).

## RTL freeze

The RTL is frozen at commit `a61ba04`; `rtl/` has not changed since. Any later change needs a reason from a report, a review or a failing test, and goes into `runs/` with it. The routed outlines above are the ones to join the specification's limits.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | the self-checking testbench, its reference model, and the macro models in `tb/models/` |
| `model/` | Murphi models of the lock protocol and the bank pipeline (`make model`) |
| `constraints/` | SDC by level and mode (`func`, `shift`, `capture`) |
| `flow/` | floorplan, power grid, pin, scan, spare, placement, clock, routing and hand-off scripts of each level |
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

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels beside the full-size flows of the bank and the top through detailed routing and GDS, then the sign-off command's placement, macro, grid, routing and slack checks on each routed layout, with its constrained and exception checks on the routed bank (failing on anything that `signoff/pending` does not list), `signoff run --early` on each placed layout, which judges the top's constraints, the floorplan and scan check of each level, and the equivalence of both final netlists with the RTL. `make signoff` rebuilds every level to GDS, builds the hand-off views (`make handoff`, into `build/handoff`), makes the whole sign-off run of each level and runs the project's own checks (`make -f checks/checks.mk own-checks`) and the equivalence proofs; it fails while any of them misses. Other targets: `make model` (the protocol models, which need Debian's `rumur`), `make bench` (the testbench alone), `make eco-trial-bank` and `make eco-trial-top` (the B0 trial), and the flow stages `make bank-final`, `make top-final` and so on. `build/` holds every result and is never committed.
