Release 1.4 ECO: pix_ready in the core reset
=============================================

Release 1.4 masks ``pix_ready`` with the synchronized core reset, so that no pixel word is taken at edge 2 of a core reset, the edge at which the loader is reset (tile interface, section Clocks and resets). Up to release 1.3 the port was the loader's ready register alone. The synchronized reset clears it only at edge 2, so in the cycle from edge 1 to edge 2 the port still showed its value from before the reset, and a word offered then was taken and lost at once. The change is an ECO on release 1.3's final database, with the patches in ``eco/eco2/`` and the stages of ``eco/eco2/eco2.mk`` (tile plan, section Changes after a release). The AXI ready and valid outputs were already masked with the control reset, and ``res_valid`` and ``match_valid`` carry correct beats up to edge 3, which the interface now states, so no other port needed the change.

The test
--------

The patched bench keeps the west stream at full rate into a core reset in the middle of a fill and fails on any word taken at edge 2 or later while ``rst_n`` is low. It also checks that the stream was running at edge 1 and that a word is still offered at edge 2, so the case cannot pass by not happening. ``pix_ready`` is now checked low from edge 1 on, one edge earlier than before. After the release the bench drops the rest of the cut fill and offers the next fill's first word in the same cycle, which must be taken in the first cycle after the reset and land in group 0.

On release 1.3's RTL the patched bench fails in the core reset run alone (``eco/eco2/bench_on_release.sh``, run by ``make eco2-bench-on-release`` in CI)::

    core_reset: BENCH FAIL pix_ready high during the core reset (test core_reset, edge 1716, 1716000)
    ECO2 BENCH ON RELEASE PASS: the core reset run finds release 1.3's pix_ready

With the ``pix_ready`` level check replaced by a print, in a scratch copy of the bench, the full-rate case stops on its own check (``west word taken at edge 2 of the core reset``) at six and at eight columns, with ``pix_valid 1 pix_ready 1`` at edge 2. On the patched RTL, ``signoff run signoff/pea_tile_eco2.toml --only lock,design,bench,coverage,mutants`` passes (bench 15 of 15 with 28, 5 and 5 cycles, mutants 30 of 30 and 20 of 20 in control). The sign-off draw put no mutant on the new line. Seven mutants of it, put in by hand and run through all twelve runs, were caught: the mask stuck at 1 (which is release 1.3) only by the core reset run. The eight-column check ran on cases generated with ``--columns 8`` against an RTL copy with that default, outside sign-off, which runs six columns only.

A trial of the whole flow first
-------------------------------

Before the ECO, the mask was tried in the RTL of a new run of the whole flow, together with release 1.3's rounding. Placement put the gate on the seventh level of the core reset's buffer tree, and the port path missed its budget::

    Startpoint: u_clock_reset/u_core_sync/second_stage$_DFF_P_
    Endpoint: pix_ready (output port clocked by clk)
    ...
         2   14.0   18.4   28.7  468.4 v core_rst_tree2_0_0_0_buffer/Y (BUFx12f_ASAP7_75t_L)
    ...
                      -450.0  520.0   output external delay
                            -684.7   data arrival time
                            -164.7   slack (VIOLATED)

That run was stopped at the clock tree. The locked bench is release 1.2's, so a new run with the bench changes in ``tb/`` cannot pass ``lock``, and the change was made as an ECO instead, which keeps the bench change in a patch.

The ECO run
-----------

The stages ran by make on the main build after its release 1.3 database had been rebuilt from release 1.2's (``final.odb`` md5 006a432c…, the same bytes as release 1.3's record run, with release 1.3's repair and finish scripts taking ``ECO=eco1`` by default). ``insert.tcl`` found the port buffer and the reset's source by query::

    ECO insert: pix_ready leaves through output156, fed by net156
    ECO insert: core reset tapped at core_rst, driven by u_clock_reset/_28_
    ECO insert: 5 inverters over 146.9 um and one AND gate, 6 cells
    ECO insert: new cells legalized at most 3.79 um from their start places
    ECO route: 8 nets with changed pins, 2 wires removed: core_rst net156 u_loader/eco2_ready_net ...
    ECO route: 0 violations

The first inverter stands beside the test-mode gate of the synchronizer at (141.8, 45.1) um and the AND gate beside the port buffer at (2.8, 52.9) um. The insertion route took 537 s and the first repair round judged its input closed, so no cell was resized::

    ECO repair 1, routed: worst setup slack at slow 5.1 ps
    ECO repair 1, routed: worst hold slack at slow 25.7 ps
    ECO repair 1, routed: worst hold slack at fast 6.1 ps
    ECO repair 1: route has 0 route markers, 0 unrouted nets and 0 pins over their slew limit
    ECO repair 1: route closed

