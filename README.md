# Gokyo-PEA tile

Gokyo-PEA is a convolution and block-matching array tile for an automotive front-camera SoC, implemented flat as `pea_tile` on ASAP7 for 1.0 GHz at the SS corner with OCV and a 4% aging derate. It holds a 512 x 32 pixel strip of the image in eight SRAM banks (plus one for region-of-interest bits and one for 1,024 coefficients) and slides an 8 x 6 pixel window over it, while one coefficient a cycle goes to all 48 elements, each of which multiplies or takes an absolute difference and accumulates 24 bits. Results leave on the east edge, eight 16-bit values a beat, with the best block-match sum and its position. From release 1.3 the normalized results round to nearest, with halves up (tile interface, section Normalization), and from release 1.4 `pix_ready` is low from the first cycle of a core reset (tile interface, section Clocks and resets).

![Routed layout of release 1.4](runs/routed_layout_1_4.png)

The picture shows release 1.4's ECO database, drawn by `make eco2-images` on the build that the figures below come from (`final.odb` of the second ECO, md5 aa322d70…). The nine strip and ROI banks sit in the west, the coefficient bank east of them at mid-height, and the array and the east band fill the rest. Release 1.3's 1,101 new cells lie almost all at the drain's east edge (`runs/eco1_cells.png`). Release 1.4's six cells, five inverters from the core reset's synchronizer at the south-west corner of the array to an AND gate beside the `pix_ready` port on the west edge, are too small to show.

The specification is in `doc/`: the tile plan (`doc/plan.rst`, with the floorplan, clocking, the derivation of sizes and margins, and how a change after a release is made), the tile interface (`doc/interface.rst`), the design review (`doc/design_review.rst`) and the integration notes for the SoC (`doc/integration.rst`). `runs/` records the runs that decided something, and `runs/index.rst` lists them. Release 1.2's RTL, testbench and flow stages are unchanged since its release. Release 1.3 is a patch and a set of ECO stages on its final database (`eco/eco1/`), and release 1.4 a second patch and ECO on release 1.3's (`eco/eco2/`).

## Targets and results

These are release 1.4's figures. The ECO stages ran by make at 9169fe6 on a build folder whose release 1.3 database was rebuilt there with the same bytes as release 1.3's release run, and `make eco2-signoff` (`signoff run signoff/pea_tile_eco2.toml --record`, after `make eco2-handoff`) gave SIGNOFF PASS (30 passed). The targets are release 1.3's, with the ECO's own on top of the specification's limits. Release 1.3's table is in `runs/release_tables.rst`.

