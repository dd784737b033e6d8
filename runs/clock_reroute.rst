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

The same stage then ran inside ``make`` on that build (``make -o build/flow/cts_repair.odb handoff`` at 165a56a, 158 s) and wrote a byte-identical ``clock_reroute.odb``. Run again on that output, where no net has wire below M5, it wrote the database unchanged (byte-identical) with the line ``none with wire below M5 beyond pin access; database unchanged``.

Revised stage
-------------

The review of the stage (design review, DR-29 to DR-33) found that the held wires' patches were not among the obstructions: the wire path iterator skips them, and in the trial's region 2,266 patches were left out, though none lay within 88 nm of the new wire. The revised stage reads the patches from each wire's own entries, routes each net in a pass of its own with its own region and windows, stops on a missing router report or on a new wire that misses a pin, and writes the regions to a list. ``flow/clock_reroute_check.tcl`` then counts the router's violations in each region with every wire in place, on the input and on the output, each in a session of its own, and stops if a count grows. The check runs in sessions of its own because in the reroute's session the router reused its own view of the design, in which the held wires were detached: a first try with the check there ran the route at 13 GB for over 10 minutes and was stopped.

On the same ``eco.odb`` (files of the revised stage, 14 router threads) it held 69,099 shapes, 2,859 more than the first version, routed ``clk_tap_44`` with 0 markers and wrote the same wire for it as the first version, with every other wire unchanged (per-net digest). The router's check counted 5 violations in the region before and 5 after, all of them on ``drain_clk`` on M3 and there before the stage. The stage and both checks took 4 min 22 s. Given a count of 0 before, the check stopped with ``1 regions with more violations after the reroute``.

The stage leaves the database without the pin access points that earlier routes stored (22,459 before, 342 after, those that the router computed for the rerouted net) and without the guides of every other net (814,172 before, 39 after). No later stage routes or reads them.

The release 1.2 run used the first version of the stage; the revised one follows it and has not been through a full ``make signoff``.

Stops on a bad input
--------------------

``tests/backend/clock_reroute_negative.sh`` (run by hand, not part of ``make signoff``, since the flow's own ``eco.odb`` may have no net to route) closes M5 to M7 by obstructions over the pins of a net that the input has below M5 and 5 um around them (``tests/backend/close_clock_layers.tcl``), runs the stage on that copy in a folder of its own, and expects it to stop on router markers or on a missed pin without writing a database. Runs on the development build's ``eco.odb`` with its guides, files of the commit that adds the test, 14 router threads while two ``make signoff`` runs shared the host:

.. list-table::
   :header-rows: 1

   * - Input
     - Outcome
   * - M5 to M7 closed over ``clk_tap_44`` (213.2 to 238.2 um by 31.5 to 52.4 um)
     - the stage stopped with ``clock reroute: 102 router markers on clk_tap_44`` and wrote no database; test PASS
   * - The same damage over ``clk_tap_0`` (59.8 to 74.3 um by 24.2 to 46.6 um), far from the net that the stage routes
     - the stage routed ``clk_tap_44`` cleanly and wrote its database; the test reported ``the check accepted a bad input`` and FAIL, as it must when the stage does not stop
   * - The reports folder a link to ``/proc``, where no file can be made (scratch run, not scripted)
     - the router itself stopped with ``ODB-0269 Unable to open ... to write markers``, so the stage's own stop on a missing report was not reached

Not provoked: the stop on a new wire that misses a pin (in the first run the router reached every pin through the pin windows and broke rules instead), the stop on a net that stays below M5, and the stop on a missing report. No input with two or more nets to route or with a block via was tried. The clock-layer report that the stage repeats has its negative test in ``tests/backend/negative.sh``. The duplicates check finds the stage's pin-window strips the same as the pre-route's (``flow/clock_route.tcl``); they are left apart, so that the route stage's inputs do not change.
