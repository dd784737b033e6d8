Release 1.2 development run
===========================

This run took the changes of release 1.2 through every stage from the clock tree to sign-off once, on a working build, before the clean-clone run that a release needs. The scan chains are ordered by the clock tree in the repair stage, hold is repaired in separate passes with the HB delay cells let in, the tree has one round of tap re-sourcing, and a recovery stage after the ECO moves cells to slower flavours (``runs/scan_order.rst``, ``runs/vt_recovery.rst``).

How it ran
----------

The build folder was a copy of release 1.1's second ``make signoff`` folder, so synthesis, floorplan and placement are release 1.1's and every stage from the clock tree on was rebuilt. The clock tree and repair stages ran at 2342a83 (with the repair-stage trials of ``runs/scan_order.rst`` before them), ``make eco`` followed, and ``make signoff`` ran with the files of 90e53d3 plus the recovery stage (``flow/vt_recover.tcl``, its stage in ``flow/backend.mk`` and ``flow/finish.tcl`` reading its database), which the next commit adds. That commit's recovery script carries the review's fixes (design review, DR-26 and DR-27), and run on this run's ``eco.odb`` it wrote a byte-identical ``vt_recover.odb``. The same holds for the stage line added to ``flow/scan_order.tcl`` (DR-22 and DR-25): the repair stage with it wrote a byte-identical ``cts_repair.odb``, and its log stands in for the stage's own, which an interrupted restart overwrote (below).

Stage times on the 15-core host, with trials and reviews beside them at low priority:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - clock tree
     - 109 s
   * - repair
     - 434 s
   * - global route
     - 312 s
   * - clock pre-route, three batches
     - 410, 1,074 and 851 s
   * - detailed route
     - 2,327 s
   * - ECO, two rounds
     - 1,790 and 1,552 s
   * - threshold-voltage recovery
     - 451 s
   * - fill and GDS
     - 58 s

The flow's lines::

   clock tree: 64 taps, 4 control taps, 61 leaf buffers, 363 gates as sinks
   tap sources: 19 taps moved, registers 300.4 to 342.8 ps
   scan order: 16 chains of 421 to 422 flops, 6734 hops, 631 between leaves, 197 between taps, 84 repeaters removed
   placed: worst setup slack at slow 11.4 ps
   placed: worst hold slack at fast 5.1 ps
   global route timing (func_aged, SS): setup wns -7.7 ps, tns -25.3 ps, hold wns 24.5 ps
   global route: 0 congested edges after the repair
   clock pre-route, batch 2: 2 nets routed; 0 routed clock nets with wire below M5 beyond pin access
   detailed route: 0 violations
   round 1, routed: worst setup slack at slow 18.3 ps
   round 1, routed: worst hold slack at fast 2.7 ps
   round 2, after eco: worst setup slack at slow 18.7 ps
   round 2, after eco: worst hold slack at fast 5.8 ps
   vt recovery: cells swapped: 19226 SLVT to LVT, 21124 LVT to RVT
   vt recovery: leakage at SS 2.911 mW before, 1.670 mW after
   vt recovery: worst setup at SS 18.7 ps before, 2.0 ps after

The repair stage inserted 666 hold cells (618 for 580 functional endpoints, 47 for 28 scan inputs and one in the last pass), and the ECO nine more. Release 1.1's repair stage inserted 4,028, and its ECO 546 for the AXI inputs.

Sign-off
--------

``signoff run signoff/pea_tile.toml --record`` within ``make signoff`` failed on ``rebuilt`` alone, since the committed hand-off views were release 1.1's. Every other group passed::

   FAIL  rebuilt      1 of 6 items passed, 1 s
   PASS  drc          3 of 3 items passed, 942 s
   PASS  power        3 of 3 items passed, 1019 s
   PASS  slack        72 of 72 items passed, 1051 s
   PASS  routing      6 of 6 items passed, 1902 s
   figures: ... cell_area_um2=10646 wire_length_um=5.0102e+05 power_mw=63.458 period_ns=1 setup_slack_ns=0.002042 hold_slack_ns=0.005647 ...
   SIGNOFF FAIL pea_tile (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

The record run rewrote ``runs/signoff.csv``, and the views that ``make handoff`` built in this run were copied to ``handoff/`` (the abstract, the four Liberty models and the manifest; the pin file did not change). Leakage is 1.708 mW, and the power splits into SRAMs 42.92 mW, combinational 12.89, sequential 4.22 and clock network 3.44 mW. Setup is lowest in ``func_aged`` at SS (+2.0 ps) and hold in ``func_aged`` at FF (+5.6 ps); the shift modes have more than 1 ns of setup.

The project's own scripts
-------------------------

::

   clock layers: 1 of 101 nets fail, such as clk_tap_44: 4.4 um below M5 beyond pin access
   clock tree (slow): insertion delay 223.7 to 317.0 ps, skew 40.1 ps, PASS
   clock tree (fast): insertion delay 142.4 to 203.5 ps, skew 29.6 ps, PASS
   vt share: SLVT 1.2% of 83128 cells, at most 28.0%, PASS
   pin order: 365 signal pins (west 67, east 153, south 145, north 0), as in handoff/pea_tile.pins.csv, PASS
   scan crossings (func_aged, scan_en high): 6734 hops, 12 between clk and clk_ctrl, worst hold 5.6 ps (66.8 on a crossing), PASS

The scan-crossing report counts 675 hold cells, 51 on scan hops and 624 on functional paths.

What failed
-----------

The clock-layer report fails on ``clk_tap_44``, with 4.5 um on M3 and 0.7 um on M4 beyond pin access. The second pre-route batch had cleared it (``0 routed clock nets with wire below M5``), and the report already fails on ``route.odb``, so the full detailed route moved the net. In release 1.1 it kept every clock wire. A third pre-route batch run again on a copy of the routed database (``BATCH=2`` of ``flow/clock_route.tcl`` with every other net held) routed the net in 16 minutes and then crashed the router with signal 11 while it wrote the pin access points back (``drt::io::Writer::updateDbAccessPoints``). The fix we plan instead holds the 101 pre-routed nets as special nets during the full detailed route, the way each pre-route batch holds every other net, so that the router keeps their wires as they are.

The clock skew misses the plan's targets: 29.6 ps at FF against 25 ps (release 1.1: 28.6 ps), and 40.1 ps at SS against 40 ps (39.7 ps). One round of tap re-sourcing took the FF skew on placement estimates from 32.4 to 29.1 ps at the tree stage, but routed it came out 1 ps worse than release 1.1's tree. The latest FF arrival is 203.5 ps against the plan's 200 ps.

At 23:23 the run was stopped once. An edit to ``flow/scan_order.tcl`` during the hand-off step changed the checksum of the repair stage's inputs, and the next sub-make began to rebuild it. The run was stopped before the repair wrote its database, the file and the checksum list were put back as they were, and ``make signoff`` was started again; it rebuilt no stage, and the hand-off views and everything after them come from the second start. The repair stage's log had been overwritten by then.

What was not done
-----------------

This is not a ``make signoff`` from a clean clone, and neither the release run nor ``make drc-full`` ran on this database. The clock-layer fix has not been written or run. Release 1.2's figures come from the clean-clone run that follows it, which will change the layout and renew ``handoff/`` and ``runs/signoff.csv`` again.
