One ``make signoff`` from a clean clone at release 1.1
======================================================

The run
-------

Commit 8357209 (tag release 1.1 (8357209)) was cloned into a new folder beside the locked limits, ``build/`` was linked to a new empty folder, and ``make signoff`` ran once, with no other make call before or after it and no file changed while it ran. Its flow files are those of 66660a0, and its hand-off models and ``runs/signoff.csv`` are those that the one ``make signoff`` at 66660a0 built (``runs/make_signoff_66660a0.rst``). It rebuilt every stage from the committed files, built the hand-off views and checked them, ran ``signoff run signoff/pea_tile.toml --record``, and then the project's own scripts and their negative tests.

- Started 07:47 on 2026-12-21 and ended 11:33: 225 min 28 s of wall time on the 15-core host, and ``make`` ended with exit status 0. Beside it ran the whole-die DRC of the previous database at the lowest priority (``runs/drc_full.rst``), and short trials of that check.
- Back-end stage times (``build/flow/logs/backend_times.log``): clock tree 114 s, repair 608 s, global route 274 s, the three clock pre-route batches 437, 1,318 and 786 s, detailed route 1,981 s, ECO round 1 1,554 s, ECO round 2 330 s, fill and GDS 55 s.

The flow's own lines were those of the run at 66660a0, line for line:

::

   global route: 0 congested edges
   global route: 72 pins over their slew limit
   clock pre-route, batch 1: 78 nets routed; 3 routed clock nets with wire below M5 beyond pin access: clk_centre, clk_tap_44, clk_tap_8
   clock pre-route, batch 2: 3 nets routed; 0 routed clock nets with wire below M5 beyond pin access
   detailed route: 0 violations
   round 1: 15 loads of 6 nets over the slew target moved to new buffers
   round 2, after eco: worst setup slack at slow 13.6 ps
   round 2, after eco: worst hold slack at fast 6.0 ps
   round 2, after eco: 0 pins over their slew limit

The database repeats the run at 66660a0: ``final.odb`` and ``final.def`` are the same bytes, and ``final.gds`` differs only in the time stamps of its library and cell headers (KLayout's layout comparison finds the two layouts identical).

Sign-off
--------

The record run's last line:

::

   SIGNOFF PASS pea_tile: 29 passed; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` passed 6 of 6 (the committed models and pin file equal the rebuilt ones), ``lock`` 2 of 2, and ``record`` is not applicable in a ``--record`` run. The ``runs/signoff.csv`` that it wrote is the committed file, unchanged. Each of the 114 figures of its report equals the record run at 66660a0, apart from the bench's simulation time (1.8 s against 2.1 s).

The same clone then started ``signoff run signoff/pea_tile.toml --release -j 14 --out build/signoff/release`` on the same build folder. It had passed ``lock`` through ``sdc`` (clocks 26 of 26, sdc 42 of 42) when the machine was stopped at about 12:05, and the build folder went with it.

The second run and the release run
----------------------------------

The same clone, with ``build/`` linked to a new empty folder, ran ``make signoff`` once more, from 12:09 to 16:14 on 2026-12-21 (245 min 39 s, exit status 0). Its flow lines, the record run's last line and every line of the project's own scripts equal the first run's, and the record run wrote ``runs/signoff.csv`` unchanged. The stages took longer (clock tree 165 s, repair 840 s, global route 289 s, pre-route batches 413, 1,508 and 1,061 s, detailed route 2,307 s, ECO rounds 1,550 and 394 s, fill and GDS 53 s), because the clock skew trials (``runs/clock_skew_trials.rst``) ran beside the clock tree and pre-route stages and the whole-die DRC beside the project's own scripts, both at low priority. The record run's last line:

::

   SIGNOFF PASS pea_tile: 29 passed; not applicable: frozen, antenna, levels, faults, record

``signoff run signoff/pea_tile.toml --release -j 14 --out build/signoff/release`` from the same clone then judged that database:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  drc          3 of 3 items passed, 868 s
           note: the deck ran on 68 of the die's 338 windows; --seed draws others
           note: 46189 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  slack        72 of 72 items passed, 970 s
   PASS  routing      6 of 6 items passed, 1705 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pea_tile: 30 passed; not applicable: frozen, antenna, levels, faults

It ran from 16:18 to 16:46 (28 min 44 s) and exited with status 0. Its figures line equals the record run's, ``record`` passed 18 of 18 items against ``runs/signoff.csv``, and the DRC check drew the same 68 windows as the record run.

The project's own scripts
-------------------------

From the make log of the run, the same lines as the run at 66660a0:

::

   clock layers: 101 nets above the leaf level, all on M5 to M7 beyond pin access, PASS
   clock tree (slow): insertion delay 223.0 to 314.4 ps, skew 39.7 ps, PASS
   clock tree (fast): insertion delay 141.2 to 200.0 ps, skew 28.6 ps, PASS
   vt share: SLVT 23.2% of 86777 cells, at most 28.0%, PASS
   pin order: 365 signal pins (west 67, east 153, south 145, north 0), as in handoff/pea_tile.pins.csv, PASS
   scan crossings (func_aged, scan_en high): 6734 hops, 28 between clk and clk_ctrl, worst hold 6.0 ps (44.1 on a crossing), PASS
   handoff check: every mode and corner within 0.1 ps, overall and at every port
   model check pea_tile_func_aged_ss.lib: 996 figures, worst difference 0.00 ps (ctrl_phase hold rise), within 1 ps, PASS
   XCHECK PASS: 624 cycles checked, no control output unknown after each reset
   SCAN PASS

The other three models' checks passed alike. Every negative test refused its bad input: the clock-layer, clock-tree, SLVT-share, pin-order, pin-file and scan-crossing reports, the reset check without a reset, and the scan flush with a cut chain, a chain ending on a synchronizer's first stage and a stopped clock.

What failed or was not checked
------------------------------

- Clock skew at FF is 28.6 ps against the plan's 25 ps target; at SS it is 39.7 ps, inside the 40 ps target.
- Sign-off's DRC read 68 of the die's 338 windows of 10 um, the same 68 in the record and the release run. The whole-die DRC of ``runs/drc_full.rst`` ran on the database of 66660a0, whose layout the first run repeats, and on the second run's database, with the same counts. It did not run on the first run's build folder.
- Synthesis, floorplan, power grid and placement were not timed one by one.
