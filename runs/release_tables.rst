Figures of releases 1.0 to 1.3
==============================

Release 1.3 (5d23f44)
---------------------

While release 1.3 was current, the README held its targets and results, as below. They moved here when the README took up release 1.4's figures. The figures come from the ECO stages run by make at 494e88e on release 1.2's database of the clean-clone run at da52dc8, and from ``signoff run signoff/pea_tile_eco1.toml --record`` on the result (Release 1.3 ECO: rounding to nearest).

.. list-table:: Targets and results of release 1.3
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.3
     - Run
   * - Function
     - round to nearest, halves up, every directed case and the workload on RTL and on the ECO netlist
     - ``bench`` 15 of 15 on RTL (tile time 28, latencies 5 and 5 cycles), ``gatesim`` 24 of 24 on the ECO netlist, ``equiv`` 6 of 6 against the patched RTL's netlist
     - sign-off
   * - Start cells moved, clock tree, pins, outline
     - 0, unchanged
     - 0 moved, ``frozen`` 7 of 7 (8 new registers and 150 removed start cells listed)
     - sign-off
   * - Cells added by the ECO
     - at most 2,500
     - 1,101 (150 removed, 702 resized or swapped)
     - sign-off
   * - Setup, every mode, at SS, TT and FF
     - no negative slack
     - +5.1 ps (``func_aged``, SS)
     - sign-off
   * - Hold, every mode, fresh and aged
     - no negative slack
     - +6.1 ps (``func_aged`` and ``shift_aged``, FF)
     - sign-off
   * - Hold buffers
     - at most 1,000
     - 675, 51 of them on scan hops
     - ``make eco1-scan-crossings``
   * - SLVT share / leakage at SS
     - at most 15% / at most 2.1 mW
     - 2.6% of 84,068 cells / 1.79 mW
     - ``make eco1-vt-share``, sign-off
   * - Clock nets above the leaf level on M5 to M7
     - 101 of 101
     - 101 of 101
     - ``make eco1-clock-layers``
   * - Slew
     - 100 ps on data, 60 ps on clocks
     - 0 pins over in any mode and corner
     - sign-off
   * - Port registers from the mean arrival
     - 50 ps (100 ps on ``clk_ctrl``)
     - 17.4 ps
     - sign-off
   * - Clock skew
     - 40 ps at SS, 25 ps at FF (tile plan, Clock tree)
     - 39.9 ps at SS, **29.4 ps at FF, missed**
     - ``make eco1-clock-tree``
   * - Static IR drop at SS
     - at most 2.5% per rail
     - 1.90% (12.0 mV)
     - sign-off
   * - Power at SS on the workload
     - reported
     - 63.66 mW (release 1.2: 63.45 mW)
     - sign-off
   * - Routing
     - 0 router markers, no open net
     - 0 markers, 0 opens, 517.5 mm of wire
     - sign-off
   * - DRC and LVS
     - no class of error beyond a stock block's
     - sign-off DRC on its 68 windows and LVS passed; whole die DRC FULL PASS on 338 of 338 windows, M1.S.4-5 (4 markers) accepted by its written reason and ACTIVE.LUP.1 not run
     - sign-off, ``make eco1-drc-full``
   * - Scan
     - chains flushed on the final netlist
     - 16 chains, 15 of 421 or 422 flops and one of 430, SCAN PASS, scan hops hold by 6.1 ps or more
     - ``make eco1-scan-check``, ``make eco1-scan-crossings``
   * - Hand-off views
     - rebuilt views equal to the committed ones, models within 1 ps of the tile
     - ``rebuilt`` 6 of 6, every model within 0.00 ps, constraints within 0.1 ps
     - ``make eco1-handoff``, sign-off
   * - Sign-off, and sign-off for release
     - SIGNOFF PASS
     - **SIGNOFF PASS**, 30 passed; ``--release`` on the same database **SIGNOFF PASS**, 31 passed, ``record`` included
     - sign-off
   * - One ``make signoff`` from a clean clone, both releases
     - SIGNOFF PASS for each, exit status 0
     - **SIGNOFF PASS** for both (29 and 30 passed), exit status 0, at 5d23f44 (3 h 33 min)
     - 

