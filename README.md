# Gokyo-PEA tile

Gokyo-PEA is a convolution and block-matching array tile for an automotive front-camera SoC. It keeps a 512 x 32 pixel strip of the image in eight SRAM banks (plus one for region-of-interest bits and one for 1,024 coefficients), slides an 8 x 6 pixel window over it, and runs one coefficient a cycle through all 48 elements, each of which multiplies or takes an absolute difference and accumulates 24 bits. Results leave on the east edge, eight 16-bit values a beat, with the best block-match sum and its position. The tile is implemented flat as `pea_tile` on ASAP7 for 1.0 GHz at the SS corner with OCV and a 4% aging derate.

![Routed layout](runs/routed_layout.png)

The picture is the final routed and filled database of the one `make signoff` at 66660a0 (the same layout as the one `make signoff` at 8357209 rebuilt), drawn afterwards by the scripts of `make backend-images` on its build folder: the nine strip and ROI banks in the west, the coefficient bank east of them at mid-height, and the array and east band filling the rest. The clock tree's latency picture is `runs/clock_tree.png`, the clock nets alone are `runs/clock_layout.png`, and the global route's congestion map is `runs/global_route_congestion.png` (the same file as release 1.0's, since the stages up to global routing did not change).

The specification is in `doc/`: the tile plan (`doc/plan.rst`, with the floorplan, clocking and the derivation of sizes and margins), the tile interface (`doc/interface.rst`, ports, registers, descriptors and every meeting of requests), the design review (`doc/design_review.rst`) and the integration notes for the SoC (`doc/integration.rst`). `runs/` records the runs that decided something.

The RTL is frozen at commit 99f30e8 (tile plan, section RTL freeze). The only change since then clears Yosys's conflicting-driver warnings in the window feed and the drain without changing the logic, which a formal equivalence check shows (`scripts/rtl_equiv.sh`). Synthesis repeats exactly: two runs give the same netlist of 74,441 instances.

## Targets and results

Figures name the commit whose files produced them and the run. Runs are listed in `runs/index.rst`. Release 1.2 (f852058) is the current release, and its figures are in the section Release 1.2; the table here keeps release 1.1's figures as the previous release. The figures below come from one `make signoff` from a clean clone of release 1.1 (commit 8357209) into an empty build folder (`runs/make_signoff_v1_1.rst`). The call rebuilt every stage, the hand-off views and their checks, ran `signoff run signoff/pea_tile.toml --record` and then the project's own scripts, and ended with exit status 0 in 225 min 28 s. Its sign-off ended **SIGNOFF PASS**, 29 passed, `lock` and `rebuilt` included. The release run that followed was cut short when the machine stopped, and its build folder was lost. A second `make signoff` from the same clone into a new empty folder (245 min 39 s, exit status 0) repeated every flow line, sign-off line and line of the project's own scripts, and `signoff run --release` from the same clone on that database then gave **SIGNOFF PASS** too. The first run's database is the one that the `make signoff` at 66660a0 built (`runs/make_signoff_66660a0.rst`): the same ODB and DEF bytes, the same GDS layout, and every figure of the record run the same.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| 5x5 tile time, sustained | at most 32 cycles | 28 (`bench_tile_cycles`) | 8357209, `make signoff` |
| Coefficient address to accumulate | at most 5 cycles | 5 (`bench_coef_latency`) | 8357209, `make signoff` |
| Last accumulate to first beat and match beat | at most 7 cycles | 3 and 5; figure 5 (`bench_drain_latency`) | 8357209, `make signoff` |
| Coverage | 90% of lines and branches | 100% lines, 98.8% branches | 8357209, `make signoff` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 8357209, `make signoff` |
| Instances | about 50,000 planned; COLUMNS 6 to 8 nearest it | 74,441 synthesized with COLUMNS = 6, 86,777 standard cells in the final layout | 8357209, `make signoff` (`make synth`, `make vt-share`) |
| Outline | 2:1, 50% starting utilization, die at most 33,600 um2 | die 259.2 x 129.6 um (33,592 um2) fixed since the freeze, core 254.88 x 125.28 um, 49.1% at the floorplan | c2ee4d5 `make floorplan`; 8357209, `make signoff` |
| Setup, every mode, SS and FF (and TT) | no negative slack | +13.6 ps (func_aged at SS) | 8357209, `make signoff` |
| Hold, every mode, SS and FF (and TT) | no negative slack | +6.0 ps (func_aged at FF) | 8357209, `make signoff` |
| Slew | 100 ps on data, 60 ps on clocks | 0 pins over in any mode and corner; worst data pin 87.3 ps at SS, worst clock pin 50.2 ps at TT | 8357209, `make signoff` |
| Port skew at port registers | 50 ps (100 ps on clk_ctrl) | 15.5 ps at SS on clk, 17.2 ps on clk_ctrl (func_aged) | 8357209, `make signoff` |
| Clock transition at every clock pin, SS and FF | 60 ps | 58.8 ps at SS, 47.5 ps at FF | 8357209, `make signoff` (`make clock-tree`) |
| Clock skew and insertion delay | 40 ps and 330 ps at SS, 25 ps and 200 ps at FF (tile plan, Clock tree) | 39.7 ps, 223.0 to 314.4 ps (mean 292.0) at SS; **28.6 ps**, 141.2 to 200.0 ps (mean 183.4) at FF; SRAMs 7.9 ps early to 12.2 ps late; no delay buffers | 8357209, `make signoff` (`make clock-tree`) |
| Clock nets above the leaf level on M5 to M7 | no wire below M5 beyond pin access | met: all 101 nets (33 failed in release 1.0) | 8357209, `make signoff` (`make clock-layers`) |
| Hold buffers | as few as the skew allows | 4,574 (6,186 in the first full pass), 3,009 of them on scan hops and 1,565 on functional paths; the report of that run counted only the 3,764 at the top of the hierarchy (`runs/scan_order.rst`) | 8357209, `make signoff` (`make clock-tree`, `make scan-crossings`) |
| Static IR drop at SS | at most 2.5% per rail | 1.91% (12.1 mV, VSS), 1.87% (11.8 mV, VDD) | 8357209, `make signoff` |
| DRC and LVS | no class of error beyond a stock block's | sign-off: 0 violations on the 68 windows of 10 um that it draws out of 338, the same 68 in the release run; LVS clean. Whole die, own check (`make drc-full`, the flow's deck in every window): no rule beyond a stock block's, with M1.S.4-5 (4 markers at AO31x2 pins) taken as stock by its written reason, and ACTIVE.LUP.1 not run | 8357209, `make signoff`; whole die on the second `make signoff`'s database and on 66660a0's, `runs/drc_full.rst` |
| Routing | 0 router markers, M1 to M7 for signals | 0 markers, 494 mm of wire | 8357209, `make signoff` |
| SLVT share | at most 28% of instances | 23.2% | 8357209, `make signoff` (`make vt-share`) |
| Scan | 16 balanced chains, flushed on the final netlist | 16 chains of 421 or 422 flops, SCAN PASS; scan hops hold by 6.0 ps or more at FF, the 28 between clk and clk_ctrl registers by 44.1 ps | 8357209, `make signoff` (`make scan-check`, `make scan-crossings`) |
| Hand-off views | rebuilt views equal to the committed ones; models within 1 ps of the tile | `rebuilt` 6 of 6 in the record and the release run; every model within 0.00 ps of the tile; constraints within 0.1 ps | 8357209, `make signoff` and `signoff run --release` |
| Power | reported | 66.7 mW on the workload (42.9 mW in the SRAMs) | 8357209, `make signoff` |
| Sign-off in one `make signoff` from a clean clone | SIGNOFF PASS | **SIGNOFF PASS**, 29 passed, `lock` and `rebuilt` included (`record` not applicable in a `--record` run); `make` exit status 0; 225 min 28 s | 8357209, `make signoff` |
| Sign-off, release | SIGNOFF PASS, nothing open | **SIGNOFF PASS**, 30 passed (frozen, antenna, levels and faults not applicable), `lock`, `rebuilt` and `record` included; 28 min 44 s | 8357209, `signoff run --release` on the second `make signoff`'s database |

