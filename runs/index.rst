Runs
====

Each row is one run of the flow, named by the commit that it ran and the stage that it reached. Timing is ``func_aged`` at SS with ideal clocks up to placement and propagated clocks from the clock tree on, estimated from placement or global routes until detailed routing. Hold is the worst of SS and FF. Records of the runs that decided something are beside this table.

The pictures ``routed_layout.png``, ``clock_layout.png``, ``clock_tree.png`` and ``global_route_congestion.png`` show release 1.2. They were drawn by ``make backend-images`` on the build folder of the second ``make signoff`` from a clean clone, at da52dc8, whose ``final.odb`` (sha1 72781f6e1867e5157bd9e7353a31b57e1d2b8a15) has the same bytes as that of the release run at f852058. The congestion map comes from a global route in the drawing session on that run's ``global_route.odb``, with the stage's settings. The worst setup and hold path excerpts (``worst_setup_path.rpt``, ``worst_hold_path.rpt``) are from the same run's sign-off reports. Release 1.3's pictures (``routed_layout_1_3.png``, ``eco1_cells.png``, reduced to 256 and 64 colours) were drawn by ``make eco1-images`` on the ECO database of the run at 494e88e, and its worst path excerpts (``eco1_worst_setup_path.rpt``, ``eco1_worst_hold_path.rpt``, ``eco1_new_logic_route.rpt``, ``eco1_new_logic_repair.rpt``) come from that run's sign-off reports and ``make eco1-paths``.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Record
   * - 000e42f trial synthesis
     - synthesis, 6, 7 and 8 columns
     -
     -
     -
     -
     -
     - 74,421 / 83,275 / 92,695
     - trial_synthesis.rst
   * - 3d3c4dd first placement
     - placement
     - -79.2
     - -367.0
     -
     -
     -
     - 74,421 synthesized
     - placement_reset_fanout.rst
   * - e38e622 array reset copies
     - placement
     - -35.6
     - -349.6
     -
     -
     -
     - 74,456 synthesized
     - placement_reset_fanout.rst
   * - 866a531 east-band reset copies
     - placement (wire length only, as in CI)
     - -23.0
     - -68.4
     -
     -
     -
     - 74,486 synthesized
     - placement_reset_fanout.rst
   * - 3ef50db release flow, placement
     - placement (timing driven)
     - 0.0
     - 0.0
     -
     -
     -
     - 80,618 placed, SLVT 24.6%
     - release_route.rst
   * - 3ef50db release flow, clock tree
     - clock tree and repair
     - 7.2
     - 0.0
     - 14.6 (FF)
     -
     -
     -
     - release_route.rst
   * - 3ef50db release flow, global route
     - global route and repair
     - 10.2
     - 0.0
     - 29.4 (SS)
     - 0 congested edges
     -
     -
     - release_route.rst
   * - 3ef50db release flow, detailed route
     - detailed route, first pass
     -
     -
     -
     -
     - 22,293
     -
     - release_route.rst
   * - 3ef50db global route trial, M2 0.5 and M3 0.4
     - global route (repair stopped, GRT-0228)
     - -39.6 before repair
     -
     - 29.4 (SS)
     - 0 congested edges
     -
     -
     - global_route_layers.rst
   * - 3ef50db detailed-routing trial A, padding, M2 0.5 and M3 0.4
     - detailed route, first pass
     - -29.3 at global route
     -
     -
     - 0 congested edges
     - 17,913
     -
     - detailed_route_trials.rst
   * - 3ef50db detailed-routing trial B, M2 0.5 and M3 0.4
     - detailed route, two passes
     - -39.6 at global route
     -
     -
     - 0 congested edges
     - 18,013, then 2,339
     -
     - detailed_route_trials.rst
   * - a8dbc87 first full pass, placement
     - placement (timing driven)
     - -9.2
     - -69.8
     -
     -
     -
     - 74,441 synthesized, 80,869 placed, SLVT 24.6%
     - signoff_first_pass.rst
   * - a8dbc87 first full pass, clock tree
     - clock tree and repair (6,186 hold buffers)
     - -4.7
     - -12.4
     - 13.9 (SS)
     -
     -
     -
     - signoff_first_pass.rst
   * - a8dbc87 first full pass, global route
     - global route, no repair
     - -33.6
     - -432.3
     - -0.7 (SS)
     - 0 congested edges
     -
     -
     - signoff_first_pass.rst
   * - a8dbc87 first full pass, detailed route
     - detailed route, 7 passes (extracted, project's own extraction)
     - 5.3
     - 0.0
     - -0.1 (FF)
     - 0 congested edges
     - 18,064 first pass, 0 last
     -
     - signoff_first_pass.rst
   * - a8dbc87 first full pass, ECO and fill
     - ECO (5 hold buffers), fill and GDS
     - 5.3
     - 0.0
     - 5.6 (FF)
     -
     - 0
     - 88,667 standard cells (taps and fill left out)
     - signoff_first_pass.rst
   * - db23dc2 slew ECO (stage of 785b7d7) and second sign-off
     - ECO with slew repair, fill and GDS
     - 3.7
     - 0.0
     - 3.8 (FF)
     -
     - 13,000 first pass, 0 last
     - 89,700 standard cells
     - signoff_first_pass.rst
   * - fecad6d scripted clock tree, placement
     - placement (timing driven), core reset at its loads
     - -9.2
     - -69.8
     -
     -
     -
     - 74,441 synthesized
     - scripted_clock_tree.rst
   * - fecad6d scripted clock tree, clock tree
     - clock tree and repair (4,028 hold buffers)
     - 20.3
     - 0.0
     - 14.6 (SS and FF)
     -
     -
     -
     - scripted_clock_tree.rst
   * - fecad6d scripted clock tree, global route
     - global route, slew repair, second global route
     - -15.5
     - -54.6
     - 28.9 (SS)
     - 0 congested edges
     -
     -
     - scripted_clock_tree.rst
   * - fecad6d scripted clock tree, detailed route
     - detailed route, 5 passes (extracted)
     - 14.8
     - 0.0
     - 8.8 (FF)
     - 0 congested edges
     - 17,722 first pass, 0 last
     -
     - scripted_clock_tree.rst
   * - fecad6d scripted clock tree, ECO and sign-off run 1
     - ECO (197 slew buffers), fill and GDS
     - 16.6
     - 0.0
     - 7.5 (FF)
     -
     - 0
     - 86,384 standard cells
     - scripted_clock_tree.rst
   * - c2ee4d5 clean rebuild, detailed route with V1 keep-outs
     - detailed route (extracted)
     - 14.8
     - 0.0
     - 9.2 (FF)
     - 0 congested edges
     - 0 last
     -
     - clean_rebuild.rst
   * - 5450cc4 clean rebuild, two-round ECO and sign-off at 8ec13aa
     - ECO (SLVT swaps first), fill and GDS, sign-off and release run
     - 14.1
     - 0.0
     - 8.1 (FF)
     -
     - 0
     - 86,779 standard cells
     - clean_rebuild.rst
   * - d13525a (release 1.0) one ``make signoff`` from a clean clone, and the release run
     - every stage, hand-off, sign-off and the project's own scripts in one call
     - 14.1
     - 0.0
     - 8.1 (FF)
     - 0 congested edges
     - 0
     - 86,779 standard cells
     - make_signoff_v1_0.rst
   * - clock pre-route trial (the route stage's scripts as committed with its record, 8 threads), on the clean rebuild's global route
     - clock nets above the leaf level in two batches, then the full detailed route (extracted)
     - 14.3
     - 0.0
     - 7.9 (FF)
     - 0 congested edges
     - 12,474 first pass, 0 last
     -
     - clock_pre_route.rst
   * - clock pre-route trial, continued through the flow's two ECO rounds (5bf77ae's scripts)
     - ECO (136 drivers to SLVT, 38 buffers, 546 hold buffers), no fill
     - 13.7
     - 0.0
     - 5.9 (FF)
     -
     - 0
     - 2 pins over the slew limit
     - clock_pre_route.rst
   * - clock pre-route, third batch alone (66660a0's script, 14 threads), on the two-batch trial's result
     - the three nets left, routed again with only their own windows open
     -
     -
     -
     -
     - 628 markers against the obstructions only
     - clock layers: 0 of 101 fail
     - clock_pre_route.rst
   * - 66660a0 one ``make signoff`` from a clean clone
     - every stage (clock pre-route in three batches, ECO load splitting), hand-off, sign-off and the project's own scripts in one call
     - 13.6
     - 0.0
     - 6.0 (FF)
     - 0 congested edges
     - 0
     - 86,777 standard cells
     - make_signoff_66660a0.rst
   * - 8357209 (release 1.1) two ``make signoff`` calls from a clean clone, and ``signoff run --release`` on the second one's database
     - every stage, hand-off, sign-off and the project's own scripts in one call, twice with the same lines; the first built the same database as 66660a0's run
     - 13.6
     - 0.0
     - 6.0 (FF)
     - 0 congested edges
     - 0
     - 86,777 standard cells
     - make_signoff_v1_1.rst
   * - whole-die DRC (``make drc-full``) on 66660a0's database
     - the flow's KLayout deck on all 338 windows of 10 um
     -
     -
     -
     -
     - no rule beyond a stock block's; ACTIVE.LUP.1 not run
     -
     - drc_full.rst
   * - clock skew trials on the ``place.odb`` of the second ``make signoff`` at 8357209
     - clock tree, baseline and four changes to the scripted tree; skew at FF 32.4 ps, at best 29.1 ps (one round of tap re-sourcing, taken)
     -
     -
     -
     -
     -
     -
     - clock_skew_trials.rst
   * - power by group (``make power-split``) on the final database of the second ``make signoff`` at 8357209
     - SS on the record run's workload activity, leakage at SS, TT and FF; 66.652 mW and 3.048 mW of leakage, as sign-off
     -
     -
     -
     -
     -
     - 4,574 hold buffers, not 3,764
     - power_split.rst
   * - scan order and hold repair trials, repair stage on this release's ``cts.odb``
     - repair stage, four trials; 666 hold cells against 4,028 in release 1.1
     - 11.4 (estimate)
     - 0.0
     - 5.1 (FF)
     -
     -
     - 83,021 standard cells
     - scan_order.rst
   * - threshold-voltage recovery on a copy of release 1.1's ``eco.odb``
     - recovery, fill, sign-off timing and power groups; SLVT 23.2% to 1.0%, leakage 3.05 to 1.70 mW
     - 2.0
     - 0.0
     - 11.9 (FF)
     -
     -
     -
     - vt_recovery.rst
   * - release 1.2 development run: 90e53d3 and the recovery stage, ``make signoff`` on a working build from the clock tree on
     - every stage from the clock tree, hand-off, sign-off and the project's own scripts; SIGNOFF FAIL on ``rebuilt`` alone, clock layers 100 of 101
     - 2.0
     - 0.0
     - 5.6 (FF)
     - 0 congested edges
     - 0
     - 83,128 standard cells, 675 hold cells
     - release_1_2_development.rst
   * - 165a56a clock reroute trial on the development run's ``eco.odb``
     - clock reroute stage alone; clock layers 101 of 101, every other wire unchanged
     -
     -
     -
     -
     - 0 router markers on the rerouted net
     -
     - clock_reroute.rst
   * - abbc472 release 1.2 run, one ``make signoff`` from a clean clone
     - every stage, hand-off, sign-off and the project's own scripts; SIGNOFF FAIL on ``rebuilt`` alone (28 passed), clock layers 101 of 101
     - 2.0
     - 0.0
     - 5.8 (FF)
     - 0 congested edges
     - 0
     - 83,123 standard cells, 675 hold cells
     - make_signoff_v1_2.rst
   * - a9e38a0 one ``make signoff`` from a clean clone
     - every stage, hand-off, sign-off and the project's own scripts; SIGNOFF FAIL on ``rebuilt`` alone (28 passed), views committed as f852058
     - 2.1
     - 0.0
     - 6.1 (FF)
     - 0 congested edges
     - 0
     - 83,117 standard cells, 675 hold cells
     - make_signoff_v1_2.rst
   * - f852058 release 1.2, one ``make signoff`` from a clean clone, then ``--release`` and ``make drc-full``
     - SIGNOFF PASS (29 passed), exit status 0; release SIGNOFF PASS (30 passed); DRC FULL PASS 338 of 338 windows
     - 2.1
     - 0.0
     - 6.1 (FF)
     - 0 congested edges
     - 0
     - 83,117 standard cells, 675 hold cells
     - make_signoff_v1_2.rst
   * - da52dc8 (release 1.2's flow files), a second ``make signoff`` from a clean clone
     - every stage, hand-off, sign-off and the project's own scripts; SIGNOFF PASS (29 passed), exit status 0; ``final.odb`` the same bytes as f852058's
     - 2.1
     - 0.0
     - 6.1 (FF)
     - 0 congested edges
     - 0
     - 83,117 standard cells, 675 hold cells
     - make_signoff_v1_2.rst
   * - 23a9024 release 1.3 ECO trial, stage scripts by hand on da52dc8's database
     - insertion and its route (0 markers); repair round 1 to its route, which had not converged (169 markers after pass 19, the least 113 after pass 17)
     - +5.0 (after sizing, before the repair's route); -388.3 routed insertion
     - 0.0 (after sizing); -21,865.7 routed insertion
     - 6.1 (FF)
     - not read
     - 169 (repair route, pass 19)
     - 1,155 new cells, 89 head buffers, 30 start cells removed
     - eco1.rst
   * - 8b08020 release 1.3 ECO trial, repair rounds by hand on da52dc8's database
     - insertion and repair rounds 1 to 5 (route converged in each), clock reroute, fill, GDS and hand-off on round 5
     - -11.6 (round 3, routed; cut later found wrong, DR-38)
     - -59.6 (round 3, routed)
     - 6.1 (FF)
     - not read
     - 0 (every round)
     - 1,155 new cells, 89 head buffers, 30 start cells removed
     - eco1.rst
   * - 3ac37a9 release 1.3 ECO, make in the clone of 1d208d3
     - repair rounds 1 and 2 with placement estimates for the resizer
     - -61.5 (round 1), -75.5 (round 2), routed; cut later found wrong
     - -506.4, -424.6
     - 6.1 (FF)
     - not read
     - 0
     - 1,155 new cells, 30 start cells removed
     - eco1.rst
   * - 84ef3fb release 1.3 ECO, make in the clone of 1d208d3
     - insertion with the word-level cut, repair round 1 to its sizing (stopped)
     - -981.7 (routed insertion)
     - -57,829.8
     - 6.1 (FF)
     - not read
     - 0 (insertion)
     - 1,362 new cells, 93 head buffers, 30 start cells removed
     - eco1.rst
   * - 4e8e856 release 1.3 ECO trial, step behind a register, make on da52dc8's database
     - insertion; its route stopped after pass 7; equiv, gatesim, frozen and scan flush on the insertion database
     - not read
     - not read
     - not read
     - not read
     - 4,218 (pass 7, stopped)
     - 1,733 new cells, 8 registers, 50 head buffers, 150 start cells removed
     - eco1.rst
   * - ecf5879 release 1.3 ECO, upper limit from ``normal_q`` (25b0093's insertion), make on da52dc8's database
     - insertion route (0 markers after 5 passes), repair rounds 1 and 2, clock reroute, fill, hand-off; sign-off FAIL (27 passed; ``routing``, ``lvs`` and ``parasitics`` on 42 open nets of the slew buffers)
     - +5.1 (after repair); -35.5 routed insertion
     - 0.0; -1,395.1 routed insertion
     - 6.1 (FF)
     - not read
     - 0 markers, 42 nets open
     - 1,011 new cells, 8 registers, 150 start cells removed
     - eco1.rst
   * - 494e88e release 1.3 ECO, the same insertion, make on da52dc8's database
     - repair rounds 1 and 2 with new nets made anew in the incremental route, clock reroute, fill, hand-off, sign-off SIGNOFF PASS (30 passed), ``make eco1-checks``
     - +5.1
     - 0.0
     - 6.1 (FF)
     - not read
     - 0 markers, 0 open
     - 1,101 cells added, 150 removed, 702 resized, 0 moved
     - eco1.rst
   * - d10e5c0 release 1.3 ECO, ``make eco1-signoff`` in the clone of 1d208d3 (release 1.2 rebuilt there from a clean clone)
     - every ECO stage, hand-off and sign-off SIGNOFF PASS (30 passed), exit status 0 in 65 min; every ECO database the same bytes as 494e88e's run
     - +5.1
     - 0.0
     - 6.1 (FF)
     - not read
     - 0 markers, 0 open
     - 1,101 cells added, 150 removed, 702 resized, 0 moved
     - eco1.rst
   * - 5d23f44 one ``make signoff`` from a clean clone, releases 1.2 and 1.3 in one call
     - every stage of release 1.2 and its sign-off SIGNOFF PASS (29 passed), the release 1.3 ECO and its sign-off SIGNOFF PASS (30 passed), every own script, exit status 0 in 3 h 33 min; both final databases the same bytes as before
     - +5.1 (release 1.3)
     - 0.0
     - 6.1 (FF)
     - not read
     - 0 markers, 0 open
     - 1,101 cells added, 150 removed, 702 resized, 0 moved
     - eco1.rst
   * - bfe20e2 new run with rounding and the ``pix_ready`` mask in the RTL (not kept), make on a new build
     - placement, stopped at the clock tree repair
     - -164.7 (``pix_ready``, the only failing endpoint)
     - -164.7
     - not read
     - not read
     - not read
     - 75,011 synthesized
     - eco2.rst
   * - 9169fe6 release 1.4 ECO on release 1.3's database (rebuilt at 9169fe6, md5 006a432c…), make on the main build
     - insertion and route, repair round 1 judged it closed, clock reroute (no net), fill, hand-off, ``make eco2-checks``, sign-off
     - +5.1
     - 0.0
     - 6.1 (FF)
     - not read
     - 0 markers, 0 open
     - 6 cells added, 0 removed, 0 resized, 0 moved
     - eco2.rst
   * - 5a48859 one ``make signoff`` from a clean clone, releases 1.2, 1.3 and 1.4 in one call
     - releases 1.2 and 1.3 rebuilt and signed off (SIGNOFF PASS, 29 and 30 passed), release 1.4 rebuilt and ``make eco2-checks`` passed; release 1.4's sign-off SIGNOFF FAIL (12 groups without the patched sources and their synthesis, which make did not build); exit status 2 in 5 h 12 min; all three final databases the same bytes as before
     - +5.1 (release 1.4, ECO run)
     - 0.0
     - 6.1 (FF)
     - not read
     - 0 markers, 0 open
     - 6 cells added, 0 removed, 0 resized, 0 moved
     - eco2.rst
   * - b837fac one ``make signoff`` from a clean clone, releases 1.2, 1.3 and 1.4 in one call
     - releases 1.2, 1.3 and 1.4 rebuilt and signed off (SIGNOFF PASS, 29, 30 and 30 passed), their own checks passed; exit status 0 in 5 h 07 min; all three final databases the same bytes as before
     - +5.1 (release 1.4, ECO run)
     - 0.0
     - 6.1 (FF)
     - not read
     - 0 markers, 0 open
     - 6 cells added, 0 removed, 0 resized, 0 moved
     - eco2.rst