| Target | Limit | Release 1.4 | Run |
|---|---|---|---|
| Function | `pix_ready` low from edge 1 of a core reset, rounding to nearest, every directed case and the workload on RTL and on the ECO netlist | `bench` 15 of 15 on RTL (tile time 28, latencies 5 and 5 cycles), the core reset run with the stream at full rate across a reset; `gatesim` 24 of 24 on the ECO netlist, `equiv` 6 of 6 against the patched RTL's netlist | sign-off |
| The new test on release 1.3's RTL | fails | fails in the core reset run alone (`pix_ready high during the core reset`), the other 11 runs pass | `make eco2-bench-on-release` |
| Start cells moved, clock tree, pins, outline | 0, unchanged | 0 moved, `frozen` 6 of 6 | sign-off |
| Cells added by the ECO | at most 40 | 6 (0 removed, 0 resized), 8 nets rerouted | sign-off |
| Setup, every mode, at SS, TT and FF | no negative slack | +5.1 ps (`func_aged`, SS); `pix_ready` +229.3 ps | sign-off, `make eco2-paths` |
| Hold, every mode, fresh and aged | no negative slack | +6.1 ps (`func_aged` and `shift_aged`, FF) | sign-off |
| Hold buffers | at most 1,000 | 675, 51 of them on scan hops, as in release 1.3 | `make eco2-scan-crossings` |
| SLVT share / leakage at SS | at most 15% / at most 2.1 mW | 2.6% of 84,074 cells / 1.79 mW | `make eco2-vt-share`, sign-off |
| Clock nets above the leaf level on M5 to M7 | 101 of 101 | 101 of 101 | `make eco2-clock-layers` |
| Slew | 100 ps on data, 60 ps on clocks | 0 pins over in any mode and corner | sign-off |
| Port registers from the mean arrival | 50 ps (100 ps on `clk_ctrl`) | 17.5 ps | sign-off |
| Clock skew | 40 ps at SS, 25 ps at FF (tile plan, Clock tree) | 39.9 ps at SS, **29.5 ps at FF, missed** | `make eco2-clock-tree` |
| Static IR drop at SS | at most 2.5% per rail | 1.90% (12.0 mV) | sign-off |
| Power at SS on the workload | reported | 63.66 mW | sign-off |
| Routing | 0 router markers, no open net | 0 markers, 0 opens, 517.7 mm of wire | sign-off |
| DRC and LVS | no class of error beyond a stock block's | sign-off DRC on its 68 windows and LVS passed; whole die DRC FULL PASS on 338 of 338 windows, M1.S.4-5 (4 markers) accepted by its written reason and ACTIVE.LUP.1 not run | sign-off, `make eco2-drc-full` |
| Scan | chains flushed on the final netlist | 16 chains of 421 to 430 flops, SCAN PASS, scan hops hold by 6.1 ps or more | `make eco2-scan-check`, `make eco2-scan-crossings` |
| Hand-off views | rebuilt views equal to the committed ones, models within 1 ps of the tile | `rebuilt` 6 of 6, every model within 0.00 ps, constraints within 0.1 ps | `make eco2-handoff`, sign-off |
| Sign-off, and sign-off for release | SIGNOFF PASS | **SIGNOFF PASS**, 30 passed; `--release` on the same database **SIGNOFF PASS**, 31 passed, `record` included | sign-off |
| One `make signoff` from a clean clone, releases 1.2, 1.3 and 1.4 | SIGNOFF PASS for each, exit status 0 | at b837fac: SIGNOFF PASS for releases 1.2, 1.3 and 1.4 (29, 30 and 30 passed), exit status 0 in 5 h 07 min, all three databases the same bytes as before | `make signoff`, run record Release 1.4 ECO |

## Releases

The repository carries no tags, so each release is named by its commit.

- Release 1.0 is d13525a (run record, One `make signoff` from a clean clone at v1.0).
- Release 1.1 is 8357209 (run record, One `make signoff` from a clean clone at release 1.1).
- Release 1.2 is f852058 (run record, Clean-clone `make signoff` runs for release 1.2).
- Release 1.3, the rounding ECO on release 1.2, is 5d23f44 (run record, Release 1.3 ECO: rounding to nearest, section The release run at 5d23f44). Its table moved to `runs/release_tables.rst`.
- Release 1.4, the core-reset ECO on release 1.3, is b837fac (run record, Release 1.4 ECO: pix_ready in the core reset, section The clean-clone run at b837fac).

## What is closed and what is open

Release 1.4 is released at b837fac: one `make signoff` from a clean clone rebuilt releases 1.2, 1.3 and 1.4 with the same databases as before and gave SIGNOFF PASS for each, exit status 0. Release 1.4 closes the core reset fault of `pix_ready`: in release 1.3 and earlier the port still showed the ready register in the first cycle of a core reset, so a word offered then was taken at edge 2, the edge that resets the loader, and lost. The mask is made as an ECO of six cells, since a trial with the mask in the RTL and a new run put the gate on the reset tree's seventh level, 165 ps over the port budget, and the locked bench is release 1.2's. The ECO closed on its routed insertion without a repair, and its sign-off passed all 30 groups.

These stay open:

- Clock skew at FF is 29.5 ps against the plan's 25 ps (39.9 ps at SS, within 40 ps). Four trials at the clock tree stage (`runs/clock_skew_trials.rst`) found one change, now in the flow. What limits it is the spread of wire and load on the second-level branch nets. Port registers sit within 17.5 ps of the mean, against the 50 ps limit that the targets come from.
- With both corners in one session, hold checks between `clk` and `clk_ctrl` read 60 to 130 ps too pessimistic in the repair stage and the ECO, so some hold cells answer no real miss (design review, DR-21).
- Five `scan_in` ports drive an HB4 directly, since the ports have no buffer of their own (design review, DR-23).
- One scan chain grows from 422 to 430 registers from release 1.3 on, since all eight of its new registers sit in the drain's chain.
- Of the clock reroute's own stops, only the one on router markers has been seen on a bad input (`runs/clock_reroute.rst`).
- The sign-off bench runs six columns only. The new reset test also passed at eight columns on cases generated for it, outside sign-off.

