# Gokyo-PEA tile

Gokyo-PEA is a convolution and block-matching array tile for an automotive front-camera SoC. It keeps a 512 x 32 pixel strip of the image in eight SRAM banks (plus one for region-of-interest bits and one for 1,024 coefficients), slides an 8 x 6 pixel window over it, and runs one coefficient a cycle through all 48 elements, each of which multiplies or takes an absolute difference and accumulates 24 bits. Results leave on the east edge, eight 16-bit values a beat, with the best block-match sum and its position. The tile is implemented flat as `pea_tile` on ASAP7 for 1.0 GHz at the SS corner with OCV and a 4% aging derate.

![Routed layout](runs/routed_layout.png)

The picture is the final routed and filled database of the scripted-clock-tree run (flow at commit c359243, `make finish`, then `make backend-images`): the nine strip and ROI banks in the west, the coefficient bank east of them at mid-height, and the array and east band filling the rest. The clock tree's latency picture is `runs/clock_tree.png`, the clock nets alone are `runs/clock_layout.png`, and the global route's congestion map is `runs/global_route_congestion.png`.

The specification is in `doc/`: the tile plan (`doc/plan.rst`, with the floorplan, clocking and the derivation of sizes and margins), the tile interface (`doc/interface.rst`, ports, registers, descriptors and every meeting of requests), the design review (`doc/design_review.rst`) and the integration notes for the SoC (`doc/integration.rst`). `runs/` records the runs that decided something.

The RTL is frozen at commit 99f30e8 (tile plan, section RTL freeze). The only change since then clears Yosys's conflicting-driver warnings in the window feed and the drain without changing the logic, which a formal equivalence check shows (`scripts/rtl_equiv.sh`). Synthesis repeats exactly: two runs give the same netlist of 74,441 instances.

## Targets and results

Figures name the commit whose files produced them and the run. Runs are listed in `runs/index.rst`. The sign-off figures come from `signoff run signoff/pea_tile.toml --record` at commit 8018ac0 (run 3 in `runs/scripted_clock_tree.rst`, figures in `runs/signoff.csv`) on the database that the flow built from the files of commit c359243. Runs 1 and 2 of the same record are on the same routed database with a lighter and the final ECO.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| 5x5 tile time, sustained | at most 32 cycles | 28 (`bench_tile_cycles`) | 8018ac0, `signoff run` |
| Coefficient address to accumulate | at most 5 cycles | 5 (`bench_coef_latency`) | 8018ac0, `signoff run` |
| Last accumulate to first beat and match beat | at most 7 cycles | 3 and 5; figure 5 (`bench_drain_latency`) | 8018ac0, `signoff run` |
| Coverage | 90% of lines and branches | 100% lines, 98.8% branches | 8018ac0, `signoff run` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 8018ac0, `signoff run` |
| Instances | about 50,000 planned; COLUMNS 6 to 8 nearest it | 74,441 synthesized with COLUMNS = 6, 86,892 standard cells in the final layout | c359243 `make synth`, `make vt-share` |
| Outline | 2:1, 50% starting utilization, die at most 33,600 um2 | die 259.2 x 129.6 um (33,592 um2) fixed since the freeze, core 254.88 x 125.28 um, 49.1% at the floorplan | c359243 `make floorplan`, 8018ac0 `signoff run` |
| Setup, every mode, SS and FF (and TT) | no negative slack | +15.4 ps (func_aged at SS) | 8018ac0, `signoff run` |
| Hold, every mode, SS and FF (and TT) | no negative slack | +7.6 ps (func_aged at FF) | 8018ac0, `signoff run` |
| Slew | 100 ps on data, 60 ps on clocks | **missed** on data: 179 pins over at SS (worst 233 ps), all in the window feed. Clocks: worst 43.3 ps at TT | 8018ac0, `signoff run` |
| Port skew at port registers | 50 ps | 15.6 ps at SS | 8018ac0, `signoff run` |
| Clock transition at every clock pin, SS and FF | 60 ps | 53.3 ps at SS, 44.1 ps at FF | c359243, `make clock-tree` |
| Clock skew and insertion delay | 40 ps and 330 ps at SS, 25 ps and 200 ps at FF (tile plan, Clock tree) | 39.1 ps, 223.0 to 314.1 ps (mean 291.8) at SS; 27.5 ps, 141.6 to 199.5 ps (mean 183.2) at FF; SRAMs 7.5 ps early to 12.3 ps late; no delay buffers | c359243, `make clock-tree` |
| Clock nets above the leaf level on M5 to M7 | no wire below M5 beyond pin access | **missed**: 32 of 101 nets, 0.1 to 6.6 um each | c359243, `make clock-layers` |
| Hold buffers | as few as the skew allows | 3,766 (6,186 in the first full pass), 3,009 of them on scan hops and 547 added by the ECO for the AXI inputs | c359243, `make clock-tree`, `make scan-crossings` |
| Static IR drop at SS | at most 2.5% per rail | 1.91% (12.1 mV) | 8018ac0, `signoff run` |
| DRC and LVS | no class of error beyond a stock block's | **missed**: one V1.S.2 pair (on 68 of 338 windows); LVS clean | 8018ac0, `signoff run` |
| Routing | 0 router markers, M1 to M7 for signals | 0 markers, 499 mm of wire | 8018ac0, `signoff run` |
| SLVT share | at most 28% of instances | 23.0% | c359243, `make vt-share` |
| Scan | 16 balanced chains, flushed on the final netlist | 16 chains of 421 or 422 flops, SCAN PASS; scan hops hold by 7.6 ps or more at FF, the 28 between clk and clk_ctrl registers by 43.2 ps | c359243, `make scan-check`, `make scan-crossings` |
| Power | reported | 66.7 mW on the workload (42.9 mW in the SRAMs) | 8018ac0, `signoff run` |
| Sign-off | SIGNOFF PASS | **SIGNOFF OPEN** in run 3: 26 checks pass, and drc and electrical are open on the pending list | 8018ac0, `signoff run` |

