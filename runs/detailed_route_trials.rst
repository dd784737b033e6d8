Detailed-routing trials
=======================

The release flow's first detailed-routing pass left 22,293 markers, 9,000 of them M2 end-of-line keep-outs near cell pins, and took 34 minutes on 8 threads (see the release flow record). Two trials read the release flow's database after the clock-tree repair (commit 3ef50db) and changed only the global-route stage before the same detailed route.

- Trial A put one site of padding on each side of every cell and legalized again, then reserved half of M2 and 40% of M3 at global route (0.25 elsewhere, as before).
- Trial B reserved the same layers without the padding.

Both then repaired setup on the global-route estimate and routed globally a second time from scratch, because the incremental route after a repair stops with GRT-0228 when M2 and M3 carry these adjustments. A third trial held every clock-tree cell in place during the legalization after the repair, in case the clock NDR nets caused the underflow, and stopped with the same error at the same edge.

.. list-table:: Global route and the first detailed-routing pass
   :header-rows: 1

   * - Run
     - M2 / M3 demand (tracks)
     - Setup at global route, before repair (ps)
     - After repair and a second global route (ps)
     - First-pass markers
     - M2 end-of-line keep-outs
   * - Release flow, 0.25 on every layer
     - 278,703 / 329,686
     - -24.2
     - +10.2 (incremental route)
     - 22,293 (34 min, 8 threads)
     - 8,979
   * - Trial A, padding, M2 0.5, M3 0.4
     - 222,381 / 305,697
     - -29.3
     - -209.7
     - 17,913 (28 min, 7 threads)
     - 6,999
   * - Trial B, M2 0.5, M3 0.4
     - 215,119 / 294,841
     - -39.6
     - -142.1
     - 18,013 (27 min, 6 threads)
     - 7,155

The second full global route is no way past the incremental-route error. Its worst path in trial B runs through an OR4x1 whose output net read 35 fF after the second route, with a 427 ps transition, where the repair had seen a short net. We did not find out why the second route detours.

The reserved layers took a fifth off the first pass's markers. Padding added almost nothing (17,913 markers with it, 18,013 without). The flow now pads at the start of global routing, reserves M2 and M3 as in trial A, does not repair at global route, and repairs setup and hold after detailed routing on extracted wires (the ECO stage). The setup margin after the tree went from 5 to 20 ps to cover what global routing loses.

Not run: detailed routing of trial A beyond its second pass, and any trial with more than one site of padding.
