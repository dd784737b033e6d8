# Gokyo-PEA tile

Gokyo-PEA is a convolution and block-matching array tile for an automotive front-camera SoC. It keeps a 512 x 32 pixel strip of the image in eight SRAM banks (plus one for region-of-interest bits and one for 1,024 coefficients), slides an 8 x 6 pixel window over it, and runs one coefficient a cycle through all 48 elements, each of which multiplies or takes an absolute difference and accumulates 24 bits. Results leave on the east edge, eight 16-bit values a beat, with the best block-match sum and its position. The tile is implemented flat as `pea_tile` on ASAP7 for 1.0 GHz at the SS corner with OCV and a 4% aging derate.

![Routed layout](runs/routed_layout.png)

The picture is the final routed and filled database of the first full pass (commit a8dbc87, `make finish`, then `make backend-images`): the nine strip and ROI banks in the west, the coefficient bank east of them at mid-height, and the array and east band filling the rest. The global route's congestion map is `runs/global_route_congestion.png`, and the placed layout of the earlier release flow is `runs/placed_layout.png`.

The specification is in `doc/`: the tile plan (`doc/plan.rst`, with the floorplan, clocking and the derivation of sizes and margins), the tile interface (`doc/interface.rst`, ports, registers, descriptors and every meeting of requests), the design review (`doc/design_review.rst`) and the integration notes for the SoC (`doc/integration.rst`). `runs/` records the runs that decided something.

The RTL is frozen at commit 99f30e8 (tile plan, section RTL freeze). Later RTL changes need a reason from a report, a review finding or a failing test.

## Targets and results

Figures name the commit whose files produced them and the run (make target or `signoff run` groups). Runs are listed in `runs/index.rst`. The sign-off figures come from the latest full `signoff run signoff/pea_tile.toml --record`, at commit db23dc2 on the database of the first full pass after the slew ECO (`runs/signoff_first_pass.rst`, `runs/signoff.csv`). The first run, at a8dbc87 before that ECO, is in the same record.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| 5x5 tile time, sustained | at most 32 cycles | 28 (`bench_tile_cycles`) | db23dc2, `signoff run` |
| Coefficient address to accumulate | at most 5 cycles | 5 (`bench_coef_latency`) | db23dc2, `signoff run` |
| Last accumulate to first beat and match beat | at most 7 cycles | 3 and 5; figure 5 (`bench_drain_latency`) | db23dc2, `signoff run` |
| Coverage | 90% of lines and branches | 100% lines, 98.8% branches | db23dc2, `signoff run` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | db23dc2, `signoff run` |
| Instances | about 50,000 planned; COLUMNS 6 to 8 nearest it | 74,441 synthesized with COLUMNS = 6 (74,421 / 83,275 / 92,695 for 6 / 7 / 8 at the trial), 89,700 standard cells in the final layout | a8dbc87 `make synth`, db23dc2 `signoff run` |
| Outline | 2:1, 50% starting utilization | die 259.2 x 129.6 um (33,592 um2), core 254.88 x 125.28 um, 49.1% at the floorplan, 56.4% in the final layout | a8dbc87 `make floorplan`, db23dc2 `signoff run` |
| Setup, every mode, SS and FF (and TT) | no negative slack | +3.7 ps (func_aged at SS) | db23dc2, `signoff run` |
| Hold, every mode, SS and FF (and TT) | no negative slack | +3.8 ps (func_aged at FF) | db23dc2, `signoff run` |
| Slew | 100 ps on data, 60 ps on clocks | **missed**: 198 data pins over at SS (worst 282 ps; 603 before the slew ECO); one flop clock pin at 141 ps at TT | db23dc2, `signoff run` |
| Port skew at port registers | 50 ps | **missed**: 53.3 ps at SS (23 of 360 registers) | db23dc2, `signoff run` |
| Clock transition at every clock pin, SS and FF | 60 ps | **missed**: 45 pins at SS, 31 at FF, worst 185 ps | db23dc2, `scripts/clock_tree_report.tcl` |
| Clock nets above the leaf level on M5 to M7 | no wire below M5 beyond pin access | **missed**: 102 of 853 nets, 0.1 to 8.3 um each | db23dc2, `scripts/clock_layers.tcl` |
| Clock skew and insertion delay | as planned | 124 ps skew, 266 to 449 ps at SS; SRAM clocks 19 ps early to 9 ps late | db23dc2, `scripts/clock_tree_report.tcl` |
| Static IR drop at SS | at most 2.5% per rail | 1.92% (12.1 mV) | db23dc2, `signoff run` |
| DRC and LVS | no class of error beyond a stock block's | 0 markers judged (on 68 of 338 windows), LVS clean | db23dc2, `signoff run` |
| Routing | 0 router markers, M1 to M7 for signals | 0 markers, 510 mm of wire | db23dc2, `signoff run` |
| SLVT share | at most 28% of instances | 22.7% | db23dc2, `scripts/vt_share.tcl` |
| Scan | 16 balanced chains, flushed on the final netlist | 16 chains of 421 or 422 flops, SCAN PASS | db23dc2, `scripts/scan_shift.sh` |
| Power | reported | 69.5 mW on the workload (42.9 mW in the SRAMs) | db23dc2, `signoff run` |
| Sign-off | SIGNOFF PASS | **SIGNOFF OPEN**: 26 checks pass, clocks and electrical are pending (SIGNOFF FAIL at a8dbc87, before the list) | db23dc2, `signoff run` |

