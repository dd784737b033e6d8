Clean rebuild with V1 keep-outs and a two-round ECO
===================================================

This run rebuilt the tile from synthesis into an empty build folder. It differs from the scripted-clock-tree run in two places, both after placement. Detailed routing keeps its cuts away from the clock gates' own pin vias, which removes the cause of the V1.S.2 pair of that run. The timing ECO no longer moves cells that it does not change, fixes slew by a change of threshold voltage before it resizes, and runs in two rounds. Everything up to detailed routing ran from the files of commit c2ee4d5, the ECO and the fill from those of 5450cc4. Between them only the ECO script changed. Sign-off ran at commit 8ec13aa, which adds the hand-off views built from this database.

Flow
----

.. list-table:: Stages, 8 threads (detailed routing and the ECO's routing 14)
   :header-rows: 1

   * - Stage
     - Time
     - Result (``func_aged``, SS unless noted)
   * - Synthesis
     - 2 min
     - 74,441 instances, the same netlist as in the scripted-clock-tree run
   * - Global placement and placement
     - 20 min
     - WNS -9.2 ps, TNS -69.8 ps
   * - Clock tree (script)
     - 2 min
     - registers 302.4 to 345.1 ps (mean 319.0), SRAMs 308.2 to 334.7 ps (placement estimate)
   * - Repair after the tree
     - 12.7 min
     - setup from -34.1 to +20.4 ps, hold from -107.2 to +14.6 ps, 4,028 hold buffers
   * - Global route, slew repair, second global route
     - 3.7 min
     - 0 congested edges, setup -15.5 ps, slew misses from 72 to 23 pins (42 cells added)
   * - Detailed route, with 17,472 V1 keep-outs
     - 35 min
     - 0 markers
   * - ECO, round 1
     - 24 min
     - 153 drivers to SLVT, then 43 buffers in 31 nets and 16 resized for slew, 547 hold buffers. 899 nets rerouted, from 2,659 markers to 0. After: setup +14.1 ps, hold +7.8 ps (FF), 5 slew misses.
   * - ECO, round 2
     - 21 min
     - 1 driver to SLVT, 2 buffers in 4 nets. 4 nets rerouted, 0 markers. After: setup +14.1 ps, hold +7.8 ps (FF), 0 slew misses.
   * - Fill and GDS
     - 1 min
     -

Up to the global route, every figure repeats the scripted-clock-tree run exactly. The flow runs at a fixed thread count, and the constraint and script changes since then leave the timing unchanged.

V1 keep-outs
------------

The V1.S.2 pair of the last run was the router's V1 at the west end of an ICGx8DC's CLK pin, 4 nm in x and 18 nm in y from the cell's own V1 in the same pin. The cell draws M2 and V1 inside its CLK and GCLK pins, and the router came down from the next M2 track onto the pin's M1. Both cuts are on one net, so the router checks no spacing between them. The sign-off windows of that run held a second pair of the same kind, at (60.32, 54.17) um on another gate's CLK pin. Detailed routing now runs with a 23 nm square V1 obstruction at each corner of every V1 inside a clock gate's pins (48 for each of the 364 gates), and the stage takes them off before it writes the database. Routing took the same 35 minutes and ended with 0 markers.

ECO
---

In the last run the ECO's legalization moved neighbours of the new cells, and 2,468 nets lost their wires. Their new routes went through the congested window feed at up to four times the length of their old ones, and sign-off found 179 slew misses. We tried the fixes on that run's routed database before this run:

.. list-table:: ECO variants on the routed database of the scripted-clock-tree run
   :header-rows: 1

   * - ECO
     - Nets rerouted
     - Slew misses after, at SS
   * - Neighbours free to move (the last run)
     - 2,468
     - 179 at sign-off
   * - Only new and resized cells move
     - 1,250
     - 65, all on nine nets of the window feed whose drivers were resized, and whose new routes ran about twice as long as before (for example ``u_window_feed/_01217_``, 50.0 um before, 112.9 um after)
   * - The same result with each driver over its limit swapped to SLVT, in place
     - none
     - 2 of the 65 pins left

The flavours of a cell share their layout, so a swap keeps every wire. The ECO therefore swaps first and resizes or buffers only what is left, and a second round on the extraction of the first round's result repairs what the new routes break. In this run the two rounds took the slew misses from 173 drivers over 80 ps to none over 100 ps.

Sign-off
--------

Sign-off ran at commit 8ec13aa, once with ``--record`` (the command of ``make signoff``) and once with ``--release``. The figures of the two agree.

.. list-table:: Sign-off on the database of this run, against the scripted-clock-tree run
   :header-rows: 1

   * - Check
     - Scripted-clock-tree run 3 (8018ac0)
     - This run (8ec13aa)
   * - Verdict
     - SIGNOFF OPEN, 26 passed, drc and electrical pending
     - SIGNOFF PASS, 29 passed in the record run and 30 in the release run, which also checks the record
   * - Setup (worst of every mode and corner)
     - +15.4 ps (func_aged, SS)
     - +14.1 ps (func_aged, SS, ``u_drain/shift_q[2]`` to ``u_match_tree/match_sum[7]``)
   * - Hold
     - +7.6 ps (func_aged, FF)
     - +8.1 ps (func_aged, FF, a scan hop in the window feed)
   * - Data slew at SS
     - 179 pins over 100 ps, worst 233 ps
     - 0 pins over, worst 96.9 ps (``u_window_feed/_08313_/B``)
   * - Clock slew at TT, port skew at SS
     - 43.3 ps, 15.6 ps
     - 43.3 ps, 16.4 ps (17.2 ps on ``clk_ctrl``)
   * - DRC on the drawn windows
     - one V1.S.2 pair
     - 0
   * - Hand-off views (``rebuilt``)
     - not listed then
     - 6 of 6 equal to the committed ones
   * - IR drop, power
     - 1.91% (12.1 mV), 66.7 mW
     - 1.91% (12.1 mV), 66.7 mW

The project's own checks on the same database (``make backend-checks``, ``make scan-check``, ``make reset-check`` and their negative tests) pass, apart from the clock-layer report:

::

   clock tree (slow): insertion delay 222.8 to 315.5 ps, skew 40.6 ps, PASS
   clock tree (fast): insertion delay 141.5 to 199.8 ps, skew 27.9 ps, PASS
   vt share: SLVT 23.2% of 86779 cells, at most 28.0%, PASS
   pin order: 365 signal pins (west 67, east 153, south 145, north 0), as in handoff/pea_tile.pins.csv, PASS
   scan crossings (func_aged, scan_en high): 6734 hops, 28 between clk and clk_ctrl, worst hold 8.1 ps (43.2 on a crossing), PASS
   clock layers: 33 of 101 nets fail, such as clk_h2_14: 0.1 um below M5 beyond pin access

``make handoff`` on the database built every view, and its checks passed: each of the four Liberty models within 0.00 ps of the tile's own timing, and the standalone constraints of every mode and corner within 0.1 ps of the mode files.

Clock-layer trial
-----------------

To test whether the doubled spacing drives the clock nets below M5, a scratch session took the non-default rule off the 33 failing nets of this run's ECO database, removed their wires and routed them again (4 threads, 33 minutes, 0 markers). The clock-layer report on the result:

::

   clock layers: 18 of 101 nets fail, such as clk_h2_13: 0.1 um below M5 beyond pin access

Fifteen nets came clean, but ``clk_h2_8`` grew from 1.6 to 12.8 um below M5, so the change was not taken into the flow. It counts as the third attempt at the clock-layer target, after the layer range at global route and the scripted tree's driver placement.

Exit criteria
-------------

Release 1.0 rests on this run. Its figures, from the release run and the project's own scripts on the same database:

.. list-table::
   :header-rows: 1

   * - Criterion
     - Figure
     - State
   * - 1. SIGNOFF PASS under the grade, hold fresh and aged
     - SIGNOFF PASS (record and release run at 8ec13aa), setup +14.1 ps, hold +8.1 ps
     - met
   * - 2. Clock nets above the leaf level on M5 to M7 beyond pin access
     - 33 of 101 nets with 0.1 to 6.6 um below M5
     - missed, pending after three attempts
   * - 3. Sustained 5x5 tiles in 32 cycles or fewer, fixed latencies
     - 28 cycles, latencies 5 and 5 cycles (sign-off bench)
     - met
   * - 4. Hand-off views
     - ``rebuilt`` 6 of 6, models within 0.00 ps, constraints within 0.1 ps
     - met

What failed or was not checked
------------------------------

- The clock-layer report still fails: 33 of the 101 clock nets above the leaf level, 25 of them taps, carry 0.1 to 6.6 um of wire on M2 to M4 beyond pin access. The global-route guides of these nets lie on M5 to M7 apart from each pin's own gcell (checked on ``clk_h2_0``, ``clk_h2_2`` and ``clk_tap_38``), so the detailed router leaves its guides there.
- Clock skew is 40.6 ps at SS and 27.9 ps at FF, against the plan's targets of 40 and 25 ps.
- Sign-off's DRC reads 68 of the die's 338 windows of 10 um, in the release run as well. Three more draws of the DRC alone, with ``--seed`` 1, 2 and 3, passed on the same database. The number of distinct windows that the four draws covered was not counted, and no run has covered every window.
- The detailed-routing stage's own log was overwritten by a rerun that make started after the routing had finished and that was stopped within seconds (make had been started before the stage's list of inputs gained ``flow/via_keepouts.tcl``, so the stage's checksum changed once more). Its result is taken from the make log (``detailed route: 0 violations``, 2,089 s) and from its empty marker report. The database was written before the rerun began, and the rerun wrote nothing.
