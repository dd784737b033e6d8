Clock reroute after the ECO
===========================

In the release 1.2 development run (``runs/release_1_2_development.rst``) the clock-layer report failed on one net, ``clk_tap_44``: the clock pre-route had left it on M5 to M7, and the full detailed route laid 4.4 um of it on M3 and M4. The stage ``flow/clock_reroute.tcl`` (``make clock_reroute``) now runs after the ECO, the last stage that routes, and routes such nets again alone (tile plan, section Routing and ECO).

Trial
-----

Input: ``eco.odb`` of the development run's build, with the files of 165a56a, 14 router threads, on the 15-core host. Figures from the stage's log and the checks below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (development run's ``eco.odb``)
     - After the stage
   * - Clock nets above the leaf level with wire below M5 beyond pin access
     - 1 of 101 (``clk_tap_44``, 4.38 um)
     - 0 of 101 (``scripts/clock_layers.tcl``: PASS)
   * - ``clk_tap_44`` by layer
     - M3 4.51 um, M4 0.67, M5 12.53, M6 12.58
     - M3 0.67 um, M4 0.12 (pin access), M5 16.45, M6 13.20
   * - Router markers on the rerouted net
     - 
     - 2 after iterations 0 to 2, 0 after iteration 3
   * - Wires of the other 83,889 nets
     - 
     - unchanged: a digest of each net's decoded wire (layers, points and vias in order) is the same before and after for every net but ``clk_tap_44``
   * - Instances, special nets, obstructions
     - 87,238 instances; 2 special nets; 0 obstructions
     - the same masters, locations, orientations and placement status; 2 special nets; 0 obstructions

The stage held 83,888 nets and detached 83,884 wires. In the region (215.2 to 236.2 um by 33.5 to 50.9 um) 66,240 shapes of the held wires stood as obstructions, and 102 more closed M2 to M7 outside it and M2 to M4 inside it but for the pin windows. It took 2 min 44 s.

The first attempt crashed the router (signal 11 in ``dbITerm::setAccessPoint``, called by ``drt::io::Writer::updateDbAccessPoints``) after routing the net with 0 markers, as the third pre-route batch had on a copy of the routed database in the previous session. The router reads the pin access points that earlier routes stored, computes those of the changed neighbourhoods again, and writing them back failed. The stage now removes the 22,459 stored access points (and each pin's preferred ones) before it routes, and the router computes all of them anew; the second attempt ended without error.

Not done here: the stage's own stop on a net that stays below M5 was not provoked on a bad input; the clock-layer report that it repeats has its negative test in ``tests/backend/negative.sh``. The duplicates check finds the stage's pin-window strips the same as the pre-route's (``flow/clock_route.tcl``); they are left apart, so that the route stage's inputs do not change.
