Scripted clock tree, slew repair at global route, and sign-off
=============================================================

This run rebuilt the tile from synthesis with the clock tree built by our own script, the core reset synchronizer placed among its loads, slew repair after the tree and on the global route estimate, and the outline fixed since the RTL freeze. The RTL differs from the frozen netlist only in the cleanup of the window feed's loop variables and the drain's function locals, which synthesizes to the same 74,441 instances. The flow's stages ran from the files of commit fecad6d, sign-off ran on that database (run 1), and the ECO stage then ran again from the same routed database with three fixes, followed by a second sign-off (run 2, at commit 862be2d, whose flow files are those of c359243). Run 3 repeated sign-off on the same database at commit 8018ac0, once the pending list had been brought up to date.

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
     - 27 min
     - extracted before: setup +14.8 ps, hold +23.0 ps (SS) and +8.8 ps (FF). 197 slew buffers in 140 nets, 792 nets rerouted, 0 markers after.
   * - ECO (runs 2 and 3)
     - 30 min
     - slew repair with BUFx4 and up, hold of the AXI inputs counted as in the shift modes (547 hold buffers), clk_tap_34 rerouted. 158 slew buffers in 108 nets, 2,468 nets rerouted from 5,250 markers to 0. Setup +15.4 ps, hold +23.0 ps (SS) and +7.5 ps (FF) after.
   * - Fill and GDS
     - 1 min
     -

The global route now repairs slew on its own estimate and then routes the whole netlist again. The incremental route that the repair would normally use stops with GRT-0228, an edge usage of 65,534. The cause is in the router: its 2D rip-up refunds a net with a non-default rule by a different amount than it charged, so the count wraps below zero, and the upper clock nets carry such a rule. A second full route took 2 minutes and changed setup by 0.0 ps.

Clock tree
----------

.. list-table:: Clock tree on extracted wires of the final database (runs 2 and 3), ``func_aged`` (``scripts/clock_tree_report.tcl``)
   :header-rows: 1

   * - Figure
     - First full pass (db23dc2)
     - This run, SS
     - This run, FF
   * - Skew over the registers on ``clk``
     - 124 ps
     - 39.1 ps
     - 27.5 ps
   * - Insertion delay, least to most (mean)
     - 266 to 449 ps
     - 223.0 to 314.1 ps (291.8)
     - 141.6 to 199.5 ps (183.2)
   * - Worst clock-pin transition
     - 185 ps
     - 53.3 ps
     - 44.1 ps
   * - SRAM clocks against the mean register
     - 19 ps early to 9 ps late
     - 7.5 ps early to 12.3 ps late
     -
   * - Delay buffers
     - 8 in series on the trunk
     - 0
     - 0
   * - Hold buffers
     - 6,186
     - 3,766 in the final database
     -

Of the 3,766 hold buffers in the final database, 3,009 sit on scan hops (from a register's output to the next register's scan input) and 757 on functional paths, 547 of them added by the ECO for the AXI inputs (``scripts/scan_crossings.tcl``, ``scripts/clock_tree_report.tcl``). The chains are stitched by position, not by clock branch, so neighbours in a chain often hang on different gates, and a hop with no logic needs a buffer to cover their skew with the OCV derates and the 15 ps margin. The 28 hops between ``clk`` and ``clk_ctrl`` registers hold by 43.2 ps or more at FF, and the worst scan hop by 7.6 ps, so no lockup latch is needed.

Sign-off
--------

.. list-table:: Sign-off runs on the database of this run
   :header-rows: 1

   * - Check
     - Run 1 (fecad6d)
     - Runs 2 and 3 (862be2d, 8018ac0)
   * - Verdict
     - SIGNOFF FAIL: 24 passed; drc, slack and clocks failed; electrical open
     - Run 2: SIGNOFF FAIL, 25 passed; drc and clocks failed; electrical open. Run 3: SIGNOFF OPEN, 26 passed; drc and electrical open on the pending list, nothing failed
   * - Setup (worst of every mode and corner)
     - +16.6 ps (func_aged, SS)
     - +15.4 ps (func_aged, SS)
   * - Hold
     - -13.6 ps in shift_aged at FF, on 60 AXI inputs (``s_axi_awaddr[9]`` to ``u_ctrl_regs/aw_word[7]``)
     - +7.6 ps (func_aged, FF, a scan hop in the window feed)
   * - Slew at SS
     - 65 pins over 100 ps, worst 180 ps
     - 179 pins over 100 ps, worst 233 ps
   * - Clock slew and port skew
     - pass (worst port register 15 ps from the mean); the two pending rows had to go
     - pass, 15.6 ps; run 3 with the rows removed
   * - DRC
     - one V1.S.2 pair at (217.62, 6.31) um
     - the same pair
   * - IR drop, power
     - 1.91% (12.1 mV), 66.7 mW
     - 1.91% (12.1 mV), 66.7 mW

Run 1's hold misses came from how the shift modes count inputs. They count every input from the mean clock arrival over all registers, while the functional modes count the AXI inputs from the control registers' own mean. The control registers sit one clock gate deeper, and at FF that gate and the extra load on its feed put them 28 ps after the overall mean, although they sit on it at SS:

::

   clk_h1_3_buffer/Y  0.0950  ->  clk_tap_49_buffer/Y 0.1306  ->  accumulator_gate GCLK 0.1477   (reference register, 0.1503)
   clk_h1_0_buffer/Y  0.1130  ->  u_ctrl_gate GCLK 0.1399   ->  clk_ctrl_tap_0 0.1613  ->  u_aw_gate GCLK 0.1781
   slack (shift_aged, FF)  -0.0136 ns

The ECO now adds a second minimum input delay on the AXI inputs, counted from the overall mean as in the shift modes, so that its hold repair sees that relation. Run 2 passed every hold check. Its slew repair, which no longer used BUFx2 and BUFx3, changed three times as many nets as run 1's, and the reroute through the congested window feed raised the slew misses from 65 to 179. A first try with a 40% slew margin changed 30,225 nets and was stopped.

What failed or was not checked
------------------------------

- The clock-layer report finds 32 of the 101 clock nets above the leaf level with 0.1 to 6.6 um of wire on M2 to M4 beyond the 1 um allowed for pin access (102 of 853 in the first full pass). Almost all are taps, which drive clock gates and leaf buffers a few microns apart. The router's pin access drops from M5 to the pin with a jog below M5.
- The timing of the shift modes cannot be repeated in OpenROAD: with ``test_mode`` high every clock gate's SE is high, and OpenSTA then passes no edge through the gates. The scan-crossing report therefore times the scan hops with the functional clocks and ``scan_en`` high.
- The ECO's slew repair estimates the nets that it changes from placement, and its reroute of those nets in the congested window feed ran 4 to 7 times their pin box in run 1.