Other limits of what was done:

- The sign-off command checks DRC on a fifth of the die's 10 um windows (68 of 338), in `--release` as well. `make drc-full`, `make eco1-drc-full` and `make eco2-drc-full` run the flow's KLayout deck on all 338 (`runs/drc_full.rst`), accept M1.S.4-5 by a written reason and do not run ACTIVE.LUP.1, whose 30 um reach exceeds their halo. They are not part of `make signoff`.
- The SRAMs have typical views only, so their timing and power are estimates, and their leakage (1.29 mW at SS) is the same at every corner.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs `signoff run signoff/pea_tile.toml --only lock,design,bench,coverage,mutants`, the same groups of the release 1.3 configuration on the patched copies (`make eco1-sources`), the patched bench against release 1.2's RTL (`eco/eco1/bench_on_release.sh`, which must see it fail on the rounding), the shift assertion on a damaged copy (`eco/eco1/shift_assertion_negative.sh`), the four-state reset check on the patched RTL (`make eco1-reset-check`), the same for release 1.4 (its configuration's groups on its patched copies, `make eco2-bench-on-release`, which must see the new bench fail on release 1.3's RTL in the core reset run, and `make eco2-reset-check`), the flow through global placement with its checks (unconstrained endpoints, unmatched constraints, macro legality, supply connections), `signoff run --early` on the placed database, the floorplan and scan target check and the project's own negative tests.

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
| `make signoff` | the whole flow from a clean checkout and the hand-off, then `signoff run --record` and the project's own scripts, the power split included, then the release 1.3 ECO, its hand-off and its sign-off (`make eco1-signoff`, `make eco1-checks`), then the same for release 1.4 (`make eco2-signoff`, `make eco2-checks`) |
| `make eco1`, `make eco1-handoff`, `make eco1-signoff`, `make eco1-checks` | release 1.3: the patched RTL synthesized with release 1.2's settings, the logic that changed cut out and put into release 1.2's final database, routed, repaired, clock nets rerouted, filled and streamed under `build/eco1/`; its views under `build/handoff_1_3/`; `signoff run signoff/pea_tile_eco1.toml --record`; and the project's own checks on the ECO database, the unrouted-net count's negative test among them |
| `make eco1-paths`, `make eco1-images`, `make eco1-drc-full` | release 1.3: the worst setup path through the new cells before and after the repair, pictures of the ECO database and of its new cells, and the whole-die DRC on the ECO's GDS (after `make eco1-signoff`) |
| `make eco2`, `make eco2-handoff`, `make eco2-signoff`, `make eco2-checks` | release 1.4: the patched RTL synthesized for the equivalence check, the AND gate and its inverter chain put into release 1.3's final database, routed, repaired, clock nets rerouted, filled and streamed under `build/eco2/` (release 1.3's repair and finish scripts with `ECO=eco2`); its views under `build/handoff_1_4/`; `signoff run signoff/pea_tile_eco2.toml --record`; and the project's own checks on its database |
| `make eco2-paths`, `make eco2-images`, `make eco2-drc-full` | release 1.4: the worst setup path through the new cells, pictures, and the whole-die DRC on its GDS (after `make eco2-signoff`) |
| `make power-split` | after `make signoff`: power by group at SS on the record run's workload activity, and leakage at SS, TT and FF |
| `make drc-full`, `make drc-full-negative` | after `make signoff`: the flow's KLayout deck on every 10 um window of the final GDS, judged against the rules that the record run counted as stock (about 40 minutes at 14 jobs), and the same check refusing an injected M3 width and a missing record run |

Each stage reruns only when the content of its inputs changes. `build/` holds every result and is never committed.

The project needs these tools on the machine: `signoff` (the sign-off command, 1.6d, which is the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys, Verilator, Icarus Verilog, KLayout and Python 3. The layout pictures (`make place-image`, `make backend-images`, `make eco1-images`, `make eco2-images`) also need `xvfb-run` from Debian's `xvfb` package and ImageMagick's `convert`, which CI does not use.