## What is open

The tile is **not signed off**. Every miss of the sign-off run and of the project's own scripts stands in `signoff/pending` with its figure and cause:

- Slew: 179 data pins over 100 ps at SS (worst 233 ps), all in the window feed. The ECO stage reroutes the nets that it changes through the congested feed, where the new routes ran 4 to 7 times their pin box, and its slew repair estimates those nets from placement. Run 1 of the same database, with a lighter ECO, had 65 pins but missed hold in the shift modes; the ECO that fixed the hold rerouted 2,468 nets and brought the slew count back up.
- DRC: one pair of V1 vias at (217.62, 6.31) um breaks V1.S.2, a rule that the router does not check. It is the router's access to the west end of one ICGx8DC's CLK pin, and rerouting the net left it in place.
- Clock layers: 32 of the 101 clock nets above the leaf level carry 0.1 to 6.6 um of wire on M2 to M4 beyond pin access, nearly all of them taps that drive clock gates a few microns apart.

Other limits of what was done:

- The automotive grade set-up (`constraints/grade.tcl`), the standalone hand-off constraints, the hand-off views and the integration notes landed after the run above and have not been through a full rebuild. The grade's restructuring of the constraints gives the same timing in every mode (byte-identical reports on the synthesized netlist and on a clock-tree database), but its content changes the stages' checksums. Two more changes after the run touch the stages' inputs without changing what they do: a comment in the repair stage after the tree (its scan-hop hold pass is a check, since the first pass already covers the scan inputs) and a procedure in the kit file that the clock-tree and scan-crossing reports now share. The next `make` therefore rebuilds from the floorplan. The committed views in `handoff/` hold the pin file only, so sign-off's `rebuilt` check will fail until `make handoff` has run on a final database and its views are committed.
- The synthesis warnings that the freeze entry cites come from Yosys's own check after `read_slang`; the ORFS flow's reader never printed them.
- The SRAMs have typical views only, so their timing and power are estimates.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs `signoff run signoff/pea_tile.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks (unconstrained endpoints, unmatched constraints, macro legality, supply connections), `signoff run --early` on the placed database, the floorplan and scan target check and the project's own negative tests.

| Target | What it does |
|---|---|
| `make synth` | ORFS synthesis at SS |
| `make floorplan`, `make pdn`, `make global_place`, `make place` | the project's own OpenROAD stages, a database each |
| `make cts`, `make cts_repair`, `make global_route`, `make route`, `make eco`, `make finish` | clock tree, repair, routing, the timing ECO on extracted wires, fill and GDS |
| `make backend-checks` | clock layers, clock tree at SS and FF, SLVT share, pin order against `handoff/pea_tile.pins.csv`, and hold on the scan hops (`scan-crossings`), on the final database |
| `make backend-images` | pictures of the routed layout, the congestion map, the clock nets and the clock tree's latencies |
| `make grade-negative` | the grade set-up refusing every value that would loosen the kit or the grade |
| `make handoff-sdc`, `make handoff-check`, `make handoff-negative` | standalone constraints of each mode and corner, timed beside the mode files, and the same check refusing a loosened copy |
| `make backend-negative`, `make scan-negative`, `make reset-check` | the project's own checks, each also on a bad input |
| `make handoff` | GDS, netlist, parasitics, abstract LEF, Liberty models, pin file, per-mode constraints and manifest under `build/handoff/`, with the model check |
| `make handoff-model-check`, `make handoff-model-negative` | each Liberty model against the tile's own timing, and the same check refusing a shifted model |
| `make signoff` | the whole flow from a clean checkout and the hand-off, then `signoff run --record` and the project's own scripts |

Each stage reruns only when the content of its inputs changes. `build/` holds every result and is never committed.

The project needs these tools on the machine: `signoff` (the sign-off command, 1.6d, which is the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys, Verilator, Icarus Verilog, KLayout and Python 3. The layout pictures (`make place-image`, `make backend-images`) also need `xvfb-run` from Debian's `xvfb` package, which CI does not use.
