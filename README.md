# Gokyo-PEA tile

Gokyo-PEA is a convolution and block-matching array tile for an automotive front-camera SoC. It keeps a 512 x 32 pixel strip of the image in eight SRAM banks (plus one for region-of-interest bits and one for 1,024 coefficients), slides an 8 x 6 pixel window over it, and runs one coefficient a cycle through all 48 elements, each of which multiplies or takes an absolute difference and accumulates 24 bits. Results leave on the east edge, eight 16-bit values a beat, with the best block-match sum and its position. The tile is implemented flat as `pea_tile` on ASAP7 for 1.0 GHz at the SS corner with OCV and a 4% aging derate.

![Routed layout](runs/routed_layout.png)

The picture is the final routed and filled database of the clean rebuild (`make finish`, then `make backend-images`): the nine strip and ROI banks in the west, the coefficient bank east of them at mid-height, and the array and east band filling the rest. The clock tree's latency picture is `runs/clock_tree.png`, the clock nets alone are `runs/clock_layout.png`, and the global route's congestion map is `runs/global_route_congestion.png`.

The specification is in `doc/`: the tile plan (`doc/plan.rst`, with the floorplan, clocking and the derivation of sizes and margins), the tile interface (`doc/interface.rst`, ports, registers, descriptors and every meeting of requests), the design review (`doc/design_review.rst`) and the integration notes for the SoC (`doc/integration.rst`). `runs/` records the runs that decided something.

The RTL is frozen at commit 99f30e8 (tile plan, section RTL freeze). The only change since then clears Yosys's conflicting-driver warnings in the window feed and the drain without changing the logic, which a formal equivalence check shows (`scripts/rtl_equiv.sh`). Synthesis repeats exactly: two runs give the same netlist of 74,441 instances.

## Targets and results

