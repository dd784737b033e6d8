Threshold-voltage recovery on the routed database
=================================================

Release 1.1 left 23.2% of its standard cells in SLVT, and those drew 1.30 mW of the 1.76 mW that the standard cells leak at SS (``make power-split``). The timing ECO and the repairs before it pick SLVT wherever it helps a path, and nothing took it back where the path later had slack. The recovery stage (``flow/vt_recover.tcl``, between the ECO and the fill) moves every cell off the clock tree one flavour slower on the same footprint and then takes back the cells that a path, a slew or a hold check needs (tile plan, section Routing and ECO). The wires stay as routed, so the stage needs no routing.

Trial on the release 1.1 database
---------------------------------

The stage ran on a copy of the ``eco.odb`` of release 1.1's second ``make signoff``, at 4 threads, and the fill and GDS steps followed. Sign-off's timing and power groups then ran on the result, each into a folder of its own (``signoff run signoff/pea_tile.toml --only parasitics,electrical,slack,corners,exceptions,constrained,clocks,sdc`` and ``--only power``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - After recovery
   * - Cells one flavour slower
     -
     - 19,252 SLVT to LVT, 21,115 LVT to RVT
   * - SLVT share (stage's count)
     - 23.2%
     - 1.0%
   * - Leakage at SS, the stage's estimate
     - 2.903 mW
     - 1.666 mW
   * - Sign-off ``leakage_power_mw``
     - 3.05 mW
     - 1.70 mW
   * - Sign-off ``power_mw``
     - 66.65 mW
     - 63.50 mW
   * - Sign-off setup (``func_aged``, SS)
     - +13.6 ps
     - +2.0 ps
   * - Sign-off hold (FF)
     - +6.0 ps
     - +11.9 ps
   * - Slew and capacitance misses
     - 0
     - 0
   * - Stage run time
     -
     - 9 min 47 s

Sign-off read the recovered database's worst setup as 2.038 ps against the stage's 2.0 ps, and its hold as 11.883 ps against 11.9 ps, so the stage's 2 ps margin stands on its own extraction. Hold improves because slower data cells add delay, and the stage reverted no cell for hold.

In the development run
----------------------

The same stage ran in the development run of this release (``make signoff`` on a working build at 2342a83 and the stage's first version, from the clock tree on). It took 451 s at 8 threads::

   vt recovery: 42625 cells one flavour slower, 20235 of them SLVT; 534 clock tree cells and gates kept
   vt recovery: cells swapped: 19226 SLVT to LVT, 21124 LVT to RVT
   vt recovery: SLVT share 24.3% before, 1.2% after
   vt recovery: leakage at SS 2.911 mW before, 1.670 mW after
   vt recovery: worst setup at SS 18.7 ps before, 2.0 ps after
   vt recovery: worst hold at FF 5.8 ps before, 5.6 ps after
   vt recovery: 0 slew and 0 capacitance violations after

The slack that the recovery spent is the setup slack above 2 ps: 16.7 ps at SS in that run, 11.6 ps on release 1.1's database. The same stage at 4 threads on that run's ``eco.odb``, and the stage with the review's fixes (DR-26 and DR-27) at 8 threads, wrote byte-identical ``vt_recover.odb`` files and swap lists (40,350 swaps), so the result does not depend on the thread count and the fixes did not change it.

What was not checked
--------------------

The stage times ``func_aged`` alone, with ``scan_en`` low and high and the AXI inputs' shift-mode delay. The other modes and sign-off's port budgets are judged by sign-off on the final database, not by the stage. The trial on release 1.1's database ran only sign-off's timing and power groups, not DRC, LVS or equivalence.