## What is open

The tile is **not signed off**. Every miss of the sign-off run and of the project's own scripts stands in `signoff/pending` with its figure and cause:

- Slew: 198 data pins over 100 ps at SS (worst 282 ps), on window-feed nets that routed longer than their placement estimate. The ECO stage's slew repair on extracted parasitics took the count from 603, but it estimates the nets that it changes by wire load, so part of each repair falls short.
- Clock transitions: 45 clock pins over 60 ps at SS and 31 at FF, and one flop clock pin at 141 ps at TT in sign-off. The tree builder's register tree has upper-level nets with no buffer between the branch and the leaf buffers.
- Port skew: the east band's output registers are clocked up to 53 ps before the mean at SS.
- Clock layers: 102 short clock nets above the leaf level carry some wire on M2 to M4. Clock nets above the leaf level get double spacing on M5 to M7 but not double width, which broke the technology's rectangle-only rule at every via (tile plan, section Clock tree).
- The clock tree is built by `clock_tree_synthesis` from a root buffer at the pin, with the SRAM clock pins hung on the register tree afterwards. The hand-built trunk and H-tree of the plan are not in the flow.
- Global routing does not repair timing, because its incremental route stops with GRT-0228 once M2 and M3 are reserved (`runs/detailed_route_trials.rst`). Timing is repaired by the ECO stage after detailed routing instead.
- The scan chains cross between `clk` and `clk_ctrl` registers without lockup latches. The two clocks are one clock in test mode, hold repair covers those hops, and shift-mode sign-off passes.
- Synthesis is not exactly repeatable here: the same RTL gave 74,456 and 74,486 instances in two runs of `make synth`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs `signoff run signoff/pea_tile.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks (unconstrained endpoints, unmatched constraints, macro legality, supply connections), `signoff run --early` on the placed database, the floorplan and scan target check and the project's own negative tests.

| Target | What it does |
|---|---|
| `make synth` | ORFS synthesis at SS |
| `make floorplan`, `make pdn`, `make global_place`, `make place` | the project's own OpenROAD stages, a database each |
| `make cts`, `make cts_repair`, `make global_route`, `make route`, `make eco`, `make finish` | clock tree, repair, routing, the timing ECO on extracted wires, fill and GDS |
| `make backend-checks` | clock layers, clock tree at SS and FF, SLVT share, and pin order against `handoff/pea_tile.pins.csv`, on the final database |
| `make backend-negative`, `make scan-negative`, `make reset-check` | the project's own checks, each also on a bad input |
| `make handoff` | GDS, netlist, parasitics, abstract LEF, Liberty models, pin file, per-mode constraints and manifest under `build/handoff/`, with the model check |
| `make handoff-model-check`, `make handoff-model-negative` | each Liberty model against the tile's own timing, and the same check refusing a shifted model |
| `make signoff` | the whole flow from a clean checkout and the hand-off, then `signoff run --record` and the project's own scripts |

Each stage reruns only when the content of its inputs changes. `build/` holds every result and is never committed.

The project needs these tools on the machine: `signoff` (the sign-off command, 1.6d), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys, Verilator, Icarus Verilog, KLayout and Python 3. The layout pictures (`make place-image`, `make backend-images`) also need `xvfb-run` from Debian's `xvfb` package, which CI does not use.