Figures name the commit whose files produced them and the run. Runs are listed in `runs/index.rst`. The figures below come from the clean rebuild (`runs/clean_rebuild.rst`): the flow rebuilt every stage into an empty build folder, up to detailed routing from the files of commit c2ee4d5 and the ECO and fill from those of 5450cc4, which differ only in the ECO script. Sign-off ran on that database at commit 8ec13aa, which adds the hand-off views, twice: `signoff run signoff/pea_tile.toml --record` (the command that `make signoff` runs, figures in `runs/signoff.csv`) and `signoff run signoff/pea_tile.toml --release`. Both end in **SIGNOFF PASS**. One `make signoff` from a clean clone of release 1.0 (d13525a) into an empty build folder then rebuilt everything in a single call and gave the same figures to the last digit, with SIGNOFF PASS in its record and in a release run on its database (`runs/make_signoff_v1_0.rst`).

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| 5x5 tile time, sustained | at most 32 cycles | 28 (`bench_tile_cycles`) | 8ec13aa, `signoff run` |
| Coefficient address to accumulate | at most 5 cycles | 5 (`bench_coef_latency`) | 8ec13aa, `signoff run` |
| Last accumulate to first beat and match beat | at most 7 cycles | 3 and 5; figure 5 (`bench_drain_latency`) | 8ec13aa, `signoff run` |
| Coverage | 90% of lines and branches | 100% lines, 98.8% branches | 8ec13aa, `signoff run` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 8ec13aa, `signoff run` |
| Instances | about 50,000 planned; COLUMNS 6 to 8 nearest it | 74,441 synthesized with COLUMNS = 6, 86,779 standard cells in the final layout | c2ee4d5 `make synth`, 5450cc4 `make vt-share` |
| Outline | 2:1, 50% starting utilization, die at most 33,600 um2 | die 259.2 x 129.6 um (33,592 um2) fixed since the freeze, core 254.88 x 125.28 um, 49.1% at the floorplan | c2ee4d5 `make floorplan`, 8ec13aa `signoff run` |
| Setup, every mode, SS and FF (and TT) | no negative slack | +14.1 ps (func_aged at SS) | 8ec13aa, `signoff run` |
| Hold, every mode, SS and FF (and TT) | no negative slack | +8.1 ps (func_aged at FF) | 8ec13aa, `signoff run` |
| Slew | 100 ps on data, 60 ps on clocks | 0 pins over in any mode and corner; worst data pin 96.9 ps at SS, worst clock pin 43.3 ps at TT | 8ec13aa, `signoff run` |
| Port skew at port registers | 50 ps (100 ps on clk_ctrl) | 16.4 ps at SS on clk, 17.2 ps on clk_ctrl (func_aged) | 8ec13aa, `signoff run` |
| Clock transition at every clock pin, SS and FF | 60 ps | 53.7 ps at SS, 44.1 ps at FF | 5450cc4, `make clock-tree` |
| Clock skew and insertion delay | 40 ps and 330 ps at SS, 25 ps and 200 ps at FF (tile plan, Clock tree) | **40.6 ps**, 222.8 to 315.5 ps (mean 291.6) at SS; **27.9 ps**, 141.5 to 199.8 ps (mean 183.1) at FF; SRAMs 8.3 ps early to 12.3 ps late; no delay buffers | 5450cc4, `make clock-tree` |
| Clock nets above the leaf level on M5 to M7 | no wire below M5 beyond pin access | **missed**: 33 of 101 nets, 0.1 to 6.6 um each; a trial of the clock pre-route that the flow now takes left 3 nets with 0.1 to 0.2 um after detailed routing and after both ECO rounds, which however left 2 data pins 0.2 and 0.3 ps over the slew limit; not yet run through sign-off | 5450cc4, `make clock-layers`; trial on the clean rebuild's global route (`runs/clock_pre_route.rst`) |
| Hold buffers | as few as the skew allows | 3,766 (6,186 in the first full pass), 3,009 of them on scan hops and 547 added by the ECO for the AXI inputs | 5450cc4, `make scan-crossings` |
| Static IR drop at SS | at most 2.5% per rail | 1.91% (12.1 mV, VSS), 1.87% (11.8 mV, VDD) | 8ec13aa, `signoff run` |
| DRC and LVS | no class of error beyond a stock block's | 0 violations on the 68 windows of 10 um that sign-off draws out of 338 (the release run draws the same); LVS clean | 8ec13aa, `signoff run` and `--release` |
| Routing | 0 router markers, M1 to M7 for signals | 0 markers, 495 mm of wire | 8ec13aa, `signoff run` |
| SLVT share | at most 28% of instances | 23.2% | 5450cc4, `make vt-share` |
| Scan | 16 balanced chains, flushed on the final netlist | 16 chains of 421 or 422 flops, SCAN PASS; scan hops hold by 8.1 ps or more at FF, the 28 between clk and clk_ctrl registers by 43.2 ps | 5450cc4, `make scan-check`, `make scan-crossings` |
| Hand-off views | rebuilt views equal to the committed ones; models within 1 ps of the tile | `rebuilt` passes (abstract, four Liberty models, pin file); every model within 0.00 ps; standalone constraints within 0.1 ps of the mode files | 8ec13aa, `signoff run`, `make handoff` |
| Power | reported | 66.7 mW on the workload (42.9 mW in the SRAMs) | 8ec13aa, `signoff run` |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks passed (frozen, antenna, levels, faults and record not applicable); with `--release` SIGNOFF PASS, 30 passed | 8ec13aa, `signoff run` |
| Sign-off in one `make signoff` from a clean clone | SIGNOFF PASS | **SIGNOFF PASS**, 28 passed (the clone lay where no locked limits are found, so `lock` did not apply); `--release` on its database from a clone beside the locked limits: SIGNOFF PASS, 30 passed, `lock` and `record` included; 186 min 46 s | d13525a (`v1.0`), `make signoff` and `signoff run --release` |

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its flow files are those of the clean rebuild above (the clock pre-route came after it), and the release run (`signoff run signoff/pea_tile.toml --release` at 8ec13aa) passed on its database. One `make signoff` from a clean clone of `v1.0` rebuilt the same database in a single call, and `signoff run --release` passed on it too (`runs/make_signoff_v1_0.rst`). Later commits route the clock nets above the leaf level first (`flow/clock_route.tcl`), so `make signoff` at the head of the history builds a different database, which no sign-off has judged yet; to rebuild release 1.0's database, check out `v1.0`. The exit criteria of release 1.0 stand as follows, the same in both runs:

| Exit criterion | Figure | State |
|---|---|---|
| 1. SIGNOFF PASS at both corners under the grade's derate and transition limits, hold met fresh and aged, in one `make signoff` from a clean clone | SIGNOFF PASS in the record and the release run, at 8ec13aa and again in one `make signoff` at `v1.0`; setup +14.1 ps, hold +8.1 ps, slew 0 pins over | met |
| 2. Clock-layer report: every clock net above the leaf level on M5 to M7 beyond pin access | 33 of 101 nets with 0.1 to 6.6 um below M5 | **missed**, pending |
| 3. Sustained 5x5 tiles in 32 cycles or fewer, both fixed latencies met | 28 cycles; 5 and 5 cycles | met |
| 4. Hand-off views | abstract, four Liberty models and the pin file rebuilt equal to `handoff/`; models within 0.00 ps; constraints within 0.1 ps | met |

## What is open

Sign-off passes, in the release run too, and `signoff/pending` holds no row of the sign-off command. Two of the project's own targets are missed on the same database:

- Clock layers: 33 of the 101 clock nets above the leaf level carry 0.1 to 6.6 um of wire on M2 to M4 beyond pin access, 25 of them taps. Their global-route guides lie on M5 to M7 apart from each pin's own gcell, and the detailed router leaves the guides for runs of up to 6.5 um on M3 and M4. The row stands in `signoff/pending`. Three attempts were made. The layer range and double spacing for these nets at global route left 102 of 853 nets in the first full pass. The scripted tree, with drivers at the centres of their loads and the gates placed as sinks, left 32 of 101. A trial that took the double spacing off the 33 failing nets and routed them again on this database left 18, but one of them then ran 12.8 um below M5, so it was not taken into the flow.
- A fourth attempt found the cause: routed with no other net at all, 29 of the 101 still leave M5 to M7, so the detailed router, which has no layer range for a net, takes M3 and M4 to save via stacks rather than for want of room. The route stage now routes these nets first, in two batches, with M2 to M4 closed to them beyond 0.3 um of their pins, and then every other net around them (`flow/clock_route.tcl`). In a trial on the clean rebuild's global route, 3 nets kept 0.1 to 0.2 um below M5 after the full detailed route and after the two ECO rounds, with 0 markers. The ECO then left two window-feed pins 0.2 and 0.3 ps over the 100 ps slew limit on the flow's extraction, where release 1.0 had none, and hold at FF was 5.9 ps against 7.8 (`runs/clock_pre_route.rst`). Sign-off and the release have not run with it: the ECO's slew repair needs mending first, and the next `make signoff` from a clean clone is the run that decides it.
- Clock skew at SS is 40.6 ps against the plan's 40 ps target (27.9 ps against 25 ps at FF). Both have margin against the sign-off limits that the targets were derived from: port registers sit within 16.4 ps of the mean, against 50 ps.

Other limits of what was done:

- The sign-off command checks DRC on a fifth of the die's 10 um windows, 68 of 338, drawn by a seed, and the release run draws the same windows. Three more draws of the DRC alone (`signoff run signoff/pea_tile.toml --only drc --seed N` for N = 1, 2 and 3, at 8ec13aa on the same database) passed too. Together the four draws covered 178 distinct windows of the 338 (each drawn window located by the centre of its clip's V1 shapes, read from the clips that the runs left in their build folders), so 160 windows have never been checked, and no run has covered every window. The sign-off command draws 36 windows or a fifth of them by design (its help, section decks), in `--release` as well; no own check of the whole die stands in yet.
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