Release 1.0 (d13525a) had setup +14.1 ps, hold +8.1 ps, worst data slew 96.9 ps, clock skew 40.6 ps at SS and 27.9 ps at FF, and 33 of 101 clock nets with wire below M5 (`runs/make_signoff_v1_0.rst`).

## Release 1.1

Release 1.1 is commit 8357209. Its flow files are those of 66660a0; the commits between add only the hand-off models and the record of the run at 66660a0, documents, pictures and report excerpts, and empty `signoff/pending`. `make signoff` from a clean clone of 8357209 beside the locked limits rebuilt everything and passed, twice, and `signoff run signoff/pea_tile.toml --release -j 14` from the same clone judged the second run's database (`runs/make_signoff_v1_1.rst`). The commits after it up to 48f3b4f add records, documents, the whole-die DRC check and the clock skew trials, and change no step that `make signoff` runs. Release 1.0 is commit d13525a (`runs/make_signoff_v1_0.rst`). The exit criteria stand as follows:

| Exit criterion | Figure | State |
|---|---|---|
| 1. SIGNOFF PASS at both corners under the grade's derate and transition limits, hold met fresh and aged, in one `make signoff` from a clean clone | SIGNOFF PASS in each of two `make signoff` calls at 8357209 (29 passed) and in the release run on the second one's database; setup +13.6 ps, hold +6.0 ps, slew 0 pins over | met |
| 2. Clock-layer report: every clock net above the leaf level on M5 to M7 beyond pin access | all 101 nets, on the routed and the final database | met |
| 3. Sustained 5x5 tiles in 32 cycles or fewer, both fixed latencies met | 28 cycles; 5 and 5 cycles | met |
| 4. Hand-off views | abstract, four Liberty models and the pin file rebuilt equal to `handoff/` in the record and the release run; models within 0.00 ps; constraints within 0.1 ps | met |

