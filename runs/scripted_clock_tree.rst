Scripted clock tree, slew repair at global route, and sign-off
=============================================================

This run rebuilt the tile from synthesis with the clock tree built by our own script, the core reset synchronizer placed among its loads, slew repair after the tree and on the global route estimate, and the outline fixed since the RTL freeze. The RTL differs from the frozen netlist only in the cleanup of the window feed's loop variables and the drain's function locals, which synthesizes to the same 74,441 instances. The flow's stages ran from the files of commit fecad6d, sign-off ran on that database (run 1), and the ECO stage then ran again from the same routed database with three fixes, followed by a second sign-off (run 2, commit RUN2_COMMIT).

Flow
----

.. list-table:: Stages, 8 threads (detailed routing and the ECO's routing 14)
   :header-rows: 1

   * - Stage
     - Time
     - Result (``func_aged``, SS unless noted)
   * - Synthesis
     - 2 min
     - 74,441 instances, identical to the frozen RTL's
   * - Global placement and placement
     - 25 min
     - WNS -9.2 ps, TNS -69.8 ps. The core reset path to ``row_control[0].move_q``, the worst path of the first full pass, has +151.7 ps.
   * - Clock tree (script)
     - 2 min
     - registers 302.4 to 345.1 ps (mean 319.0), SRAMs 308.2 to 334.7 ps (placement estimate)
   * - Repair after the tree
     - 11.4 min
     - setup from -34.1 to +20.3 ps, hold from -107.2 to +14.6 ps, 4,028 hold buffers
   * - Global route, slew repair, second global route
     - 4.2 min
     - 0 congested edges, setup -15.5 ps, slew misses from 72 to 23 pins (42 cells added)
   * - Detailed route
     - 35 min
     - 17,722, 2,367, 1,470, 36, 1 and 0 markers
   * - ECO (run 1)
     - 15 min
     - extracted before: setup +14.8 ps, hold +23.0 ps (SS) and +8.8 ps (FF). 197 slew buffers, 0 markers after.
   * - Fill and GDS
     - 1 min
     -

The global route now repairs slew on its own estimate and then routes the whole netlist again. The incremental route that the repair would normally use stops with GRT-0228, an edge usage of 65,534. The cause is in the router: its 2D rip-up refunds a net with a non-default rule by a different amount than it charged, so the count wraps below zero, and the upper clock nets carry such a rule. A second full route took 2 minutes and changed setup by 0.0 ps.

Clock tree
----------

.. list-table:: Clock tree on extracted wires, ``func_aged`` (``scripts/clock_tree_report.tcl``)
   :header-rows: 1

   * - Figure
     - First full pass (db23dc2)
     - This run, SS
     - This run, FF
   * - Skew over the registers on ``clk``
     - 124 ps
     - 39.4 ps
     - 27.5 ps
   * - Insertion delay, least to most (mean)
     - 266 to 449 ps
     - 223.0 to 314.4 ps (291.8)
     - 141.6 to 199.5 ps (183.2)
   * - Worst clock-pin transition
     - 185 ps
     - 53.3 ps
     - 44.1 ps
   * - SRAM clocks against the mean register
     - 19 ps early to 9 ps late
     - 8.3 ps early to 12.3 ps late
     -
   * - Delay buffers
     - 8 in series on the trunk
     - 0
     - 0
   * - Hold buffers
     - 6,186
     - 3,359 in the final database
     -

Of the 3,359 hold buffers, 3,009 sit on scan hops (from a register's output to the next register's scan input) and 350 on functional paths (``scripts/scan_crossings.tcl``). The chains are stitched by position, not by clock branch, so neighbours in a chain often hang on different gates, and a hop with no logic needs a buffer to cover their skew with the OCV derates and the 15 ps margin. The 28 hops between ``clk`` and ``clk_ctrl`` registers hold by 43.1 ps or more at FF, and the worst scan hop by 7.5 ps, so no lockup latch is needed.

Sign-off
--------

RUN_TABLE

What failed or was not checked
------------------------------

- The clock-layer report finds 32 of the 101 clock nets above the leaf level with 0.1 to 6.6 um of wire on M2 to M4 beyond the 1 um allowed for pin access (102 of 853 in the first full pass). Almost all are taps, which drive clock gates and leaf buffers a few microns apart. The router's pin access drops from M5 to the pin with a jog below M5.
- The timing of the shift modes cannot be repeated in OpenROAD: with ``test_mode`` high every clock gate's SE is high, and OpenSTA then passes no edge through the gates. The scan-crossing report therefore times the scan hops with the functional clocks and ``scan_en`` high.
- The ECO's slew repair estimates the nets that it changes from placement, and its reroute of those nets in the congested window feed ran 4 to 7 times their pin box in run 1.
