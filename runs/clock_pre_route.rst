Clock pre-route: the fourth attempt at the clock layers
=======================================================

The clock-layer report of release 1.0 fails: 33 of the 101 clock nets above the leaf level carry 0.1 to 6.6 um of wire on M2 to M4 beyond the 1 um that it allows for pin access. These trials looked for the cause and tested a fix. Each started from the global-routed database of the clean rebuild (``global_route.odb``, flow files of c2ee4d5), which ``make signoff`` at release 1.0 (d13525a) rebuilt unchanged. Each ran in a scratch session, and the results were read with ``scripts/clock_layers.tcl`` and, for the stray wires one by one, with a copy of it that prints each wire it counts.

Cause
-----

With every net but the 101 held as special nets without guides, so that the detailed router saw nothing else to route, the router still left M5 to M7 on 29 of the 101 (0 markers, 10 minutes at 6 threads). Many of the stray wires were the same to the nanometre as in the full route, for example ``clk_tap_48`` on M4 from x = 195.516 to 198.045 um at y = 71.436 um, and ``clk_tap_29`` on M4 from 132.828 to 135.084 um. Congestion from the signal nets is therefore not the cause.

The guides of these nets are on M5 to M7 apart from each pin's own gcell. ``clk_tap_48`` reaches a clock gate's CLK pin at its left end on M4 from a branch 2.5 um away, rather than through the M5 guide that drops onto the pin's gcell. The router has no layer range for a net, and it weighs a run outside its guides about like any other wire, so it takes M3 or M4 wherever that saves it a via stack or shares a branch. Its ``set_routing_layers -clock`` setting only reaches the global router.

The fix: route the clock nets first, with M2 to M4 closed beyond their pins
-----------------------------------------------------------------------------

The 101 nets are routed alone, before any other net, while obstructions close M2, M3 and M4 everywhere except in a window around each of their own pins. The full detailed route then routes every other net around their finished wires.

.. list-table:: Trials of the pre-route on its own (no other net routed)
   :header-rows: 1

   * - Windows
     - Batches
     - Nets failing the clock-layer report
     - Stray wire
   * - none (cause above)
     - one
     - 29 of 101
     - up to 10.6 um
   * - 0.95 um around each pin
     - one
     - 13
     - up to 2.2 um, wires crossing the joined windows of neighbouring pins
   * - 0.5 um
     - one
     - 8
     - 0.1 to 1.1 um
   * - 0.3 um
     - one
     - 4
     - 0.1 to 0.2 um, each in a window of another net's pin
   * - 0.3 um, earlier wires open by 0.12 um
     - two, by the parity of the level
     - 3
     - 0.1 to 0.2 um
   * - 0.2 um, earlier wires open by 0.08 um
     - two
     - not finished: stopped in its second pass
     - the second batch began with 523 markers, 289 of them M4 spacing and 96 M4 end-of-line keep-outs between the first batch's wires and the obstructions, so the router would have routed the first batch again

A buffer's input and output pins lie within a window's reach of each other, so with one batch a net ran from its own window into the window of its driver's or load's other pin. Routing the nets in two batches by the parity of their level in the tree separates them, since a buffer's input and output nets are one level apart. The second batch must keep the first batch's wires below M5 open too, or the router sees them inside the obstructions and routes them again: without those openings the second batch began with 637 markers against 96.

The three nets left by the two-batch run of 0.3 um windows:

::

   STRAY clk_centre M4 126348 54492 126444 54492 96
   STRAY clk_tap_44 M4 218892 44796 219084 44796 192
   STRAY clk_tap_8 M4 114252 20076 114348 20076 96

``clk_tap_8`` runs beside the stub of ``clk_ctrl`` at the input pin of ``clk_ctrl_tap_3_buffer``, inside the 0.12 um opening left around that earlier wire.

The full route around the pre-routed nets
-----------------------------------------

