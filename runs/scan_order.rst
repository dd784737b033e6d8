Scan chains in clock-tree order and hold repair with delay cells
================================================================

Release 1.1 stitched the chains by position after global placement, and its hold repair put a margin of 15 ps on every endpoint, scan inputs included. We ordered the chains again after the clock tree, repaired the scan inputs in a pass of their own, and let the HB delay cells in for hold. This record gives the figures at the clock tree and repair stages that decided the change.

The count of release 1.1
------------------------

The scan-crossing report counted hold buffers by the start of the instance name (``hold*``). Hold buffers that the repair puts inside a module carry the module path in front (``u_coef_path/hold16762``), so they were missed. With the name's last part matched instead, the final database of the second ``make signoff`` at release 1.1 holds 4,574 hold buffers, not 3,764: 3,009 on scan hops, as reported, and 1,565 on functional paths, not 755. Every one of them is a BUFx2 (RVT)::

   hold buffers in the database                     4574
   hold buffers on scan hops                        3009
   hold buffers on functional paths                 1565
   worst hold slack on any scan hop                  6.0 ps

The clock tree report counted the same way and is corrected too.

Why the hops took buffers
-------------------------

On the release 1.1 clock tree (``cts.odb`` of its second ``make signoff``, placement estimates, ``func_aged`` with ``scan_en`` high, FF), a hop between two flops on the same leaf net holds by 5 to 35 ps before repair, 19.5 ps on average, with the check's 10 ps of uncertainty included. A hop holds about 16 ps less whatever the capturing flop is clocked after the launching one. In the positional order, 3,325 of the 6,734 hops went to a later leaf, 153 by more than 5 ps and 43 by more than 10 ps. The 15 ps margin then asked for buffers on most hops, even on the 988 same-leaf hops that held by 5 to 15 ps.

Order
-----

We compared orders on that tree by the early FF arrival at each flop's clock pin (estimates), with each chain keeping its flops:

.. list-table::
   :header-rows: 1

   * - Order within a chain
     - Hops to a later flop by more than 5 / 10 / 15 ps
     - Worst
     - Leaf steps
     - Tap steps
     - Estimated hop wire
   * - By position (release 1.1)
     - 153 / 43 / 5
     - 18.3 ps
     - 2,372
     - 1,108
     - 12.1 mm
   * - Taps by position, leaves latest first
     - 46 / 21 / 4
     - 18.8 ps
     - 629
     - 195
     - 24.6 mm
   * - Taps latest first, leaves latest first (taken)
     - 14 / 0 / 0
     - 8.1 ps
     - 629
     - 195
     - 30.4 mm
   * - Leaves latest first, taps ignored
     - 2 / 0 / 0
     - 5.6 ps
     - 629
     - 483
     - 39.8 mm
   * - Flops latest first
     - 0 / 0 / 0
     - 0.0 ps
     - 3,469
     - 2,666
     - 138.4 mm

We took the third order. On that tree it keeps every hop within 8.1 ps of its launching flop's arrival for less wire than ordering by leaf alone, and no lockup latch is needed. With the tree of this release (one round of tap re-sourcing) 12 hops are more than 5 ps late and the worst 11.3 ps, which the 16 ps that a hop holds still covers. The stage prints::

   scan order: 16 chains of 421 to 422 flops, 6734 hops, 631 between leaves, 197 between taps, 84 repeaters removed
   scan order: a hop's capturing flop is at most 11.3 ps later than its launching one (FF, early arrival)

The second line was added after the run of this record, and its figure comes from the same script on that run's ``cts.odb``.

Repair stage
------------

Each trial ran ``flow/cts_repair.tcl`` on the same ``cts.odb`` (this release's tree). The hold buffers are counted at the end of the stage.

.. list-table::
   :header-rows: 1

   * - Trial
     - Functional margin
     - Scan margin
     - HB cells
     - Functional endpoints, cells
     - Scan endpoints, cells
     - Setup at the end (SS)
   * - Release 1.1 (positional order, one pass)
     - 15 ps
     - 15 ps
     - no
     - 3,092 endpoints, 4,028 cells in one pass
     -
     - 20.3 ps
   * - r1
     - 15 ps
     - 5 ps
     - no
     - 786, 1,190
     - 29, 102
     - 20.1 ps
   * - r2
     - 15 ps
     - 5 ps
     - yes
     - 786, 675
     - 29, 48
     - -133.2 ps
   * - r3
     - 10 ps
     - 5 ps
     - yes
     - 524, 438
     - 28, 47
     - 11.4 ps
   * - r4 (taken), AXI inputs as the shift modes count them
     - 10 ps
     - 5 ps
     - yes
     - 580, 618
     - 28, 47, and 1 in a last pass
     - 11.4 ps

In r2 the repair, which may break setup there, put HB4 cells (about 120 ps each at SS) on paths with little setup slack and lost 132 ps. At 10 ps it stayed at 11.8 ps. The review of the change found why these paths take hold cells at all. They run between ``clk`` and ``clk_ctrl``, and with both corners in one session ``clk_ctrl`` takes the other corner's latency up to its gate, so their hold checks read 60 to 130 ps too pessimistic in the flow (design review, DR-21). The worst setup path of r3 and r4 (``coef_ack`` to ``rdata_low[2]``, 11.4 ps) carries three HB4 cells on such a path. The setup loss of r2 and much of the hold repair on those paths and on the AXI inputs answer that artefact, not a real miss. The electrical repair that follows resized some hold cells and took FF hold to -4.2 ps in r2 and r3, so r4 ends with a last hold pass at 5 ps. r4 also repairs the AXI inputs' hold against the shift modes' input delay here, before routing, where release 1.1 did it only in the ECO (546 buffers on 65 endpoints there). The stage ends with 666 hold cells (626 HB4, 10 HB1, 30 BUFx2), setup +11.4 ps at SS and hold +5.1 ps at FF. The electrical repair before it adds 1,402 buffers, against 1,080 in release 1.1. We expect most of the difference on the long tap steps of the chains, but did not count it.

What was not checked here
-------------------------

The figures above are placement estimates at the repair stage. The routed figures, the ECO's hold buffers and sign-off's are in the record of the full run.
