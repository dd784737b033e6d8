One ``make signoff`` from a clean clone for release 1.2
=======================================================

The run
-------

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
--------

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
--------------------

The committed models came from the development run, whose repair stage had run on the same ``cts.odb`` (the synthesis, floorplan, placement and clock tree databases of this run are byte-identical to that build's). This run's ``route.odb`` differs from the development run's, and so do the extracted boundary paths: the clock-to-output of ``s_axi_arready`` moved by 6.3 ps and the capacitance given for ``irq`` by 0.27 fF, beyond the 1% or 0.5 ps that the check allows.

The repair stage did not repeat. Three runs on one ``cts.odb`` (the development run's, a rerun in its build and a scratch run) wrote three different databases, with the same cells at the same places but about 40 to 80 of the buffers that ``repair_design`` adds on long wires under other names. Checkpoints after each step of two scratch runs showed the first difference right after the scan order: the databases held the same cells and nets, but not in the same order. ``flow/scan_order.tcl`` removed its unloaded repeaters in the order of ``lsort -unique`` on their database handles, which are memory addresses and change from run to run, so the freed entries were reused in another order, and every later step numbered and visited its cells and nets differently. Release 1.1 had no such step. The repeaters now go in name order, and two runs of the repair stage with that change wrote byte-identical databases (commit 4490510). The layout of a run with it differs from this one, so its models are not this run's either.

The project's own scripts
-------------------------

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
-------------

``make drc-full`` has not run on this database. On the development database with the clock reroute (the same flow up to the repair stage's numbering), ``scripts/drc_full.py`` with the flow's deck on all 338 windows gave ``DRC FULL PASS: 338 of 338 windows, no rule beyond a stock block's (1 rule not run)``: 210,621 markers in 18 rules, 17 of them stock by that build's record run and M1.S.4-5 (7 markers) accepted by its written reason. It took 128 min at 4 jobs and the lowest priority.

Not run
-------

``signoff run --release`` was not started, since the record run had failed. The files of this run (hand-off views, manifest and ``runs/signoff.csv``) are committed as the latest results, not as a release.