The two-batch run of 0.3 um windows was then routed in full (the global route's guides read back for every other net, V1 keep-outs as in the flow, 8 threads):

- Pre-route: 6.6 and 27.0 minutes for the two batches. Their only markers lay against the obstructions (4 and 8), and went with them.
- Full route: 43.8 minutes, 4 passes, 12,474 markers after the first pass (12,249 in the clean rebuild's route), 0 at the end.
- Clock-layer report: **3 of 101** nets fail, the same three wires to the nanometre as after the pre-route. The full route left the pre-routed clock wires as they were.
- Timing on the extracted routed database (``func_aged``, the ECO's own read of it), against the clean rebuild's routed database:

.. list-table::
   :header-rows: 1

   * - Routed database
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
     - Pins over the slew limit
   * - Clean rebuild (release 1.0 (d13525a))
     - 14.8
     - 23.0
     - 9.2
     - 47
   * - Clock pre-route
     - 14.3
     - 24.5
     - 7.9
     - 24

The ECO on the pre-routed database
----------------------------------

The flow's two ECO rounds (``flow/eco.tcl``, 14 threads, with ``flow/extract.tcl`` between them) then ran on this routed database and its extraction, in a scratch build folder:

.. list-table::
   :header-rows: 1

   * - After
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Pins over the slew limit
     - Rerouted nets, markers
     - Clock-layer report
   * - Round 1 (136 drivers to SLVT, 38 buffers, 546 hold buffers)
     - 13.7
     - 5.9
     - 2
     - 883, 0
     - 3 of 101, the same three wires
   * - Round 2
     - 13.7
     - 5.9
     - 2
     - 0, 0
     - 3 of 101, the same three wires
   * - Clean rebuild, round 2, for comparison
     - 14.1
     - 7.8
     - 0
     - 4, 0
     - 33 of 101

The ECO's routing left the pre-routed clock wires as they were. It did not clear slew, though: ``u_window_feed/_08313_/B`` reads 100.3 ps and ``u_window_feed/_07606_/A2`` 100.2 ps against 100 ps on the flow's extraction. Both pins lie on one net of 11 loads (``u_window_feed/_00752_``), driven by a BUFx12f that is already SLVT. In round 2 it was the one driver over the limit less the margin; it had no faster flavour to take, and ``repair_design`` reported the net repaired without a change. The same pin was the worst data pin of release 1.0 at sign-off, at 96.9 ps. A full run with the pre-route would likely fail sign-off's slew on these two pins, by about 0.3 ps, unless the ECO is mended first.

A third batch for the nets left
-------------------------------

The three nets left each crossed an open window of a neighbouring net of their own batch. The route stage now ends the pre-route with a third batch (``flow/clock_route.tcl``, ``BATCH=2``): every clock net above the leaf level that the first two batches left with wire below M5 beyond pin access, counted as the clock-layer report counts it, loses its wire and is routed again alone. Only its own pins' windows are open, with the earlier wires' 0.12 um openings.

The trial ran the committed script on the two-batch result above, at 14 threads:

- 3 nets (``clk_centre``, ``clk_tap_44``, ``clk_tap_8``), 19 pin windows, 7,810 openings on the earlier wires, 19,389 obstructions.
- A first attempt with the batches' 10 passes was stopped in its second pass, about 17 minutes in: its first pass ended with 639 markers, and they did not fall.
- Run again with 2 passes (``-droute_end_iter 1``, which the flow now takes for this batch): 16.8 minutes, 639 markers after the first pass and 628 at the end. Every one is M4 spacing between an earlier wire and the obstructions, on 92 of the earlier nets, and none lies between two nets. They go with the obstructions, as the first two batches' did.
- Clock-layer report on the result: **PASS**, all 101 nets on M5 to M7 beyond pin access.

The full detailed route was not run around this result. In the two-batch trial the full route kept every pre-routed clock wire to the nanometre. The first full route around the third batch was the one ``make signoff`` at 66660a0 (``runs/make_signoff_66660a0.rst``): its three batches left the same three nets after the second batch and none after the third, and the clock-layer report passed on its routed and final databases.

Slew by load splitting in the ECO
---------------------------------

``repair_design`` builds its buffer trees on estimated wires, so it left ``u_window_feed/_00752_`` as it was. After ``repair_design``, each ECO round now reads the extraction again and moves every load that is still over the round's slew target (80 ps in round 1, 90 in round 2) to a new SLVT BUFx12f at the centre of the moved loads, with the net's other loads left on the old driver (``flow/eco.tcl``). The routing that follows reroutes both nets, as it does for ``repair_design``'s buffers.

Trials of that part alone, on the pre-route trial's databases, stopped before legalization:

- Round 1 on the routed database: 15 loads of 6 window-feed nets moved, among them the five loads of ``u_window_feed/_00752_`` over 80 ps, which include the two pins that ended over the limit.
- Round 2 on the trial's first-round result: the five loads of the same net over 90 ps (91.7 to 100.3 ps) moved to one new buffer, the one net of that round.
- ``insert_buffer`` crashed (signal 11, in its naming of the new instance) until it was given a buffer and net name of its own.

The whole ECO with the split was not run on the trial. Its first run was the one ``make signoff`` at 66660a0: round 1 moved 15 loads of 6 nets, and both rounds ended with 0 pins over the slew limit on the flow's extraction; sign-off's worst data pin was 87.3 ps.

What was not run
----------------

- Fill, hand-off and sign-off were not run on the pre-routed database.
- After the trials, the wire walk of the pre-route, of the clock-layer report and of the wire-length script moved into one helper (``flow/wires.tcl``). On the same inputs the pre-route's second batch, run with the router left out, gave the same counts of windows and obstructions (534, 1,425 and 16,662), the clock-layer report the same report on the release database, and the wire-length script the same file on its routed database. The router was not run again on the changed script.
- The flow's pre-route runs at 14 threads, the trials at 6 and 8, so the flow's result will not repeat the trials' exactly.
- The flow took the pre-route with 0.3 um windows and two batches from the commit that added the first part of this record, and the third batch and the ECO's load splitting from 66660a0.
- Openings sized to each earlier wire's own spacing, which might spare the third batch its markers against the obstructions, were not tried.