## Release 1.2

Release 1.2 is commit f852058. It takes back the area and power that the first closure spent, with the RTL, the testbench, the outline and every limit unchanged: scan chains ordered by the clock tree's leaves, one round of tap re-sourcing in the scripted clock tree (`runs/clock_skew_trials.rst`), hold repair with fewer cells, and threshold-voltage recovery on the routed database after the timing ECO (`runs/vt_recovery.rst`).

One `make signoff` from a clean clone of f852058 beside the locked limits, with `build/` linked to a new empty folder, ended after 106 min with exit status 0 and **SIGNOFF PASS**, 29 passed, `lock` and `rebuilt` included. `signoff run signoff/pea_tile.toml --release -j 14` from the same clone then judged the same database: **SIGNOFF PASS**, 30 passed, `record` included (13 min 29 s). `make drc-full` on its GDS: DRC FULL PASS on 338 of 338 windows, with M1.S.4-5 (4 markers) accepted by its written reason and ACTIVE.LUP.1 not run (`runs/make_signoff_v1_2.rst`). The hand-off views in `handoff/` were built by a clean run at a9e38a0, whose final database has the same bytes as f852058's; that run failed `rebuilt` against the views committed before it, and its views were committed as f852058. The commits after f852058 add records and documents only. Every figure below comes from the run at f852058.

