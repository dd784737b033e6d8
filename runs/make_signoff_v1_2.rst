Clean-clone ``make signoff`` runs for release 1.2
=================================================

Release 1.2 takes back the area and power that the first closure spent, with the RTL, the testbench, the outline and every limit unchanged. The scan chains are ordered by the clock tree's leaves, the scripted clock tree has one round of tap re-sourcing (``runs/clock_skew_trials.rst``), hold is repaired with fewer cells, and a threshold-voltage recovery stage runs on the routed database after the timing ECO (``runs/vt_recovery.rst``). Release 1.2 is commit f852058, and the run at that commit below is its sign-off. A second clean-clone run at da52dc8 repeated it.

Release 1.2: the run at f852058
-------------------------------

Commit f852058 was cloned into a new folder beside the locked limits, ``build/`` was linked to a new empty folder, and ``make signoff`` ran once, with no other make call before it and no file of the clone changed while it ran. It started at 11:26 on 2026-12-22 and ended at 13:12 (106 min) with exit status 0. Its record run ended::

   SIGNOFF PASS pea_tile: 29 passed; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` passed 6 of 6: the abstract, the pin file and the four Liberty models that it rebuilt equal the ones committed at f852058. Those came from the run at a9e38a0 below, and this run built the same final database: ``final.odb`` has the same bytes in both (sha1 72781f6e…); the GDS files differ in bytes only (the writer stamps the date). The stages from the clock tree to the third clock pre-route batch also have the same bytes as those of the earlier development runs, on another machine.

Back-end stage times: clock tree 49 s, repair 153 s, global route 124 s, clock pre-route batches 127, 403 and 282 s, detailed route 792 s, ECO rounds 636 and 560 s, clock reroute 61 s, recovery 232 s, fill and GDS 25 s.

The flow's lines::

   synthesized cells: 74441
   global route: 0 congested edges after the repair
   detailed route: 0 violations
   round 2, after eco: worst setup slack at slow 17.5 ps
   round 2, after eco: worst hold slack at fast 5.6 ps
   round 2, after eco: 0 pins over their slew limit
   clock reroute: clk_tap_44 routed again, on every pin and with 0 router markers
   clock reroute: all 101 clock nets above the leaf level on M5-M7 beyond pin access
   clock reroute check (before): clk_tap_44 9 violations in its region
   clock reroute check (after): clk_tap_44 9 violations in its region
   vt recovery: SLVT share 24.3% before, 1.2% after
   vt recovery: leakage at SS 2.910 mW before, 1.670 mW after
   vt recovery: worst setup at SS 17.5 ps before, 2.1 ps after
   vt recovery: worst hold at FF 5.6 ps before, 6.1 ps after

The project's own scripts, run by the same ``make signoff`` on the final database, all passed, and each negative test refused its bad input::

   clock layers: 101 nets above the leaf level, all on M5 to M7 beyond pin access, PASS
   clock tree (slow): insertion delay 223.8 to 316.9 ps, skew 39.9 ps, PASS
   clock tree (fast): insertion delay 142.5 to 203.5 ps, skew 29.5 ps, PASS
   vt share: SLVT 1.2% of 83117 cells, at most 28.0%, PASS
   pin order: 365 signal pins (west 67, east 153, south 145, north 0), as in handoff/pea_tile.pins.csv, PASS
   scan crossings (func_aged, scan_en high): 6734 hops, 12 between clk and clk_ctrl, worst hold 6.1 ps (66.4 on a crossing), PASS
   XCHECK PASS: 624 cycles checked, no control output unknown after each reset
   SCAN PASS
   SCAN NEGATIVE PASS: the cut chain, the first stage at a chain's end and the stopped clock were found
   power split: 63.454 mW at SS on the workload (48.954 from Liberty, 14.500 SRAM allowance), leakage 1.708 mW at SS, 1.333 at TT, 1.315 at FF, SLVT 1.2% of 83117 cells

The scan-crossing report counts 675 hold buffers, 51 on scan hops and 624 on functional paths. Worst clock-pin transition 53.1 ps at SS and 43.9 ps at FF; no delay buffer in the tree. Sign-off's figures: static drop 1.90% (12.0 mV, VSS) and 1.85% (VDD); port registers within 17.5 ps of the mean; 501.0 mm of wire. ``runs/signoff.csv`` is this run's record.

The release's own targets, set on top of the specification's limits, and release 1.1's figures beside this run's:

.. list-table:: Release 1.1 and release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.1 (8357209)
     - Release 1.2 target
     - Release 1.2 (f852058, ``make signoff``)
   * - Hold buffers in the final layout
     - 4,574 (3,009 on scan hops, 1,565 functional)
     - at most 1,000, at most 300 on scan hops
     - **675** (51 on scan hops, 624 functional), met
   * - Standard cells in the final layout
     - 86,777; cell area 10,880.8 um2
     - at most 84,000
     - **83,117**; 10,644.8 um2, met
   * - SLVT share of instances
     - 23.2%
     - at most 15%
     - **1.2%**, met
   * - Leakage (``leakage_power_mw``)
     - 3.05 mW
     - at most 2.1 mW
     - **1.71 mW**, met
   * - Power at the workload (``power_mw``)
     - 66.65 mW
     - lower, with its split
     - **63.45 mW**, met: SRAMs 42.92, combinational 12.88, sequential 4.22, clock network 3.44 (split by group in ``runs/power_split.rst``)
   * - Clock skew at FF (SS)
     - 28.6 ps (39.7 ps)
     - at most 25 ps (SS at most 40 ps)
     - **29.5 ps, missed** (39.9 ps at SS, met); insertion 142.5 to 203.5 ps at FF, 223.8 to 316.9 ps at SS
   * - Setup / hold
     - +13.6 ps / +6.0 ps
     - no negative slack
     - +2.1 ps (``func_aged``, SS) / +6.1 ps (``func_aged``, FF)
   * - Slew, data and clock
     - 87.3 ps; 58.8 ps at SS
     - 100 ps; 60 ps
     - 0 pins over in any mode and corner (``electrical``, 25 of 25); clock pins 53.1 ps at SS, 43.9 ps at FF
   * - Port registers from the mean arrival
     - 15.5 ps (``clk``, SS)
     - 50 ps
     - 17.5 ps
   * - Static IR drop at SS
     - 1.91%
     - at most 2.5%
     - 1.90% (12.0 mV, VSS)
   * - Clock layers (exit criterion 2)
     - 101 of 101
     - 101 of 101
     - **101 of 101**, met (``clk_tap_44`` routed again by the clock reroute)
   * - Routing and DRC
     - 0 markers; sign-off DRC clean
     - the same
     - 0 router markers, 501.0 mm of wire; sign-off DRC passed on its 68 windows; whole die DRC FULL PASS
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
     - **SIGNOFF PASS** in ``make signoff`` (29 passed) and in ``--release`` (30 passed)

The four exit criteria hold on this one run: SIGNOFF PASS with every timing, slew and hold check at both corners, fresh and aged, clock layers 101 of 101 on the final database, 28 cycles for a 5x5 tile with fixed latencies of 5 and 5 cycles, and the abstract, four Liberty models and pin file rebuilt equal to ``handoff/``, every model within 0.00 ps of the tile.

Release run and whole-die DRC on that database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the same clone and build folder, ``signoff run signoff/pea_tile.toml --release -j 14 --out build/signoff/release`` ran from 14:18 to 14:32 (13 min 29 s) and ended::

   SIGNOFF PASS pea_tile: 30 passed; not applicable: frozen, antenna, levels, faults

Beside it, ``make drc-full`` on the same ``final.gds`` (14:18 to 14:39) ended ``DRC FULL PASS: 338 of 338 windows, no rule beyond a stock block's (1 rule not run)``: 210,515 markers in 18 rules, 17 of them stock by the record run, and M1.S.4-5 (4 markers in 4 windows) accepted by its written reason. ACTIVE.LUP.1 was not run (its 30 um reach exceeds the 1 um halo); it is checked only on sign-off's 68 windows.

Second run at da52dc8
---------------------

Commit da52dc8 adds only records and documents to f852058, so the flow files, constraints, RTL and hand-off views are release 1.2's. It was cloned into a new folder beside the locked limits, ``build/`` was linked to a new empty folder, and ``make signoff`` ran once, with no other make call before it. It started at 18:10 on 2026-12-22 and ended at 20:12 (about 122 min) with exit status 0. The record run ended::

   SIGNOFF PASS pea_tile: 29 passed; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` passed 6 of 6 and ``lock`` 3 of 3, and the record run wrote ``runs/signoff.csv`` unchanged. Its ``final.odb`` has the sha1 72781f6e1867e5157bd9e7353a31b57e1d2b8a15, which is that of the runs at f852058 and a9e38a0. Every flow line and every line of the project's own scripts quoted above for f852058 came out the same, the hand-off model and constraint checks passed (every model within 0.00 ps, every mode and corner within 0.1 ps), and each negative test refused its bad input. The record run's figures::

   figures: bench_coef_latency=5 bench_drain_latency=5 bench_tile_cycles=28 synth_cells=74431 die_area_um2=33592
     core_area_um2=31931 cell_area_um2=10645 wire_length_um=5.0105e+05 power_mw=63.454 period_ns=1
     setup_slack_ns=0.002054 hold_slack_ns=0.006115 timed_endpoints=59136 exceptions=7 excepted_endpoints=2888
     max_delays_ns=11