No clock net left the clock layers, and fill and GDS followed (``final.gds`` 30 s).

.. list-table:: pix_ready at SS in func_aged, routed
   :header-rows: 1

   * - Database
     - Arrival (ps)
     - Slack (ps)
   * - Release 1.3, ready register to port
     - 525.4
     - +288.8
   * - Release 1.4, synchronizer through the inverters and the gate (``make eco2-paths``)
     - 585.1
     - +229.3

Sign-off
--------

After ``make eco2-handoff`` and the copy of its models into ``handoff/release_1_4/``, ``make eco2-signoff`` (``signoff run signoff/pea_tile_eco2.toml --record``) ended::

    PASS  frozen       6 of 6 items passed, 254 s
    PASS  gatesim      24 of 24 items passed, 305 s
    PASS  equiv        6 of 6 items passed, 164 s
    PASS  slack        72 of 72 items passed, 1008 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS pea_tile_eco2: 30 passed; not applicable: antenna, levels, faults, record

.. list-table:: Release 1.3 and release 1.4, from their sign-off runs
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Cells added, removed, resized, moved (against the start)
     - 1,101, 150, 702, 0
     - 6, 0, 0, 0
   * - Nets rerouted
     - 1,466 and the repair's
     - 8
   * - Setup, worst mode and corner (``func_aged``, SS)
     - +5.1 ps
     - +5.1 ps
   * - Hold, worst (``func_aged`` and ``shift_aged``, FF)
     - +6.1 ps
     - +6.1 ps
   * - Power on the workload, leakage at SS
     - 63.66 mW, 1.79 mW
     - 63.66 mW, 1.79 mW
   * - Static IR drop, port skew
     - 1.90%, 17.4 ps
     - 1.90% (12.0 mV), 17.5 ps
   * - Wire
     - 517.5 mm
     - 517.7 mm

``make eco2-checks`` passed on the same database: clock layers 101 of 101, clock skew 39.9 ps at SS and 29.5 ps at FF, SLVT 2.6% of 84,074 cells, pin order as in ``handoff/pea_tile.pins.csv``, scan hops hold by 6.1 ps or more, and SCAN PASS with 16 chains of 421 to 430 flops. The hand-off check timed the standalone constraints within 0.1 ps of the mode files, and every Liberty model lies within 0.00 ps of the tile.

``signoff run signoff/pea_tile_eco2.toml --release`` on the same database, with its own output folder, ended ``SIGNOFF PASS pea_tile_eco2: 31 passed``, ``record`` included (19 of 19 figures within their bands of the rows just written). ``make eco2-drc-full`` ran the flow's deck on all 338 windows of the GDS::

    markers: 212071 in 18 rules over 338 windows; stock rules from the sign-off record run: 17
      M1.S.4-5                     4 markers in   4 windows  accepted
    DRC FULL PASS: 338 of 338 windows, no rule beyond a stock block's (1 rule not run)

The four M1.S.4-5 markers are release 1.3's, and ACTIVE.LUP.1 was not run, as on the earlier releases (``runs/drc_full.rst``).

The clean-clone run at 5a48859
------------------------------

Commit 5a48859 was cloned into a new folder beside the locked limits, ``build/`` was linked to a new empty folder on a newly set-up machine, and ``make signoff`` ran once, with no other make call before it and no file of the clone changed while it ran. It started at 02:43 on 2026-12-24 and ended at 07:55 (5 h 12 min) with exit status 2, so it does not release release 1.4.

- Release 1.2 was rebuilt with the same ``final.odb`` as its release run (sha1 72781f6e…), and its sign-off ended ``SIGNOFF PASS pea_tile: 29 passed``. Its own scripts passed.
- Release 1.3 was rebuilt with the same ``final.odb`` as its release run (md5 006a432c…), and its sign-off ended ``SIGNOFF PASS pea_tile_eco1: 30 passed``. ``make eco1-checks`` passed.
- Release 1.4's ECO stages rebuilt the same ``final.odb`` as the ECO run at 9169fe6 (md5 aa322d70…), its hand-off passed its model check (every model within 0.00 ps), and ``make eco2-checks`` passed (clock layers 101 of 101, skew 39.9 ps at SS and 29.5 ps at FF, SLVT 2.6% of 84,074 cells, pin order, scan hops hold by 6.1 ps or more, SCAN PASS with 16 chains of 421 to 430 flops).
- Release 1.4's sign-off failed::

    SIGNOFF FAIL pea_tile_eco2 (not signed off): 18 passed; failed: design, bench, coverage, mutants, gatesim, size, equiv, rtl, macros, power, ir, goals

  Every failed group stopped on a missing file: the patched sources (``build/eco2/src/``) and their synthesis (``build/eco2/synth/1_synth.v``). ``make eco2-signoff`` did not depend on them, since the ECO's own stages insert hand-placed cells and never read them. In the ECO run at 9169fe6 they were left in the build folder by earlier calls of ``make eco2-sources`` and ``make eco2-synth``, so the fault did not show there. ``eco2-signoff`` now depends on the synthesis, which depends on the sources.

  With that change copied into the same clone, one ``make eco2-signoff`` (07:59 to 08:31) built the sources and the synthesis, left every ECO stage as it was, and ended ``SIGNOFF PASS pea_tile_eco2: 30 passed``, with ``runs/signoff.csv`` unchanged. That run was not from a clean clone, so it releases nothing.

