# Gokyo-PEA tile

Gokyo-PEA is a convolution and block-matching array tile for an automotive front-camera SoC. It keeps a 512 x 32 pixel strip of the image in eight SRAM banks (plus one for region-of-interest bits and one for 1,024 coefficients), slides an 8 x 6 pixel window over it, and runs one coefficient a cycle through all 48 elements, each of which multiplies or takes an absolute difference and accumulates 24 bits. Results leave on the east edge, eight 16-bit values a beat, with the best block-match sum and its position. The tile is implemented flat as `pea_tile` on ASAP7 for 1.0 GHz at the SS corner with OCV and a 4% aging derate.

![Routed layout](runs/routed_layout.png)

The picture is the final routed and filled database of the one `make signoff` at 66660a0, drawn afterwards by the scripts of `make backend-images` on its build folder: the nine strip and ROI banks in the west, the coefficient bank east of them at mid-height, and the array and east band filling the rest. The clock tree's latency picture is `runs/clock_tree.png`, the clock nets alone are `runs/clock_layout.png`, and the global route's congestion map is `runs/global_route_congestion.png` (the same file as release 1.0's, since the stages up to global routing did not change).

The specification is in `doc/`: the tile plan (`doc/plan.rst`, with the floorplan, clocking and the derivation of sizes and margins), the tile interface (`doc/interface.rst`, ports, registers, descriptors and every meeting of requests), the design review (`doc/design_review.rst`) and the integration notes for the SoC (`doc/integration.rst`). `runs/` records the runs that decided something.

The RTL is frozen at commit 99f30e8 (tile plan, section RTL freeze). The only change since then clears Yosys's conflicting-driver warnings in the window feed and the drain without changing the logic, which a formal equivalence check shows (`scripts/rtl_equiv.sh`). Synthesis repeats exactly: two runs give the same netlist of 74,441 instances.

## Targets and results

Figures name the commit whose files produced them and the run. Runs are listed in `runs/index.rst`. The figures below come from one `make signoff` from a clean clone of commit 66660a0 into an empty build folder (`runs/make_signoff_66660a0.rst`). That commit routes the clock nets above the leaf level first, in three batches, and splits the loads of nets that the ECO's `repair_design` leaves over their slew target. The call rebuilt every stage, the hand-off views and their checks, ran `signoff run signoff/pea_tile.toml --record` and then the project's own scripts. Its sign-off ended **SIGNOFF FAIL** on `rebuilt` alone: the committed Liberty models were still release 1.0's, and the new layout moves the port timing by a few ps. The models and the record were committed from that run (c4ed5ea, no flow file changed), and `signoff run --release` from a clone of c4ed5ea on the same database then gave **SIGNOFF PASS**, 30 checks passed, `lock`, `rebuilt` and `record` included.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| 5x5 tile time, sustained | at most 32 cycles | 28 (`bench_tile_cycles`) | 66660a0, `make signoff` |
| Coefficient address to accumulate | at most 5 cycles | 5 (`bench_coef_latency`) | 66660a0, `make signoff` |
| Last accumulate to first beat and match beat | at most 7 cycles | 3 and 5; figure 5 (`bench_drain_latency`) | 66660a0, `make signoff` |
| Coverage | 90% of lines and branches | 100% lines, 98.8% branches | 66660a0, `make signoff` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 66660a0, `make signoff` |
| Instances | about 50,000 planned; COLUMNS 6 to 8 nearest it | 74,441 synthesized with COLUMNS = 6, 86,777 standard cells in the final layout | 66660a0, `make signoff` (`make synth`, `make vt-share`) |
| Outline | 2:1, 50% starting utilization, die at most 33,600 um2 | die 259.2 x 129.6 um (33,592 um2) fixed since the freeze, core 254.88 x 125.28 um, 49.1% at the floorplan | c2ee4d5 `make floorplan`; 66660a0, `make signoff` |
| Setup, every mode, SS and FF (and TT) | no negative slack | +13.6 ps (func_aged at SS) | 66660a0, `make signoff` |
| Hold, every mode, SS and FF (and TT) | no negative slack | +6.0 ps (func_aged at FF) | 66660a0, `make signoff` |
| Slew | 100 ps on data, 60 ps on clocks | 0 pins over in any mode and corner; worst data pin 87.3 ps at SS, worst clock pin 50.2 ps at TT | 66660a0, `make signoff` |
| Port skew at port registers | 50 ps (100 ps on clk_ctrl) | 15.5 ps at SS on clk, 17.2 ps on clk_ctrl (func_aged) | 66660a0, `make signoff` |
| Clock transition at every clock pin, SS and FF | 60 ps | 58.8 ps at SS, 47.5 ps at FF | 66660a0, `make signoff` (`make clock-tree`) |
| Clock skew and insertion delay | 40 ps and 330 ps at SS, 25 ps and 200 ps at FF (tile plan, Clock tree) | 39.7 ps, 223.0 to 314.4 ps (mean 292.0) at SS; **28.6 ps**, 141.2 to 200.0 ps (mean 183.4) at FF; SRAMs 7.9 ps early to 12.2 ps late; no delay buffers | 66660a0, `make signoff` (`make clock-tree`) |
| Clock nets above the leaf level on M5 to M7 | no wire below M5 beyond pin access | met: all 101 nets (33 failed in release 1.0) | 66660a0, `make signoff` (`make clock-layers`) |
| Hold buffers | as few as the skew allows | 3,764 (6,186 in the first full pass), 3,009 of them on scan hops and 755 on functional paths | 66660a0, `make signoff` (`make clock-tree`, `make scan-crossings`) |
| Static IR drop at SS | at most 2.5% per rail | 1.91% (12.1 mV, VSS), 1.87% (11.8 mV, VDD) | 66660a0, `make signoff` |
| DRC and LVS | no class of error beyond a stock block's | 0 violations on the 68 windows of 10 um that sign-off draws out of 338, the same 68 in the release run; LVS clean | 66660a0, `make signoff` |
| Routing | 0 router markers, M1 to M7 for signals | 0 markers, 494 mm of wire | 66660a0, `make signoff` |
| SLVT share | at most 28% of instances | 23.2% | 66660a0, `make signoff` (`make vt-share`) |
| Scan | 16 balanced chains, flushed on the final netlist | 16 chains of 421 or 422 flops, SCAN PASS; scan hops hold by 6.0 ps or more at FF, the 28 between clk and clk_ctrl registers by 44.1 ps | 66660a0, `make signoff` (`make scan-check`, `make scan-crossings`) |
| Hand-off views | rebuilt views equal to the committed ones; models within 1 ps of the tile | every model within 0.00 ps of the tile; `rebuilt` failed in the record run against release 1.0's models, and passes against the models committed from it (6 of 6) | 66660a0, `make signoff`; c4ed5ea, `signoff run --release` |
| Power | reported | 66.7 mW on the workload (42.9 mW in the SRAMs) | 66660a0, `make signoff` |
| Sign-off in one `make signoff` from a clean clone | SIGNOFF PASS | **SIGNOFF FAIL**, on `rebuilt` alone (committed models of release 1.0); 28 passed, `lock` included; 249 min 43 s | 66660a0, `make signoff` |
| Sign-off, release | SIGNOFF PASS, nothing open | **SIGNOFF PASS**, 30 passed (frozen, antenna, levels and faults not applicable), `lock`, `rebuilt` and `record` included; 37 min | c4ed5ea, `signoff run --release` on the same database |

Release 1.0 (`v1.0`) had setup +14.1 ps, hold +8.1 ps, worst data slew 96.9 ps, clock skew 40.6 ps at SS and 27.9 ps at FF, and 33 of 101 clock nets with wire below M5 (`runs/make_signoff_v1_0.rst`).

## Release 1.1

Release 1.1 is the commit tagged `v1.1`. Its flow files are those of 66660a0; the commits after it add only the hand-off models and the record of that run, documents, pictures and report excerpts, and empty `signoff/pending`. The release run, `signoff run signoff/pea_tile.toml --release -j 8` from a clone of c4ed5ea beside the locked limits, judged the database that the one `make signoff` at 66660a0 built (`runs/make_signoff_66660a0.rst`). Release 1.0 stays tagged `v1.0` (`runs/make_signoff_v1_0.rst`). The exit criteria stand as follows:

| Exit criterion | Figure | State |
|---|---|---|
| 1. SIGNOFF PASS at both corners under the grade's derate and transition limits, hold met fresh and aged, in one `make signoff` from a clean clone | SIGNOFF PASS in the release run at c4ed5ea; the one `make signoff` at 66660a0 rebuilt this database and failed only `rebuilt`, against release 1.0's committed models; setup +13.6 ps, hold +6.0 ps, slew 0 pins over | **open** until one `make signoff` at the release commit shows it in a single call |
| 2. Clock-layer report: every clock net above the leaf level on M5 to M7 beyond pin access | all 101 nets, on the routed and the final database | met |
| 3. Sustained 5x5 tiles in 32 cycles or fewer, both fixed latencies met | 28 cycles; 5 and 5 cycles | met |
| 4. Hand-off views | abstract, four Liberty models and the pin file rebuilt equal to `handoff/` in the release run; models within 0.00 ps; constraints within 0.1 ps | met |

## What is open

The release run passes, and `signoff/pending` is empty. Open:

- One `make signoff` from a clean clone at the release commit. The run at 66660a0 built the released database in one call, but its sign-off failed `rebuilt` because the committed models were still release 1.0's. Its flow files are those of the release, and release 1.0's two full runs repeated each other to the last digit, so a run at the release commit is expected to pass; it has not been run.
- Clock skew at FF is 28.6 ps against the plan's 25 ps target (at SS 39.7 ps, inside its 40 ps). Both have margin against the sign-off limits that the targets were derived from: port registers sit within 17.2 ps of the mean, against 50 ps. The latest arrival at FF reads 200.0 ps against its 200 ps target.
- 3,009 of the 3,764 hold buffers sit on scan hops. Reordering the chains by clock gate was not tried.

Other limits of what was done:

- The sign-off command checks DRC on a fifth of the die's 10 um windows, 68 of 338, drawn by a seed, in `--release` as well (its help, section decks). On this layout only the default draw has run (in the record and the release run, which drew the same windows), so 270 of its windows have not been checked. On release 1.0's layout four draws covered 178 windows. No own check of the whole die stands in.
- The clock layers were closed by routing the clock nets above the leaf level first, with M2 to M4 closed to them beyond 0.3 um of their pins (`flow/clock_route.tcl`, `runs/clock_pre_route.rst`). This adds about 46 minutes to the route stage at 14 threads; the third batch spends most of its time on markers against its own obstructions.
- The synthesis warnings that the freeze entry cites come from Yosys's own check after `read_slang`; the ORFS flow's reader never printed them.
- The SRAMs have typical views only, so their timing and power are estimates.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs `signoff run signoff/pea_tile.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks (unconstrained endpoints, unmatched constraints, macro legality, supply connections), `signoff run --early` on the placed database, the floorplan and scan target check and the project's own negative tests.

| Target | What it does |
|---|---|
| `make synth` | ORFS synthesis at SS |
| `make floorplan`, `make pdn`, `make global_place`, `make place` | the project's own OpenROAD stages, a database each |
| `make cts`, `make cts_repair`, `make global_route`, `make route`, `make eco`, `make finish` | clock tree, repair, routing (the clock nets above the leaf level first), the timing ECO on extracted wires, fill and GDS |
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