Back-end stage times: clock tree 50 s, repair 171 s, global route 121 s, clock pre-route batches 134, 408 and 319 s, detailed route 1,039 s, ECO rounds 733 and 679 s, clock reroute 63 s, recovery 304 s, fill and GDS 28 s.

.. list-table:: The two clean-clone runs of release 1.2
   :header-rows: 1

   * - Figure
     - f852058
     - da52dc8
   * - Sign-off
     - SIGNOFF PASS, 29 passed, exit status 0
     - SIGNOFF PASS, 29 passed, exit status 0
   * - Setup (``func_aged``, SS) and hold (``func_aged``, FF)
     - +2.054 ps; +6.115 ps
     - +2.054 ps; +6.115 ps
   * - Power and leakage at SS on the workload
     - 63.454 mW; 1.708 mW
     - 63.454 mW; 1.708 mW
   * - Standard cells, SLVT share
     - 83,117; 1.2%
     - 83,117; 1.2%
   * - Clock skew at FF and SS
     - 29.5 ps; 39.9 ps
     - 29.5 ps; 39.9 ps
   * - sha1 of ``final.odb``
     - 72781f6e…
     - 72781f6e…

Release 1.2 had rested on one clean-clone ``make signoff``. This run is the second, and it built the same database with the same figures, so that item is closed.