The three ``--record`` runs left ``runs/signoff.csv`` as committed. The manifest in ``handoff/release_1_4/`` is this run's: its views were built from the committed tree, and the earlier one was written from a working tree with uncommitted document changes. The SPEF and GDS files differ from the earlier run's only in their headers' dates.

The clean-clone run at b837fac
------------------------------

Before this run, every recipe that ``make signoff`` reaches was read against the files that its scripts open, for a file read from the build folder that is neither a prerequisite nor made by that recipe, the cause of the failure at 5a48859. The record run's activity, which ``make power-split`` reads, had no rule; ``handoff-check`` read the standalone SDCs with no prerequisite on ``handoff-sdc``; the global route's guides and two extractions were side products of their stages; and release 1.4's insertion found the guides of release 1.3's last repair round by reading its logs. Each is now a prerequisite, or a target of the rule that writes it (b837fac). On the build folder of the run at 5a48859, the stages whose checksum lists changed ran again under the new rules, release 1.2 from the clock reroute and releases 1.3 and 1.4 from their insertions, and made the same ``final.odb`` files (sha1 72781f6e…, md5 006a432c… and aa322d70…). ``make power-split`` with the activity moved away stopped on its rule, naming the record run that writes it.

Commit b837fac was then cloned into a new folder beside the locked limits, ``build/`` was linked to a new empty folder, and ``make signoff`` ran once, with no other make call before it and no file of the clone changed while it ran. It started at 09:39 on 2026-12-24 and ended at 14:46 (5 h 07 min) with exit status 0. The rebuild above (09:40 to 11:12) and one ``.ci/run`` of a0595b6 (11:45 to 11:53, passed in 466 s) shared the machine with it.

- Release 1.2 was rebuilt with the same ``final.odb`` as its release run (sha1 72781f6e…), and its sign-off ended ``SIGNOFF PASS pea_tile: 29 passed``. Its own scripts passed, the power split included.
- Release 1.3 was rebuilt with the same ``final.odb`` as its release run (md5 006a432c…), and its sign-off ended ``SIGNOFF PASS pea_tile_eco1: 30 passed``. ``make eco1-checks`` passed (clock layers 101 of 101, skew 39.9 ps at SS and 29.4 ps at FF, SLVT 2.6% of 84,068 cells, pin order, scan hops hold by 6.1 ps or more, SCAN PASS with 16 chains of 421 to 430 flops, and the repair's unrouted-net count refusing a removed wire).
- Release 1.4 was rebuilt with the same ``final.odb`` as the ECO run at 9169fe6 (md5 aa322d70…), and its sign-off ended ``SIGNOFF PASS pea_tile_eco2: 30 passed``. ``make eco2-checks`` passed (clock layers 101 of 101, skew 39.9 ps at SS and 29.5 ps at FF, SLVT 2.6% of 84,074 cells, pin order, scan hops hold by 6.1 ps or more, SCAN PASS with 16 chains of 421 to 430 flops); its hand-off passed its model check (every model within 0.00 ps) and the standalone constraints timed within 0.1 ps of the mode files.

The three ``--record`` runs left ``runs/signoff.csv`` as committed. The manifest in ``handoff/release_1_4/`` is this run's; its SPEF and GDS files differ from the run at 5a48859 only in their headers' dates. This run releases release 1.4 at b837fac.

Not run or left open
--------------------

- ``make drc-full``, ``make eco1-drc-full``, ``make eco2-drc-full``, ``make eco1-paths`` and ``make eco2-paths``, which ``make signoff`` does not reach, still read the record runs' output or the repair logs with no prerequisite on them.
- The picture of the new cells is not kept: at the die's scale the six cells do not show.
- ``eco/eco2/insert.tcl`` repeats the routing part of release 1.3's insertion script, and ``eco/eco2/bench_on_release.sh`` the bench build of release 1.3's, since release 1.3's insertion and bench scripts were left as they are, so that its database is rebuilt by the same commands.
- The eight-column run of the new test was made outside sign-off, on generated cases and an RTL copy with that default, and is not repeated by CI.