Release 1.2 (f852058)
---------------------

While release 1.2 was current, the README held its targets and results and its exit criteria, as below. They moved here unchanged when the README took up release 1.3's figures.

Release 1.2 is commit f852058. Its figures come from one ``make signoff`` from a clean clone of f852058 into an empty build folder, which ended with exit status 0 and SIGNOFF PASS, and from ``signoff run --release`` on its database. A second ``make signoff`` from a clean clone of da52dc8, whose flow files are release 1.2's, built the same database and gave the same figures. Figures that only that run's reports keep are marked da52dc8. Both runs are recorded in the release 1.2 run record (Clean-clone ``make signoff`` runs for release 1.2). Where a target is release 1.2's own, set on top of the specification's limits, the limit says so.

.. list-table:: Targets and results of release 1.2
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.2
     - Commit, run
   * - 5x5 tile time, sustained
     - at most 32 cycles
     - 28 (``bench_tile_cycles``)
     - f852058, ``make signoff``
   * - Coefficient address to accumulate
     - at most 5 cycles
     - 5 (``bench_coef_latency``)
     - f852058, ``make signoff``
   * - Last accumulate to first result beat and match beat
     - at most 7 cycles
     - 5 (``bench_drain_latency``)
     - f852058, ``make signoff``
   * - Coverage
     - 90% of lines and of branches
     - 100% of lines, 98.8% of branches
     - da52dc8, ``make signoff``
   * - Mutants
     - 26 of 30, 14 of 20 in control
     - 30 of 30, 20 of 20
     - da52dc8, ``make signoff``
   * - Instances
     - about 50,000 planned, with COLUMNS from 6 to 8 nearest it
     - 74,441 synthesized with COLUMNS = 6
     - f852058, ``make signoff``
   * - Standard cells in the final layout
     - release 1.2: at most 84,000
     - 83,117 (10,644.8 um2)
     - f852058, ``make signoff``
   * - Outline
     - 2:1, 50% starting utilization, die at most 33,600 um2
     - die 259.2 x 129.6 um (33,592 um2), core 254.88 x 125.28 um, 49.1% at the floorplan
     - c2ee4d5, ``make floorplan``; f852058, ``make signoff``
   * - Setup, every mode, at SS, TT and FF
     - no negative slack
     - +2.1 ps (``func_aged``, SS)
     - f852058, ``make signoff``
   * - Hold, every mode, fresh and aged, at SS, TT and FF
     - no negative slack
     - +6.1 ps (``func_aged`` and ``shift_aged``, FF)
     - f852058, ``make signoff``
   * - Slew
     - 100 ps on data, 60 ps on clocks
     - 0 pins over in any mode and corner, worst data pin 90.9 ps at SS, worst clock pin 53.1 ps at SS and 43.9 ps at FF
     - f852058, ``make signoff`` (data pin da52dc8)
   * - Port registers from the mean arrival
     - 50 ps (100 ps on ``clk_ctrl``)
     - 17.5 ps on ``clk``, 16.8 ps on ``clk_ctrl`` (``func_aged``, SS)
     - f852058, ``make signoff`` (``clk_ctrl`` da52dc8)
   * - Clock skew
     - 40 ps at SS, 25 ps at FF (tile plan, Clock tree)
     - 39.9 ps at SS, **29.5 ps at FF, missed**
     - f852058, ``make clock-tree``
   * - Clock insertion delay, mean over registers
     - 330 ps at SS, 200 ps at FF, SRAMs within 20 ps of the mean, no delay buffers
     - 296.2 ps at SS (223.8 to 316.9), 185.8 ps at FF (142.5 to 203.5), SRAMs 6.4 ps early to 6.1 ps late at SS, no delay buffers
     - f852058, ``make clock-tree`` (means and SRAMs da52dc8)
   * - Clock nets above the leaf level on M5 to M7
     - no wire below M5 beyond pin access
     - all 101 nets
     - f852058, ``make clock-layers``
   * - Hold buffers
     - release 1.2: at most 1,000, at most 300 on scan hops
     - 675, 51 of them on scan hops
     - f852058, ``make scan-crossings``
   * - SLVT share
     - at most 28% of instances (release 1.2: at most 15%)
     - 1.2%
     - f852058, ``make vt-share``
   * - Leakage at SS
     - release 1.2: at most 2.1 mW
     - 1.71 mW
     - f852058, ``make signoff``
   * - Power at SS on the workload
     - reported (release 1.2: below release 1.1's 66.65 mW, with its split)
     - 63.45 mW, of which SRAMs 42.92, combinational 12.88, sequential 4.22 and clock network 3.44 mW
     - f852058, ``make signoff`` and ``make power-split``
   * - Static IR drop at SS
     - at most 2.5% per rail
     - 1.90% (12.0 mV, VSS), 1.85% (VDD)
     - f852058, ``make signoff``
   * - Routing
     - 0 router markers, signals on M1 to M7
     - 0 markers, 501.0 mm of wire
     - f852058, ``make signoff``
   * - DRC and LVS
     - no class of error beyond a stock block's
     - sign-off DRC passed on its 68 windows of 10 um out of 338, LVS passed. Whole die (``make drc-full``, the flow's deck in every window) gave DRC FULL PASS on 338 of 338 windows, with M1.S.4-5 (4 markers) accepted by its written reason and ACTIVE.LUP.1 not run
     - f852058, ``make signoff`` and ``make drc-full``
   * - Scan
     - 16 balanced chains, flushed on the final netlist
     - 16 chains of 421 or 422 flops, SCAN PASS, scan hops hold by 6.1 ps or more at FF, the 12 between ``clk`` and ``clk_ctrl`` by 66.4 ps or more
     - f852058, ``make scan-check`` and ``make scan-crossings``
   * - Hand-off views
     - rebuilt views equal to the committed ones, models within 1 ps of the tile
     - ``rebuilt`` 6 of 6, every model within 0.00 ps of the tile, constraints within 0.1 ps
     - f852058, ``make signoff`` (constraints da52dc8)
   * - Sign-off in one ``make signoff`` from a clean clone
     - SIGNOFF PASS
     - **SIGNOFF PASS**, 29 passed, ``lock`` and ``rebuilt`` included, exit status 0 in 106 min. The second run gave the same in about 122 min
     - f852058 and da52dc8, ``make signoff``
   * - Sign-off, release
     - SIGNOFF PASS, nothing open
     - **SIGNOFF PASS**, 30 passed, ``record`` included
     - f852058, ``signoff run --release``

The four exit criteria hold on the one run at f852058. Sign-off passed with every timing, slew and hold check at both corners, fresh and aged. All 101 clock nets above the leaf level are on M5 to M7. A 5x5 tile takes 28 cycles, with fixed latencies of 5 and 5 cycles. The abstract, the four Liberty models and the pin file were rebuilt equal to ``handoff/``.

Release 1.1 (8357209)
---------------------

While release 1.1 was current, the README held its targets and results and its exit criteria, as below. They moved here unchanged when release 1.2 replaced them in the README. The comparison of release 1.2 with release 1.1 is in the release 1.2 run record (Clean-clone ``make signoff`` runs for release 1.2, section Release 1.2: the run at f852058).

Figures name the commit whose files produced them and the run. They come from one ``make signoff`` from a clean clone of release 1.1 (commit 8357209) into an empty build folder (``runs/make_signoff_v1_1.rst``). The call rebuilt every stage, the hand-off views and their checks, ran ``signoff run signoff/pea_tile.toml --record`` and then the project's own scripts, and ended with exit status 0 in 225 min 28 s. Its sign-off ended **SIGNOFF PASS**, 29 passed, ``lock`` and ``rebuilt`` included. The release run that followed was cut short when the machine stopped, and its build folder was lost. A second ``make signoff`` from the same clone into a new empty folder (245 min 39 s, exit status 0) repeated every flow line, sign-off line and line of the project's own scripts, and ``signoff run --release`` from the same clone on that database then gave **SIGNOFF PASS** too. The first run's database is the one that the ``make signoff`` at 66660a0 built (``runs/make_signoff_66660a0.rst``): the same ODB and DEF bytes, the same GDS layout, and every figure of the record run the same.

.. list-table:: Targets and results of release 1.1
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Commit, run
   * - 5x5 tile time, sustained
     - at most 32 cycles
     - 28 (``bench_tile_cycles``)
     - 8357209, ``make signoff``
   * - Coefficient address to accumulate
     - at most 5 cycles
     - 5 (``bench_coef_latency``)
     - 8357209, ``make signoff``
   * - Last accumulate to first beat and match beat
     - at most 7 cycles
     - 3 and 5; figure 5 (``bench_drain_latency``)
     - 8357209, ``make signoff``
   * - Coverage
     - 90% of lines and branches
     - 100% lines, 98.8% branches
     - 8357209, ``make signoff``
   * - Mutants
     - 26 of 30, 14 of 20 in control
     - 30 of 30, 20 of 20
     - 8357209, ``make signoff``
   * - Instances
     - about 50,000 planned; COLUMNS 6 to 8 nearest it
     - 74,441 synthesized with COLUMNS = 6, 86,777 standard cells in the final layout
     - 8357209, ``make signoff`` (``make synth``, ``make vt-share``)
   * - Outline
     - 2:1, 50% starting utilization, die at most 33,600 um2
     - die 259.2 x 129.6 um (33,592 um2) fixed since the freeze, core 254.88 x 125.28 um, 49.1% at the floorplan
     - c2ee4d5 ``make floorplan``; 8357209, ``make signoff``
   * - Setup, every mode, SS and FF (and TT)
     - no negative slack
     - +13.6 ps (func_aged at SS)
     - 8357209, ``make signoff``
   * - Hold, every mode, SS and FF (and TT)
     - no negative slack
     - +6.0 ps (func_aged at FF)
     - 8357209, ``make signoff``
   * - Slew
     - 100 ps on data, 60 ps on clocks
     - 0 pins over in any mode and corner; worst data pin 87.3 ps at SS, worst clock pin 50.2 ps at TT
     - 8357209, ``make signoff``
   * - Port skew at port registers
     - 50 ps (100 ps on clk_ctrl)
     - 15.5 ps at SS on clk, 17.2 ps on clk_ctrl (func_aged)
     - 8357209, ``make signoff``
   * - Clock transition at every clock pin, SS and FF
     - 60 ps
     - 58.8 ps at SS, 47.5 ps at FF
     - 8357209, ``make signoff`` (``make clock-tree``)
   * - Clock skew and insertion delay
     - 40 ps and 330 ps at SS, 25 ps and 200 ps at FF (tile plan, Clock tree)
     - 39.7 ps, 223.0 to 314.4 ps (mean 292.0) at SS; **28.6 ps**, 141.2 to 200.0 ps (mean 183.4) at FF; SRAMs 7.9 ps early to 12.2 ps late; no delay buffers
     - 8357209, ``make signoff`` (``make clock-tree``)
   * - Clock nets above the leaf level on M5 to M7
     - no wire below M5 beyond pin access
     - met: all 101 nets (33 failed in release 1.0)
     - 8357209, ``make signoff`` (``make clock-layers``)
   * - Hold buffers
     - as few as the skew allows
     - 4,574 (6,186 in the first full pass), 3,009 of them on scan hops and 1,565 on functional paths; the report of that run counted only the 3,764 at the top of the hierarchy (``runs/scan_order.rst``)
     - 8357209, ``make signoff`` (``make clock-tree``, ``make scan-crossings``)
   * - Static IR drop at SS
     - at most 2.5% per rail
     - 1.91% (12.1 mV, VSS), 1.87% (11.8 mV, VDD)
     - 8357209, ``make signoff``
   * - DRC and LVS
     - no class of error beyond a stock block's
     - sign-off: 0 violations on the 68 windows of 10 um that it draws out of 338, the same 68 in the release run; LVS clean. Whole die, own check (``make drc-full``, the flow's deck in every window): no rule beyond a stock block's, with M1.S.4-5 (4 markers at AO31x2 pins) taken as stock by its written reason, and ACTIVE.LUP.1 not run
     - 8357209, ``make signoff``; whole die on the second ``make signoff``'s database and on 66660a0's, ``runs/drc_full.rst``
   * - Routing
     - 0 router markers, M1 to M7 for signals
     - 0 markers, 494 mm of wire
     - 8357209, ``make signoff``
   * - SLVT share
     - at most 28% of instances
     - 23.2%
     - 8357209, ``make signoff`` (``make vt-share``)
   * - Scan
     - 16 balanced chains, flushed on the final netlist
     - 16 chains of 421 or 422 flops, SCAN PASS; scan hops hold by 6.0 ps or more at FF, the 28 between clk and clk_ctrl registers by 44.1 ps
     - 8357209, ``make signoff`` (``make scan-check``, ``make scan-crossings``)
   * - Hand-off views
     - rebuilt views equal to the committed ones; models within 1 ps of the tile
     - ``rebuilt`` 6 of 6 in the record and the release run; every model within 0.00 ps of the tile; constraints within 0.1 ps
     - 8357209, ``make signoff`` and ``signoff run --release``
   * - Power
     - reported
     - 66.7 mW on the workload (42.9 mW in the SRAMs)
     - 8357209, ``make signoff``
   * - Sign-off in one ``make signoff`` from a clean clone
     - SIGNOFF PASS
     - **SIGNOFF PASS**, 29 passed, ``lock`` and ``rebuilt`` included (``record`` not applicable in a ``--record`` run); ``make`` exit status 0; 225 min 28 s
     - 8357209, ``make signoff``
   * - Sign-off, release
     - SIGNOFF PASS, nothing open
     - **SIGNOFF PASS**, 30 passed (frozen, antenna, levels and faults not applicable), ``lock``, ``rebuilt`` and ``record`` included; 28 min 44 s
     - 8357209, ``signoff run --release`` on the second ``make signoff``'s database

Release 1.1 is commit 8357209. Its flow files are those of 66660a0. The commits between add only the hand-off models and the record of the run at 66660a0, documents, pictures and report excerpts, and empty ``signoff/pending``. ``make signoff`` from a clean clone of 8357209 beside the locked limits rebuilt everything and passed, twice, and ``signoff run signoff/pea_tile.toml --release -j 14`` from the same clone judged the second run's database (``runs/make_signoff_v1_1.rst``). The commits after it up to 48f3b4f add records, documents, the whole-die DRC check and the clock skew trials, and change no step that ``make signoff`` runs. The exit criteria stood as follows.

.. list-table:: Exit criteria at release 1.1
   :header-rows: 1

   * - Exit criterion
     - Figure
     - State
   * - 1. SIGNOFF PASS at both corners under the grade's derate and transition limits, hold met fresh and aged, in one ``make signoff`` from a clean clone
     - SIGNOFF PASS in each of two ``make signoff`` calls at 8357209 (29 passed) and in the release run on the second one's database; setup +13.6 ps, hold +6.0 ps, slew 0 pins over
     - met
   * - 2. Clock-layer report: every clock net above the leaf level on M5 to M7 beyond pin access
     - all 101 nets, on the routed and the final database
     - met
   * - 3. Sustained 5x5 tiles in 32 cycles or fewer, both fixed latencies met
     - 28 cycles; 5 and 5 cycles
     - met
   * - 4. Hand-off views
     - abstract, four Liberty models and the pin file rebuilt equal to ``handoff/`` in the record and the release run; models within 0.00 ps; constraints within 0.1 ps
     - met

Release 1.1's layout pictures in ``runs/`` were drawn by the scripts of ``make backend-images`` on the build folder of the one ``make signoff`` at 66660a0, whose layout the runs at 8357209 repeated. Its congestion map was release 1.0's file, since the stages up to global routing had not changed. The pictures of release 1.2 have replaced them.

Release 1.0 (d13525a)
---------------------

Release 1.0 (d13525a) had setup +14.1 ps, hold +8.1 ps, worst data slew 96.9 ps, clock skew 40.6 ps at SS and 27.9 ps at FF, and 33 of 101 clock nets with wire below M5 (``runs/make_signoff_v1_0.rst``).
