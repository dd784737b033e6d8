One ``make signoff`` from a clean clone at 66660a0
=================================================

The run
-------

Commit 66660a0 adds a third batch to the clock pre-route and load splitting to the ECO's slew repair (``runs/clock_pre_route.rst``). It was cloned into a new folder beside the locked limits, ``build/`` was linked to a new empty folder, and ``make signoff`` ran once, with no other make call before or after it and no file changed while it ran. It rebuilt every stage from the committed files, built the hand-off views and checked them, ran ``signoff run signoff/pea_tile.toml --record``, and then the project's own scripts and their negative tests.

- Started 02:52 on 2026-12-21 and ended 07:02: 249 min 43 s of wall time on the 15-core host. Beside it ran one CI run (11.6 minutes, during placement and the clock tree) and one read of the routed database by the clock-layer report (about a minute, during the ECO).
- Back-end stage times (``build/flow/logs/backend_times.log``): clock tree 104 s, repair 599 s, global route 245 s, the three clock pre-route batches 401, 1,399 and 986 s, detailed route 2,264 s, ECO round 1 1,739 s, ECO round 2 393 s, fill and GDS 50 s.

The flow's own lines:

::

   global route: 0 congested edges
   global route: 72 pins over their slew limit
   clock pre-route, batch 0: 23 nets routed; 0 routed clock nets with wire below M5 beyond pin access
   clock pre-route, batch 1: 78 nets routed; 3 routed clock nets with wire below M5 beyond pin access: clk_centre, clk_tap_44, clk_tap_8
   clock pre-route, batch 2: 3 nets routed; 0 routed clock nets with wire below M5 beyond pin access
   detailed route: 0 violations
   round 1, routed: worst setup slack at slow 14.3 ps
   round 1, routed: worst hold slack at fast 7.9 ps
   round 1: 152 drivers over their slew limit, 135 of them to SLVT
   round 1: 15 loads of 6 nets over the slew target moved to new buffers
   eco round 1: 892 changed nets, 302 wires removed
   eco round 1 detailed route: 0 violations
   round 1, after eco: 0 pins over their slew limit
   round 2: 0 drivers over their slew limit, 0 of them to SLVT
   round 2: 0 loads of 0 nets over the slew target moved to new buffers
   eco round 2: 0 changed nets, 0 wires removed
   round 2, after eco: worst setup slack at slow 13.6 ps
   round 2, after eco: worst hold slack at fast 6.0 ps
   round 2, after eco: 0 pins over their slew limit

The first two pre-route batches left the same three nets as the trial on the clean rebuild's global route, and the third cleared them. The full route and both ECO rounds kept the clock wires: the clock-layer report passes on the routed and on the final database.

Sign-off
--------

The record run's last line:

::

   SIGNOFF FAIL pea_tile (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` compares the committed hand-off views with those that the run has just built. The pin file and the abstract were the same files, but the four Liberty models in ``handoff/`` were those of release 1.0's layout. 300 to 325 entries of each differed, such as the clock-to-output of ``match_valid`` at SS (419.2 ps committed, 414.2 ps built), beyond the check's 1%. The new tree and clock wires move every port's timing by a few ps. Every other check passed, ``lock`` included. The models, the manifest and the record of this run (``runs/signoff.csv``) were then committed (c4ed5ea), with no flow file changed.

A second clone, of c4ed5ea, beside the locked limits, then ran ``signoff run signoff/pea_tile.toml --release -j 8 --out build/signoff/release`` on the same build folder:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  drc          3 of 3 items passed, 1466 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pea_tile: 30 passed; not applicable: frozen, antenna, levels, faults

It ran from 06:44 to 07:21 (37 min), partly beside the end of the make call's own checks. Its ``record`` check compared its figures with the record committed from the make call's sign-off run and passed, and its DRC drew the same 68 windows.

Figures of the record run
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - Release 1.0 (one ``make signoff`` at release 1.0 (d13525a))
   * - Setup, worst (``func_aged``, SS)
     - +13.6 ps
     - +14.1 ps
   * - Hold, worst (``func_aged``, FF)
     - +6.0 ps
     - +8.1 ps
   * - Data slew, worst pin at SS
     - 87.3 ps, 0 pins over 100 ps
     - 96.9 ps
   * - Clock-pin slew, worst (TT)
     - 50.2 ps
     - 43.3 ps
   * - Port registers from the mean arrival (``func_aged``, SS)
     - 15.5 ps on ``clk``, 17.2 ps on ``clk_ctrl``
     - 16.4 ps, 17.2 ps
   * - Static drop at SS
     - 1.91% (VSS), 1.87% (VDD)
     - 1.91%, 1.87%
   * - Wire
     - 494,041 um, 0 router markers
     - 494,947 um
   * - Power on the workload
     - 66.65 mW
     - 66.66 mW
   * - DRC
     - 0 violations on 68 of 338 windows
     - 0 on 68 of 338
   * - Standard cells in the final layout
     - 86,777
     - 86,779

The project's own scripts
-------------------------

From the make log of the run:

::

   clock layers: 101 nets above the leaf level, all on M5 to M7 beyond pin access, PASS
   clock tree (slow): insertion delay 223.0 to 314.4 ps, skew 39.7 ps, PASS
   clock tree (fast): insertion delay 141.2 to 200.0 ps, skew 28.6 ps, PASS
   vt share: SLVT 23.2% of 86777 cells, at most 28.0%, PASS
   pin order: 365 signal pins (west 67, east 153, south 145, north 0), as in handoff/pea_tile.pins.csv, PASS
   scan crossings (func_aged, scan_en high): 6734 hops, 28 between clk and clk_ctrl, worst hold 6.0 ps (44.1 on a crossing), PASS
   XCHECK PASS: 624 cycles checked, no control output unknown after each reset
   SCAN PASS
   model check pea_tile_func_aged_ss.lib: 996 figures, worst difference 0.00 ps (ctrl_phase hold rise), within 1 ps, PASS

The other three models' checks passed alike. The scan-crossing report counts 3,764 hold buffers: 3,009 on scan hops and 755 on functional paths. Every negative test refused its bad input: the clock-layer, clock-tree, SLVT-share, pin-order, pin-file and scan-crossing reports, the reset check without a reset, and the scan flush with a cut chain, a chain ending on a synchronizer's first stage and a stopped clock. ``make`` ended with exit status 2, because its sign-off step failed on ``rebuilt``; every other target passed.

What failed or was not checked
------------------------------

- The record run failed ``rebuilt``, as above: the committed models predated the layout. No ``make signoff`` has yet run at a commit whose committed models are this layout's; the flow is deterministic at a fixed thread count (release 1.0's two full runs agreed to the last digit), so such a run is expected to repeat this database, but it has not been run.
- Clock skew at FF is 28.6 ps against the plan's 25 ps target; at SS it is 39.7 ps, inside the 40 ps target. The latest arrival at FF is 200.0 ps against the 200 ps target.
- Sign-off's DRC read 68 of the die's 338 windows of 10 um, drawn by its default seed. The other 270 windows of this layout were not checked.
- Synthesis, floorplan, power grid and placement were not timed one by one.
