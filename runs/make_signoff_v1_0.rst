One ``make signoff`` from a clean clone at v1.0
==============================================

The run
-------

Release 1.0 (commit d13525a, tag release 1.0 (d13525a)) was cloned into a new folder, ``build/`` was linked to a new empty folder, and ``make signoff`` ran once, with no other make call before or after it and no file changed while it ran. It rebuilt every stage from the committed files (synthesis, floorplan, power grid, placement, clock tree, repair, global and detailed routing, the two ECO rounds, fill and GDS), built the hand-off views and checked them, ran ``signoff run signoff/pea_tile.toml --record``, and then the project's own scripts and their negative tests.

- Started 20:36 and ended 23:43 on 2026-12-20: 186 min 46 s of wall time on the 15-core host.
- Stage times (``build/flow/logs/backend_times.log``): clock tree 86 s, repair 578 s, global route 265 s, detailed route 2,303 s, ECO round 1 1,605 s, ECO round 2 1,103 s, fill and GDS 41 s.
- The host ran routing trials of 3 to 8 threads beside it (``runs/clock_pre_route.rst``), so the stages took longer than on an idle host.
- ``make`` ended with exit status 2, because the clock-layer report failed (below). Every other target passed.

A second clone of the same commit, placed where the sign-off command finds the locked limits, then ran ``signoff run signoff/pea_tile.toml --release -j 8`` on the same build folder, from 23:45 to 00:15.

It repeats the clean rebuild
----------------------------

The run gave the clean rebuild's figures to the last digit (``runs/clean_rebuild.rst``, whose stages ran from commits c2ee4d5 and 5450cc4 in several make calls). Its record of 16 figures in ``runs/signoff.csv`` left the committed file unchanged. The same lines in both runs:

::

   global route: 0 congested edges
   global route: 72 pins over their slew limit
   detailed route: 0 violations
   round 1: 173 drivers over their slew limit, 153 of them to SLVT
   eco round 1: 899 changed nets, 309 wires removed
   round 1, after eco: 5 pins over their slew limit
   round 2: 4 drivers over their slew limit, 1 of them to SLVT
   round 2, after eco: 0 pins over their slew limit
   figures: bench_coef_latency=5 bench_drain_latency=5 bench_tile_cycles=28 synth_cells=74431 die_area_um2=33592
     core_area_um2=31931 cell_area_um2=10880 wire_length_um=4.9495e+05 power_mw=66.664 period_ns=1
     setup_slack_ns=0.014052 hold_slack_ns=0.008139 timed_endpoints=59136 exceptions=7 excepted_endpoints=2888
     max_delays_ns=11

The hand-off views of the two runs were compared by the manifests' checksums. The netlist, abstract LEF, four Liberty models, pin file and constraints are the same files. The parasitics differ only in the date of their header line (5 bytes). The GDS files have the same size, and with the dates of their 242 library and cell header records left out (a record-by-record comparison), their contents are the same too.

Sign-off
--------

The record run's last line:

::

   SIGNOFF PASS pea_tile: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The clone of this run lay where the sign-off command finds no locked limits, so its ``lock`` check did not apply and compared nothing. The release run, from a clone beside the locked limits, compared them:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  drc          3 of 3 items passed, 1557 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pea_tile: 30 passed; not applicable: frozen, antenna, levels, faults

It took 30 min 10 s. Its ``record`` check compared the run's figures with ``runs/signoff.csv`` and passed.

Exit criteria
-------------

.. list-table::
   :header-rows: 1

   * - Criterion
     - Figure from this run
     - State
   * - 1. SIGNOFF PASS under the grade, hold fresh and aged
     - SIGNOFF PASS in the record and the release run; setup +14.1 ps (func_aged, SS), hold +8.1 ps (func_aged, FF), slew 0 pins over
     - met
   * - 2. Clock nets above the leaf level on M5 to M7 beyond pin access
     - 33 of 101 nets with 0.1 to 6.6 um below M5
     - missed, pending
   * - 3. Sustained 5x5 tiles in 32 cycles or fewer, fixed latencies
     - 28 cycles, latencies 5 and 5 cycles (sign-off bench)
     - met
   * - 4. Hand-off views
     - ``rebuilt`` 6 of 6; each of the four Liberty models within 0.00 ps of the tile; the standalone constraints within 0.1 ps of the mode files in every mode and corner; manifest of 19 files
     - met

The project's own scripts
-------------------------

From the make log of the run:

::

   clock layers: 33 of 101 nets fail, such as clk_h2_14: 0.1 um below M5 beyond pin access
   clock tree (slow): insertion delay 222.8 to 315.5 ps, skew 40.6 ps, PASS
   clock tree (fast): insertion delay 141.5 to 199.8 ps, skew 27.9 ps, PASS
   vt share: SLVT 23.2% of 86779 cells, at most 28.0%, PASS
   pin order: 365 signal pins (west 67, east 153, south 145, north 0), as in handoff/pea_tile.pins.csv, PASS
   scan crossings (func_aged, scan_en high): 6734 hops, 28 between clk and clk_ctrl, worst hold 8.1 ps (43.2 on a crossing), PASS
   XCHECK PASS: 624 cycles checked, no control output unknown after each reset
   SCAN PASS
   model check pea_tile_func_aged_ss.lib: 996 figures, worst difference 0.00 ps (ctrl_phase hold rise), within 1 ps, PASS

Every negative test refused its bad input: the clock-layer, clock-tree, SLVT-share, pin-order, pin-file and scan-crossing reports, the reset check without a reset, and the scan flush with a cut chain, a chain ending on a synchronizer's first stage and a stopped clock.

What failed or was not checked
------------------------------

- The clock-layer report fails as in the clean rebuild: 33 of 101 nets. The fourth attempt at it came after this run (``runs/clock_pre_route.rst``).
- Clock skew is 40.6 ps at SS and 27.9 ps at FF, against the plan's targets of 40 and 25 ps.
- Sign-off's DRC reads 68 of the die's 338 windows of 10 um, in the release run as well, and both drew the same windows as the clean rebuild's record run. With the three further draws on the clean rebuild's database (``--seed`` 1 to 3), 178 distinct windows have been checked, located by the centre of each clip's V1 shapes; 160 never were.
- Only the wall time of the whole run and of the back-end stages was logged; synthesis, floorplan, power grid and placement were not timed one by one.