| Figure | Release 1.1 (8357209) | Release 1.2 target | Release 1.2 (f852058, `make signoff`) |
|---|---|---|---|
| Hold buffers in the final layout | 4,574 (3,009 on scan hops, 1,565 functional) | at most 1,000, at most 300 on scan hops | **675** (51 on scan hops, 624 functional), met |
| Standard cells in the final layout | 86,777; cell area 10,880.8 um2 | at most 84,000 | **83,117**; 10,644.8 um2, met |
| SLVT share of instances | 23.2% | at most 15% | **1.2%**, met |
| Leakage (`leakage_power_mw`) | 3.05 mW | at most 2.1 mW | **1.71 mW**, met |
| Power at the workload (`power_mw`) | 66.65 mW | lower, with its split | **63.45 mW**, met: SRAMs 42.92, combinational 12.88, sequential 4.22, clock network 3.44 (split by group in `runs/power_split.rst`) |
| Clock skew at FF (SS) | 28.6 ps (39.7 ps) | at most 25 ps (SS at most 40 ps) | **29.5 ps, missed** (39.9 ps at SS, met); insertion 142.5 to 203.5 ps at FF, 223.8 to 316.9 ps at SS |
| Setup / hold | +13.6 ps / +6.0 ps | no negative slack | +2.1 ps (`func_aged`, SS) / +6.1 ps (`func_aged`, FF) |
| Slew, data and clock | 87.3 ps; 58.8 ps at SS | 100 ps; 60 ps | 0 pins over in any mode and corner (`electrical`, 25 of 25); clock pins 53.1 ps at SS, 43.9 ps at FF |
| Port registers from the mean arrival | 15.5 ps (`clk`, SS) | 50 ps | 17.5 ps |
| Static IR drop at SS | 1.91% | at most 2.5% | 1.90% (12.0 mV, VSS) |
| Clock layers (exit criterion 2) | 101 of 101 | 101 of 101 | **101 of 101**, met (`clk_tap_44` routed again by the clock reroute) |
| Routing and DRC | 0 markers; sign-off DRC clean | the same | 0 router markers, 501.0 mm of wire; sign-off DRC passed on its 68 windows; whole die DRC FULL PASS |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | **SIGNOFF PASS** in `make signoff` (29 passed) and in `--release` (30 passed) |

Exit criteria on the run at f852058: 1. SIGNOFF PASS, every timing, slew and hold check at both corners, fresh and aged; 2. clock layers 101 of 101 on the final database; 3. 28 cycles for a 5x5 tile, fixed latencies 5 and 5; 4. abstract, four Liberty models and pin file rebuilt equal to `handoff/`, every model within 0.00 ps of the tile. All four met on the one run. The earlier run at abbc472 failed `rebuilt` alone; its record stays in `runs/make_signoff_v1_2.rst`.

## What is open

- Release 1.2 is signed off at f852058, but its FF clock skew target is missed (next item).
- Clock skew at FF is 29.5 ps against the plan's 25 ps (at SS it is 39.9 ps, within 40 ps). Four trials at the clock tree stage (`runs/clock_skew_trials.rst`) found one change that helped on estimates (32.4 to 29.1 ps), one round of tap re-sourcing, which the flow now runs; routed, the tree came out at 29.6 ps in the development run and 29.5 ps in the runs at abbc472 and f852058. What limits it is the spread of wire and load on the second-level branch nets, which sizing of branches, taps or gates does not reach. The latest FF arrival is 203.5 ps against the plan's 200 ps. Port registers sit within 17.5 ps of the mean, against the 50 ps limit that the targets come from.
- Of the clock reroute's own stops, only the one on router markers has been seen on a bad input (`tests/backend/clock_reroute_negative.sh`, run by hand on the development database, since the flow's database may have no net to route); the stops on a missed pin, on a net left below M5 and on a missing router report were not provoked, and the stage was tried on one net only (`runs/clock_reroute.rst`). Its pin-window strips repeat those of the clock pre-route.
- With both corners in one session, hold checks between `clk` and `clk_ctrl` read 60 to 130 ps too pessimistic in the repair stage and the ECO, so some hold cells answer no real miss (design review, DR-21). Five `scan_in` ports drive an HB4 directly, since the ports have no buffer of their own (DR-23).
- The whole-die DRC and `--release` ran on f852058's database in the same session as its `make signoff`; a second clean-clone `make signoff` at f852058 was not run, so that this release rests on one clean run (its final database has the same bytes as the run at a9e38a0's).

Other limits of what was done:

