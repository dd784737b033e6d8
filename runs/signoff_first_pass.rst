First full pass to GDS and sign-off
===================================

The first run took the frozen RTL (commit 99f30e8) through every stage of the flow to a routed, filled GDS, and then ran ``signoff run signoff/pea_tile.toml --record`` on it at commit a8dbc87. The flow's stages ran from the files of commits 913c125 to b983579, which are the same as a8dbc87's for every file that a stage reads. The sign-off verdict was SIGNOFF FAIL, with 26 checks passed and two failed (clocks and electrical). Every miss is now in ``signoff/pending``.

Flow
----

.. list-table:: Stages, 8 threads (detailed routing and the ECO's routing 14)
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis (ORFS, SS)
     - 4.5 min
     - 74,441 instances (sign-off counts 74,431)
   * - Floorplan and power grid
     - 2 min
     - die 259.2 x 129.6 um, core 254.88 x 125.28 um
   * - Global placement, timing driven, with scan stitching and fan-out trees
     - 22 min
     - 16 chains of 421 or 422 flops
   * - Placement (repair, legalization)
     - 3 min
     - WNS -9.2 ps, TNS -69.8 ps, 80,869 cells, SLVT 24.6%
   * - Clock tree
     - 1.4 min
     - SRAM clocks tapped 20 to 60 ps before the flop mean (placement estimate)
   * - Repair after the tree
     - 19.8 min
     - setup -4.7 ps, hold +13.9 ps at SS and +14.6 ps at FF, 6,186 hold buffers
   * - Global route (padding, M2 0.5, M3 0.4)
     - 6.4 min
     - 0 congested edges, setup -33.6 ps, hold -0.7 ps
   * - Detailed route
     - 58 min
     - 18,064, 2,140, 1,377, 42, 7, 7 and 0 markers in seven passes
   * - ECO (extracted wires)
     - 38 min
     - setup +5.3 ps, hold +3.3 ps at SS and -0.1 ps at FF before, 5 hold buffers, routed again to 0 markers
   * - Fill and GDS
     - 1 min
     - 88,667 standard cells without taps and fill
   * - ``signoff run``, 11 cores
     - 36 min
     - SIGNOFF FAIL (clocks, electrical)

The ECO's first try crashed in detailed routing with 430 broken nets, because ``extract_parasitics`` had run in the same session and dropped the router's patches. Extraction now runs in a session of its own.

Sign-off
--------

.. list-table:: Verdict by class
   :header-rows: 1

   * - Class
     - Checks
     - Result
   * - Function
     - design, bench, coverage, mutants, gatesim
     - pass: 15 bench runs, 100% lines and 98.8% branches, 30 of 30 and 20 of 20 mutants, gate simulation of the synthesized and final netlists
   * - Logic
     - size, equiv, rtl, structure, crossings
     - pass
   * - Layout
     - placement, macros, grid, routing, power, ir
     - pass: utilization 56.1% after the tree and repair, 0 router markers, 69.4 mW, static drop 1.92% (12.1 mV) at SS
   * - Decks
     - drc, lvs
     - pass: 0 markers outside the rules that stock blocks also break (46,751 such markers, not judged), on 68 of 338 windows
   * - Timing
     - corners, parasitics, slack, sdc, constrained, exceptions
     - pass: worst setup +5.3 ps (func_aged, SS), worst hold +5.6 ps (func_aged, FF), 59,136 timed endpoints
   * - Timing
     - clocks
     - fail: port skew 53.3 ps against 50 ps at SS (23 of 360 port registers), one flop clock pin at 138 ps against 60 ps at TT
   * - Timing
     - electrical
     - fail: 603 pins over the 100 ps slew limit at SS, worst 387 ps in the window feed
   * - Project
     - lock, goals
     - pass: tile time 28 cycles, coefficient latency 5, drain latency 5

The worst setup path runs from the core reset synchronizer to the array's row-control registers along a chain of repair buffers (``runs/worst_setup_path.rpt``). The worst hold path is a scan hop between two ROI stream registers (``runs/worst_hold_path.rpt``).

The project's own scripts on the same database:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - Clock layers (``make clock-layers``)
     - fail: 102 of 853 nets above the leaf level have 0.1 to 8.3 um of wire below M5 beyond pin access
   * - Clock tree at SS and FF (``make clock-tree``)
     - fail: 43 pins over 60 ps at SS and 31 at FF, worst 182 ps; skew 124 ps, insertion delay 266 to 449 ps at SS; SRAM clocks 18 ps early to 9 ps late
   * - SLVT share (``make vt-share``)
     - pass: 22.6% of 88,667 cells
   * - Pin order (``make pin-order``)
     - pass: 365 signal pins
   * - Scan shift on the final netlist (``make scan-check``)
     - pass: 16 chains, 6,749 flops
   * - Four-state reset check (``make reset-check``)
     - pass
   * - Negative tests (``make backend-negative``, ``make scan-negative``, reset check)
     - every check refused its bad input

Pictures: ``runs/routed_layout.png`` (final database) and ``runs/global_route_congestion.png`` (the global route's congestion map, drawn again with the stage's settings). The congestion is highest in the loader band between the two macro rows.

What failed and why
-------------------

The slew misses sit on window-feed nets whose routes came out longer than their placement estimate. ``repair_design`` runs only at placement, so nothing caught them. The ECO stage now runs ``repair_clock_nets`` and ``repair_design`` on extracted parasitics before the timing repair.

The clock misses come from the tree builder. Its register tree has upper-level nets that reach ten leaf buffers across the array with no buffer between, which gives the 140 to 180 ps transitions at the leaf buffers' inputs. It balances the east band's output registers about 50 ps early. The hand-built trunk and H-tree of the plan would address both, and are not built.

Second sign-off run, after the slew ECO
---------------------------------------

The ECO stage with ``repair_clock_nets`` and ``repair_design`` (commit 785b7d7) ran again on the same routed database. ``repair_design`` found 1,264 slew misses on extracted wires, resized 791 cells and put in 1,033 buffers. Legalizing them moved enough neighbours that 7,428 nets lost their wires, and the ECO's routing started at 13,000 markers and reached 0 in seven passes (45 minutes). Sign-off then ran at commit db23dc2 on that database, on 14 cores in 27 minutes.

.. list-table:: The two sign-off runs
   :header-rows: 1

   * - Figure
     - a8dbc87, timing ECO only
     - db23dc2, slew and timing ECO
   * - Verdict
     - SIGNOFF FAIL (clocks, electrical)
     - SIGNOFF OPEN (clocks, electrical, both pending)
   * - Pins over 100 ps at SS / TT / FF
     - 603 / 88 / 47 (worst 387 ps)
     - 198 / 64 / 49 (worst 282 ps)
   * - Worst setup (func_aged, SS)
     - +5.3 ps
     - +3.7 ps
   * - Worst hold (func_aged, FF)
     - +5.6 ps
     - +3.8 ps
   * - Port skew at SS
     - 53.3 ps
     - 53.3 ps
   * - Flop clock pin slew at TT
     - 138 ps
     - 141 ps
   * - Standard cells, utilization
     - 88,667, 56.1%
     - 89,700, 56.4%
   * - Static drop at SS
     - 1.92%
     - 1.92%
   * - Clock pins over 60 ps (own report, SS / FF)
     - 43 / 31
     - 45 / 31

``repair_design`` estimates every net that it changes by wire load, since extracted parasitics cover only the nets as they were, so part of each repair falls short on the real wire. ``repair_clock_nets`` treats only the wire from the clock port to the first buffer, and changed nothing of the tree's transitions. DRC, LVS, routing, IR drop and every slack check still pass. The worst paths above and the pictures are from the first run.

Not run: sign-off with ``--release``, and the DRC deck on the die's other 270 windows.