``signoff run --release`` and ``make drc-full`` were not repeated on this database, since they had judged the same bytes at f852058. ``make backend-images`` ran afterwards on the same build folder. Every stage's checksum list matched its inputs, so no stage was rebuilt, and it drew the routed layout, the clock nets, the clock tree's latencies and the congestion map of a global route on the run's ``global_route.odb``. Those pictures in ``runs/``, reduced to 256 colours, and the worst setup and hold path excerpts (``runs/worst_setup_path.rpt``, ``runs/worst_hold_path.rpt``) come from this run.

The run at a9e38a0
------------------

One ``make signoff`` from a clean clone at a9e38a0 into a new empty folder ran from 09:50 to 11:37 (107 min) on this machine and ended with exit status 2 and ``SIGNOFF FAIL pea_tile (not signed off): 28 passed; failed: rebuilt``: its Liberty models differ from those then committed, which came from the run at abbc472 below, before the repair stage was made to repeat. Every other check and every own script passed with the figures above, and its ``runs/signoff.csv`` equals the one at f852058. Its hand-off views were committed as f852058 (only ``handoff/`` changed), so that a clean run at that commit could compare its rebuilt views with them.

Earlier run at abbc472
----------------------

Commit abbc472 was cloned into a new folder beside the locked limits, ``build/`` was linked to a new empty folder, and ``make signoff`` ran once, with no other make call before or after it and no file of the clone changed while it ran. Its hand-off models were those of the development database with the clock reroute (``runs/clock_reroute.rst``). It started at 02:34 on 2026-12-22 and ended at 06:50 (256 min), with exit status 2 (make's status for the failed recipe, which the sign-off verdict sets). Beside it ran, at lower priority, the development build's sign-off and whole-die DRC, the clock reroute's review and trials, and the repair-stage runs described below.

Back-end stage times (``build/flow/logs/backend_times.log``): clock tree 139 s, repair 409 s, global route 283 s, the three clock pre-route batches 361, 1,324 and 901 s, detailed route 2,288 s, ECO rounds 1,569 and 1,278 s, clock reroute 100 s, recovery 423 s, fill and GDS 55 s.

The flow's lines:

::

   synthesized cells: 74441
   global route: 0 congested edges
   clock pre-route, batch 1: 78 nets routed; 2 routed clock nets with wire below M5 beyond pin access: clk_centre, clk_tap_44
   clock pre-route, batch 2: 2 nets routed; 0 routed clock nets with wire below M5 beyond pin access
   detailed route: 0 violations
   round 2, after eco: worst setup slack at slow 19.6 ps
   round 2, after eco: worst hold slack at fast 5.5 ps
   clock reroute: 1 of 101 clock nets with wire below M5 beyond pin access: clk_tap_44
   clock reroute: 1 nets routed again, 0 violations; all 101 clock nets above the leaf level on M5-M7 beyond pin access
   vt recovery: SLVT share 24.3% before, 1.2% after
   vt recovery: leakage at SS 2.910 mW before, 1.670 mW after
   vt recovery: worst setup at SS 19.6 ps before, 2.0 ps after

As in the development run, the full detailed route moved ``clk_tap_44`` below M5 (1.2 um here, 4.4 um there), and the clock reroute routed it again. The router's own check, run afterwards on this run's databases with the revised stage's check script, counted 5 violations in the net's region before the reroute and 5 after, all of them on ``drain_clk`` on M3.

Sign-off
~~~~~~~~

The record run's last line:

::

   SIGNOFF FAIL pea_tile (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

Every check passed but ``rebuilt``, which failed on the four Liberty models (the abstract and the pin file equal the committed ones):

::

   FAIL  rebuilt      2 of 6 items passed, 1 s
           fail handoff/pea_tile_func_aged_ff.lib: 98 entries differ from build/handoff/pea_tile_func_aged_ff.lib: pea_tile/irq/capacitance (2.3242 against 2.5958), pea_tile/s_axi_arready/timing/cell_rise/values (218.86262 against 225.13404), ...
           fail handoff/pea_tile_func_aged_ss.lib: 111 entries differ ...
           fail handoff/pea_tile_func_ff.lib: 97 entries differ ...
           fail handoff/pea_tile_func_ss.lib: 114 entries differ ...

Why the models moved
~~~~~~~~~~~~~~~~~~~~

The committed models came from the development run, whose repair stage had run on the same ``cts.odb`` (the synthesis, floorplan, placement and clock tree databases of this run are byte-identical to that build's). This run's ``route.odb`` differs from the development run's, and so do the extracted boundary paths: the clock-to-output of ``s_axi_arready`` moved by 6.3 ps and the capacitance given for ``irq`` by 0.27 fF, beyond the 1% or 0.5 ps that the check allows.

The repair stage did not repeat. Three runs on one ``cts.odb`` (the development run's, a rerun in its build and a scratch run) wrote three different databases, with the same cells at the same places but about 40 to 80 of the buffers that ``repair_design`` adds on long wires under other names. Checkpoints after each step of two scratch runs showed the first difference right after the scan order: the databases held the same cells and nets, but not in the same order. ``flow/scan_order.tcl`` removed its unloaded repeaters in the order of ``lsort -unique`` on their database handles, which are memory addresses and change from run to run, so the freed entries were reused in another order, and every later step numbered and visited its cells and nets differently. Release 1.1 had no such step. The repeaters now go in name order, and two runs of the repair stage with that change wrote byte-identical databases (commit 4490510). The layout of a run with it differs from this one, so its models are not this run's either.

The project's own scripts
~~~~~~~~~~~~~~~~~~~~~~~~~

The record run wrote ``runs/signoff.csv`` (16 figures). ``make signoff`` then ran the project's own scripts on the final database, and every one passed:

::

   clock layers: 101 nets above the leaf level, all on M5 to M7 beyond pin access, PASS
   clock tree (slow): insertion delay 223.8 to 317.0 ps, skew 39.9 ps, PASS
   clock tree (fast): insertion delay 142.5 to 203.5 ps, skew 29.5 ps, PASS
   vt share: SLVT 1.2% of 83123 cells, at most 28.0%, PASS
   pin order: 365 signal pins (west 67, east 153, south 145, north 0), as in handoff/pea_tile.pins.csv, PASS
   scan crossings (func_aged, scan_en high): 6734 hops, 12 between clk and clk_ctrl, worst hold 5.8 ps (66.9 on a crossing), PASS
   XCHECK PASS: 624 cycles checked, no control output unknown after each reset
   scan shift: 908 cycles at 10 ns, 0 chains failed
   SCAN PASS
   SCAN NEGATIVE PASS: the cut chain, the first stage at a chain's end and the stopped clock were found
   power split: 63.460 mW at SS on the workload (48.960 from Liberty, 14.500 SRAM allowance), leakage 1.708 mW at SS, 1.333 at TT, 1.315 at FF, SLVT 1.2% of 83123 cells

Each negative test refused its bad input. The scan-crossing report counts 675 hold buffers, 51 on scan hops and 624 on functional paths. The clock tree reports give the worst clock-pin transition as 53.1 ps at SS and 43.9 ps at FF, and no delay buffer in the tree.

.. list-table:: Release 1.1 and this run
   :header-rows: 1

   * - Figure
     - Release 1.1 (8357209)
     - Run at abbc472
   * - Hold buffers
     - 4,574 (3,009 on scan hops)
     - 675 (51 on scan hops)
   * - Standard cells, cell area
     - 86,777; 10,880.8 um2
     - 83,123; 10,645.5 um2
   * - SLVT share
     - 23.2%
     - 1.2%
   * - Power and leakage at SS on the workload
     - 66.65 mW; 3.05 mW
     - 63.46 mW; 1.71 mW
   * - Clock skew at FF and SS
     - 28.6 ps; 39.7 ps
     - 29.5 ps; 39.9 ps
   * - Setup and hold (``func_aged``)
     - +13.6 ps at SS; +6.0 ps at FF
     - +2.0 ps at SS; +5.8 ps at FF
   * - Static IR drop at SS
     - 1.91%
     - 1.90%

Whole-die DRC
~~~~~~~~~~~~~

``make drc-full`` has not run on this database. On the development database with the clock reroute (the same flow up to the repair stage's numbering), ``scripts/drc_full.py`` with the flow's deck on all 338 windows gave ``DRC FULL PASS: 338 of 338 windows, no rule beyond a stock block's (1 rule not run)``: 210,621 markers in 18 rules, 17 of them stock by that build's record run and M1.S.4-5 (7 markers) accepted by its written reason. It took 128 min at 4 jobs and the lowest priority.

Not run
~~~~~~~

``signoff run --release`` was not started, since the record run had failed. The files of this run (hand-off views, manifest and ``runs/signoff.csv``) are committed as the latest results, not as a release.