- The sign-off command checks DRC on a fifth of the die's 10 um windows, 68 of 338, drawn by a seed, in `--release` as well (its help, section decks). The project's own `make drc-full` runs the flow's KLayout deck on all 338 windows (`runs/drc_full.rst`) and stands in for the rest: it found no rule beyond a stock block's on release 1.1, on the 1.2 development database and on release 1.2's database (f852058). It does not run ACTIVE.LUP.1, whose 30 um reach exceeds its 1 um halo, so that rule is checked only on sign-off's 68 windows. It accepts M1.S.4-5 (4 markers in release 1.1, 7 on the development database, where the router's V1 via meets an AO31x2 cell's M1 pin) by a written reason: the sign-off command counts that rule among those that stock blocks break. It is not part of `make signoff`.
- The clock layers were closed by routing the clock nets above the leaf level first, with M2 to M4 closed to them beyond 0.3 um of their pins (`flow/clock_route.tcl`, `runs/clock_pre_route.rst`), and by routing again after the ECO any that the later routes moved (`flow/clock_reroute.tcl`). The pre-route adds 40 to 50 minutes to the route stage at 14 threads.
- The synthesis warnings that the freeze entry cites come from Yosys's own check after `read_slang`; the ORFS flow's reader never printed them.
- The SRAMs have typical views only, so their timing and power are estimates, and their leakage (1.29 mW at SS) is the same at every corner.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs `signoff run signoff/pea_tile.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks (unconstrained endpoints, unmatched constraints, macro legality, supply connections), `signoff run --early` on the placed database, the floorplan and scan target check and the project's own negative tests.

| Target | What it does |
|---|---|
| `make synth` | ORFS synthesis at SS |
| `make floorplan`, `make pdn`, `make global_place`, `make place` | the project's own OpenROAD stages, a database each |
| `make cts`, `make cts_repair`, `make global_route`, `make route`, `make eco`, `make clock_reroute`, `make vt_recover`, `make finish` | clock tree, repair with the scan chains ordered by the tree, routing (the clock nets above the leaf level first), the timing ECO on extracted wires, clock nets that the routes moved below M5 routed again alone, threshold-voltage recovery, fill and GDS |
| `make backend-checks` | clock layers, clock tree at SS and FF, SLVT share, pin order against `handoff/pea_tile.pins.csv`, and hold on the scan hops (`scan-crossings`), on the final database |
| `make backend-images` | pictures of the routed layout, the congestion map, the clock nets and the clock tree's latencies |
| `make grade-negative` | the grade set-up refusing every value that would loosen the kit or the grade |
| `make handoff-sdc`, `make handoff-check`, `make handoff-negative` | standalone constraints of each mode and corner, timed beside the mode files, and the same check refusing a loosened copy |
| `make backend-negative`, `make scan-negative`, `make reset-check` | the project's own checks, each also on a bad input |
| `make handoff` | GDS, netlist, parasitics, abstract LEF, Liberty models, pin file, per-mode constraints and manifest under `build/handoff/`, with the model check |
| `make handoff-model-check`, `make handoff-model-negative` | each Liberty model against the tile's own timing, and the same check refusing a shifted model |
| `make signoff` | the whole flow from a clean checkout and the hand-off, then `signoff run --record` and the project's own scripts, the power split included |
| `make power-split` | after `make signoff`: power by group at SS on the record run's workload activity, and leakage at SS, TT and FF |
| `make drc-full`, `make drc-full-negative` | after `make signoff`: the flow's KLayout deck on every 10 um window of the final GDS, judged against the rules that the record run counted as stock (about 40 minutes at 14 jobs), and the same check refusing an injected M3 width and a missing record run |

Each stage reruns only when the content of its inputs changes. `build/` holds every result and is never committed.

The project needs these tools on the machine: `signoff` (the sign-off command, 1.6d, which is the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys, Verilator, Icarus Verilog, KLayout and Python 3. The layout pictures (`make place-image`, `make backend-images`) also need `xvfb-run` from Debian's `xvfb` package, which CI does not use.
