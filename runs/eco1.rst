Release 1.3 ECO: rounding to nearest
=====================================

Release 1.3 changes the eight drain normalizers and the match tree's ``match_sum`` from rounding toward minus infinity to rounding to nearest with halves up (tile interface, section Normalization). It is made as an ECO on release 1.2's final database, with the patches in ``eco/eco1/`` and the stages of ``eco/eco1/eco1.mk``. This record covers the trials and the ECO run that closed. They ran on release 1.2's database as rebuilt from clean clones (``final.odb`` sha1 72781f6e…, the same bytes in the runs at f852058, da52dc8 and 1d208d3), with the stage scripts run by hand in make's order or by make, at the commits named below. The run that closed is in the section The ECO run at 494e88e, and the release run, one ``make signoff`` from a clean clone of 5d23f44, in the section The release run at 5d23f44.

The patch
---------

The first form of the patch doubled the sum before the shift and added the bit that fell out. It was right, but synthesis restructured the whole normalizer, so the ECO would have copied most of it. The patch that stands keeps release 1.2's masked floor, which is exactly the next state that release 1.2 registers, and adds one to it in a small module (``pea_round_up``) when the half bit is set and the floor lies below 32,767 and not below -32,768. The two limits are written as release 1.2's saturation writes them, so synthesis keeps them as nets that release 1.2's database already has. No register is added.

.. list-table:: Cells that the ECO takes in, by form of the patch
   :header-rows: 1

   * - Form
     - New cells
     - Remark
   * - Doubled sum, whole fan-in of the changed registers copied
     - 3,299
     - no reuse
   * - Doubled sum, nets equal to release 1.2's reused
     - 2,177
     - 512 random vectors
   * - Half bit beside release 1.2's shifter
     - 2,365
     - synthesis did not keep the shifter
   * - Masked floor plus a step in its own module
     - 1,522
     - the step's range checks copied the shifter
   * - As above, with the range checks written as the saturation's (the patch)
     - 1,155
     - 6,144 biased vectors, rare nets never reused; wrong near the saturation limits (DR-38)
   * - As above, with 4,096 word-level vectors besides (84ef3fb)
     - 1,362
     - ``equiv`` and ``gatesim`` pass on its insertion database
   * - The step behind a register: ``normal_q`` keeps the floor, ``round_q`` holds the step, added before ``result_q`` (4e8e856)
     - 1,733 and 8 registers
     - ``equiv``, ``gatesim``, ``frozen`` and the scan flush pass on its insertion database
   * - As above, with the upper limit read from ``normal_q``: ``round_q`` holds the masked half bit (the patch)
     - 1,011 and 8 registers
     - ``equiv``, ``gatesim`` and ``frozen`` pass on its routed insertion

The step after the floor lengthened every drain path by about 130 ps, and the repair forms below did not close it (best -11.6 ps routed, on a cut later found wrong; -981.7 ps for the corrected cut's routed insertion). Since 4e8e856 the drain's ``normal_q`` keeps release 1.2's floor, so its gates stay, and a new scan register a lane (``round_q``, on ``normal_q``'s gated clock) holds the half bit that the shift dropped; ``pea_round_up`` adds it between ``normal_q`` and ``result_q``. In the form that stands, the upper limit is read from ``normal_q`` (see Routing). The cut then takes 1,011 cells and the 8 registers, and the insertion removes 150 start cells, most of them release 1.2's gates between ``normal_q`` and ``result_q``. Each new register is put into the scan chain of its lane's ``normal_q[0]``, or of the first register of the lane that feeds one scan input, so one chain grows from 422 to 430 registers. The release 1.3 configuration's ``lock``, ``design``, ``bench`` (28, 5, 5), ``coverage`` and ``mutants`` pass on this patch, and so do the patched bench against release 1.2's RTL (11 runs see the floor) and the shift assertion's negative test.

The first form of the patch (the step before ``normal_q``) synthesizes to 74,899 cells with release 1.2's settings (74,441 before): the drain grows from 2,987 to 3,099 cells, the match tree goes from 8,011 to 7,968, and each of the nine ``pea_round_up`` has 38.

How the ECO is cut and put in
-----------------------------

``cone_patch.py`` takes the fan-in of the 144 changed registers (``normal_q`` of the eight lanes and ``match_sum``) from the new netlist, back to registers and module inputs. It stops at any net whose value equals a net that release 1.2's netlist and database both have, or its inverse, and reuses that net. Values are compared over 6,144 random vectors in twelve blocks of different bias and, since 84ef3fb, over 4,096 word-level vectors in which each lane's sum and the shift are chosen together: near 32,767 and -32,768 after the shift, near zero, on the half-LSB boundary and at random. A net that the vectors toggle fewer than 64 times is never reused: with 512 unbiased vectors, ``match_sum`` took a first-level compare output that is 1 for 0.11% of inputs in place of its limit check (DR-34). With random bits alone the drain still reused a net that differs from the new one only near a limit: sign-off's ``equiv``, run on the trial database of 8b08020's cut, found 155 registers' next states different, and ``gatesim`` saw a drain beat carry 0x8001 where 0x7fff is right (DR-38). The cut with the word-level vectors takes 1,134 new cells into the drain (953 before) and 84 into the match tree, and on its insertion database ``equiv`` passed 6 of 6 items and ``gatesim`` 24 of 24 (release 1.3 configuration with ``files.odb`` pointed at ``insert.odb``, run by hand). The cut proves nothing itself; sign-off's ``equiv`` on the final database is the proof.

``insert.tcl`` puts the cells into the database, moves the registers' D pins to the new logic and removes the 30 start cells that this leaves without a load (the repeaters that fed the D pins, listed in the ``[frozen]`` table). New loads on a start net move to the head of its buffer chain, and a head with four or more new loads feeds them through new buffers (89 heads). Without that, one net of the shift decode took 142 new loads behind a BUFx2 that may only change flavour (DR-35). The new cells start at the mean of what they connect to and are legalized with every start cell locked, 5.9 um from their start places on average and 23.9 um at most with 8b08020's cut, 7.6 and 26.2 um with 84ef3fb's (93 heads).

Routing
-------

The nets whose pins changed lose their wires and are routed again incrementally. The first trials ran the incremental global route from nothing, and the detailed router then found far more than the change should cause.

.. list-table:: Markers after the detailed router's first pass
   :header-rows: 1

   * - Trial
     - New cells
     - Markers, pass 1
     - End
   * - Incremental global route from nothing
     - 1,522
     - 27,935 (18,589 after pass 3)
     - stopped
   * - From release 1.2's global route (``read_guides``)
     - 1,522
     - 17,076
     - stopped
   * - From release 1.2's global route
     - 1,155 and 89 heads
     - 4,482
     - 0 markers after 10 passes

The repair stage's route started from nothing at first too, and hung between 1,689 and 4,287 markers for seven passes. Read from release 1.2's guides, the first repair round's route went from 9,292 markers after its first pass to 113 after its seventeenth and then rose again (169 after pass 19): it did not converge. Two causes were found. The flavour swaps ran inside the incremental global route, which therefore routed the swapped cells' nets again globally, away from the wires that they kept; and the 1,155 new nets had wires but no guides, since the insertion did not keep its global route. Since 8b08020 the insertion writes every net's guide, each repair round reads its input's guides, the flavour swaps and repairs run before the incremental global route, and each changed net is marked for it by connecting one of its pins again. The same round's route then went from 3,149 markers after its first pass to 0 after its sixth, and every later round's route ended at 0 as well (4,010 to 0 in 6 passes on a round with 1,030 changed nets).

The insertion of 4e8e856 (1,733 cells, 8 registers, 150 start cells removed, 2,565 changed nets) routes much worse than the earlier ones: 15,347 markers after the first pass, then 7,188, 5,852, 4,935, 4,420, 4,280 and 4,218 after the seventh, when it was stopped. A trial that also removed every other signal wire but the clocks' (82,469 wires), to route the whole block again from its guides, spent more than 13 minutes on one thread in the incremental global route's end without output and was stopped too. A trial of the same insertion, stopped after its fourth pass, wrote its markers. All 4,935 lay in one patch of about 20 by 25 um at the drain's east edge (x 235 to 255 um, y 60 to 85 um), mostly end-of-line keep-outs, shorts and spacing on M2 to M4. There the new cells had been legalized up to 61 to a 5 by 5 um bin, onto start cells that already filled 55% of it, so the patch reached 74% and 22 pins per square micron (16 before). 918 of the 1,147 cells of ``round_q``'s cones sat in it. Most of those cones served the test for the upper limit, ``(S >>> shift) > 32766``, a compare of the shifted sum that synthesizes to 121 cells a lane on its own (the half bit takes 41).

Two fixes were tried. Global placement of the new cells alone, with every start cell locked, spreads them (at a target density of 0.3 the worst bin held 31 new cells, at 0.2 it held 24), but moves them 17 to 22 um from their legal places on average. The change that was kept is in the patch. A floor of 32,767 or more is held at 32,767 in ``normal_q``, and it rounds to 32,767 too, so ``pea_round_up`` now takes the upper limit from ``normal_q == 16'h7fff`` on the short path to ``result_q``, and ``round_q`` holds only the masked half bit, cleared below the range. A third review found no wrong value in that form (DR-40). The cut then takes 1,011 cells and the 8 registers (1,733 before), the insertion legalizes them 2.45 um from their start places on average and 9.13 um at most, the worst bin holds 46 new cells, and the route of its 1,466 changed nets ends at 0 markers after five passes (3,436, 486, 389, 11, 0). The spreading trial was stopped before its route, since the new form routed without it.

Timing
------

The step sits after the floor, so every path through it grows. At SS in ``func_aged`` on the extraction of the routed insertion:

.. list-table:: Worst setup slack at SS, ``func_aged``, first repair round
   :header-rows: 1

   * - Step
     - Without the exception
     - With the exception
   * - Routed insertion
     - -399.5 ps (tns -27.9 ns)
     - -388.3 ps (tns -21.9 ns)
   * - After flavour swaps
     - -156.7 ps (1,563 swaps)
     - -120.5 ps (1,379 swaps); -90.8 ps (1,409 swaps) once registers may swap too

The worst paths after the swaps ran from ``u_drain/shift_q`` through the shift decode's buffer chain (about 380 ps) and release 1.2's floor into the step, and the worst of all ended at ``match_sum``. ``shift_q`` is written only when a tile ends and holds through its drain, so the paths from ``shift_q`` to ``match_sum`` get two cycles (``eco/eco1/round.sdc``). A bound assertion (``pea_shift_check``) checks in every bench run that the shift in a match beat equals the cycle before's, and ``shift_assertion_negative.sh`` sees it fire when the shift toggles. The drain's first beat uses ``shift_q`` in the next cycle, so its paths keep one cycle.

The repair has not closed. What limits it is that the resizer's view of a net that it changes is far better than the route that follows:

.. list-table:: Worst setup slack at SS, ``func_aged``, as the repair estimated it and as routed and extracted
   :header-rows: 1

   * - Commit, round
     - How the resizer saw changed nets
     - After sizing (estimate)
     - Routed and extracted
   * - 6b9edf6, round 1
     - inside the incremental global route, from guides without parasitics (GRT-0008, EST-0026)
     - +5.0 ps
     - -119.8 ps
   * - 8b08020, trial rounds 2 to 4
     - before the global route, routed-design default (EST-0027, wire load models)
     - -63.5, +4.3, -0.2 ps
     - -35.8, -11.6, -24.9 ps (next round's own session)
   * - 3ac37a9, rounds 1 and 2
     - placement estimate (``est::set_parasitics_src placement``)
     - +5.0, -11.7 ps
     - -61.5, -75.5 ps

The rounds of 8b08020's trial also ran ``repair_design``, which read slew without wire (12 pins over the limit in its session, 351 in the next round's) and stopped at the first net with a dont_touch load (RSZ-3006). A buffer that the slew pass put after a driver already at its strongest size chained four deep on one net in one round; that fallback was taken out. Slew is now repaired by moving new loads of a start net over the limit behind a buffer of their own, and by growing new drivers within the kit's allowed sizes, on extracted wires. The rows of 3ac37a9 ran on the cut that DR-38 found wrong, so their timing is a trial of the repair only.

With the step behind a register, the upper limit read from ``normal_q`` (25b0093), the routed insertion missed by 35.5 ps (tns -1,395.1 ps), on ``match_sum``. The repair closed in two rounds, run by make on the main build (release 1.2's database of da52dc8):

.. list-table:: Repair of 25b0093's insertion at SS, ``func_aged``, each row in the round's own session on its extraction
   :header-rows: 1

   * - Step
     - Setup WNS
     - Hold WNS, SS / FF
     - Pins over the slew limit
   * - Routed insertion
     - -35.5 ps (tns -1,395.1 ps)
     - 27.4 / 6.1 ps
     - 282
   * - Round 1: 730 cells to SLVT (718 and 12 in two passes), 41 start nets' new loads behind a buffer of their own, 36 new drivers stronger; routed
     - +5.1 ps
     - 25.7 / 6.1 ps
     - 35
   * - Round 2: 2 more buffers, 6 drivers stronger; routed, judged closed by round 3
     - +5.1 ps
     - 25.7 / 6.1 ps
     - 0

The worst setup path through the new cells (``make eco1-paths``) went from -35.5 ps on the routed insertion (``u_match_tree/stage3_q[27]`` to ``match_sum[3]``, through the step) to +67.0 ps after the repair (``u_drain/shift_q[1]`` to lane 6's ``round_q``); the tile's worst path, +5.1 ps, now lies in release 1.2's logic. Excerpts of both are in ``runs/eco1_new_logic_route.rpt`` and ``runs/eco1_new_logic_repair.rpt``. Each round's route ended at 0 markers. The slew pass first took only larger sizes, so an AOI211x1 (``eco1_cell407``), which has none, stayed at 117.4 ps for two rounds. A kind without a larger size now takes its own size in SLVT (ecf5879).

The first sign-off of the result (ecf5879) failed ``routing``, ``lvs`` and ``parasitics`` on 42 open nets, with the other 27 groups passing. They were the nets of the 41 and 1 buffers that the slew repair put in front of new loads. No route marker showed them, since the detailed router reports nothing for a net that it never routed. The buffers are put in before the incremental global route starts, and that route left out any net without a guide, although one of its pins had been connected again. A trial on round 1's database routed none of the 41 that way and all 41 once each net was made anew inside the incremental session. The repair now does that for every changed net that the input's guides do not cover, and each round's judgement counts nets with two pins or more and no wire (``eco/eco1/unrouted.tcl``; ``make eco1-unrouted-negative`` sees it find a net whose wire was removed). Run again, round 1 made 41 nets anew and both rounds ended with 0 unrouted nets.

Later stages on a trial database
--------------------------------

To try the stages after the repair before the repair closes, the database of the fifth trial round of 8b08020 (cut of 8b08020, not closed, -58.2 ps) was taken as the repair's output, by hand:

- Clock reroute: all 101 clock nets above the leaf level were still on M5 to M7 beyond pin access, so the stage passed the database on unchanged, and its checks before and after agreed.
- Fill and GDS (``finish.tcl``): written.
- Hand-off (``make handoff`` with ``HANDOFF=build/handoff_1_3`` and the trial's files): parasitics of 85,121 routed nets, abstract LEF and pin file PASS (365 pins), the four Liberty models within 0.00 ps of the tile, the standalone constraints and their check, and a manifest of 19 files. The first try wrote the standalone constraints into release 1.2's ``build/handoff/sdc``, because ``flow/grade.mk`` named that folder; it now takes the hand-off folder that ``HANDOFF`` names, which leaves release 1.2's paths as they were.
- Sign-off ``frozen`` with the release 1.3 configuration: PASS, 7 of 7 items, with the 30 removed start cells as exceptions. It passed as well on the second round's database of 3ac37a9, where registers had taken the SLVT flavour, so a register's flavour leaves the clock tree as ``frozen`` keeps it.

The ECO run at 494e88e
----------------------

The stages ran by make in the main build, whose release 1.2 database is the one that the clean-clone run at da52dc8 built: the patched sources and their synthesis, the cut, the insertion and its route at 25b0093, the repair at 494e88e's ``repair.tcl`` (its first form, at ecf5879, left 42 nets open, see Timing), the clock reroute, fill and GDS, and ``make eco1-handoff``. ``signoff run signoff/pea_tile_eco1.toml --record`` then ended::

   SIGNOFF PASS pea_tile_eco1: 30 passed; not applicable: antenna, levels, faults, record

.. list-table:: What the ECO changed, from the run's stage logs and sign-off's ``frozen`` figures
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added (sign-off ``cells_added``)
     - 1,101: the cut's 1,011 and 8 scan registers, 39 buffers for the new loads of 21 start nets at insertion, and 43 slew buffers of the repair
   * - Start cells removed
     - 150, most of them release 1.2's gates between ``normal_q`` and ``result_q``
   * - Start cells moved
     - 0
   * - Cells resized or swapped (sign-off ``cells_resized``)
     - 702 (730 flavour swaps to SLVT in round 1, some of them on new cells)
   * - Nets routed again
     - 1,466 at insertion (408 of them lost a wire), 584 in round 1 (41 made anew, 543 wires removed) and 19 in round 2
   * - Clock nets routed again
     - none: all 101 above the leaf level stayed on M5 to M7
   * - Setup / hold
     - +5.1 ps (``func_aged``, SS) / +6.1 ps (``func_aged`` and ``shift_aged``, FF), as release 1.2's +2.1 / +6.1
   * - Power / leakage at SS
     - 63.66 / 1.79 mW (release 1.2: 63.45 / 1.71 mW); SLVT 2.6% of 84,068 cells
   * - Static IR drop, port skew
     - 1.90% (12.0 mV), 17.4 ps

The new cells sit almost all at the drain's east edge, beside the result registers, and a small group in the match tree (``runs/eco1_cells.png``, drawn by ``make eco1-images``; new cells in the first highlight colour). The same run's ``make eco1-checks`` passed: clock layers (101 of 101), clock tree (skew 39.9 ps at SS, 29.4 ps at FF), SLVT share, pin order, scan crossings (675 hold buffers, 51 on scan hops, hops hold by 6.1 ps or more), the scan flush of the final netlist (SCAN PASS, 16 chains, one of 430) and the unrouted-net count's negative test.

``signoff run signoff/pea_tile_eco1.toml --release`` on the same database then ended with SIGNOFF PASS, 31 passed, ``record`` included, and ``make eco1-drc-full`` ran the flow's KLayout deck on every window of the ECO's GDS::

   DRC FULL PASS: 338 of 338 windows, no rule beyond a stock block's (1 rule not run)

with M1.S.4-5 (4 markers) accepted by its written reason, as on release 1.2, and ACTIVE.LUP.1 not run. The worst setup and hold paths of the sign-off are in ``runs/eco1_worst_setup_path.rpt`` and ``runs/eco1_worst_hold_path.rpt``: the setup path runs from a coefficient register into an array element, in release 1.2's logic, and the hold path is release 1.2's own.

A second clone repeated the ECO. The clone of 1d208d3, in which release 1.2 had been rebuilt from a clean clone, was fast-forwarded to d10e5c0, and one ``make eco1-signoff`` there (65 min) ran every ECO stage again from the patch, with release 1.2's stages left as they were. Its ``insert.odb``, ``route.odb``, ``repair.odb`` and ``final.odb`` have the same bytes as the main build's (``final.odb`` md5 006a432c…), and its sign-off ended with SIGNOFF PASS, 30 passed, exit status 0, with the same 17 figures in ``runs/signoff.csv``. The GDS files differ only in their header's date.

The release run at 5d23f44
--------------------------

Commit 5d23f44 was cloned into a new folder beside the locked limits, ``build/`` was linked to a new empty folder on a newly set-up machine, and ``make signoff`` ran once, with no other make call before it and no file of the clone changed while it ran. It started at 21:50 on 2026-12-23 and ended at 01:23 (3 h 33 min) with exit status 0, while the release 1.4 work ran beside it. Release 1.2 was rebuilt with the same ``final.odb`` as its release run (sha1 72781f6e…) and signed off::

    SIGNOFF PASS pea_tile: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its own scripts passed (clock layers 101 of 101, skew 39.9 ps at SS and 29.5 ps at FF, SLVT 1.2%, SCAN PASS, the four-state reset check, every negative test, power split 63.454 mW). The ECO stages then rebuilt release 1.3 with the same ``final.odb`` as the run at 494e88e (md5 006a432c…), through the same repair rounds (282, then 35, then 0 pins over the slew limit, 0 markers and 0 unrouted nets), and its sign-off ended::

    SIGNOFF PASS pea_tile_eco1: 30 passed; not applicable: antenna, levels, faults, record

``make eco1-checks`` passed (clock layers 101 of 101, skew 39.9 and 29.4 ps, SLVT 2.6% of 84,068 cells, SCAN PASS, the unrouted-net negative test). Both ``--record`` runs left ``runs/signoff.csv`` as committed, and the release 1.3 models rebuilt equal to ``handoff/release_1_3/``. The manifest in ``handoff/release_1_3/`` is this run's. ``signoff run --release`` and the whole-die DRC were not run again on this run's database; they ran on the same bytes at 494e88e.

What failed or went unchecked
-----------------------------

- A clean clone at ecf5879 was started and stopped during release 1.2's timing ECO, once the open nets were found, since its ECO stages would have repeated them.
- The first sign-off of the repaired database (ecf5879) failed on 42 open nets that no route marker showed. The repair's judgement now counts unrouted nets; the insertion's route is judged by the first round.
- The standalone hand-off constraints of the run at 494e88e were written from the mode files alone and left out ``eco/eco1/round.sdc``. Since the commit after the record, ``make eco1-handoff`` passes it to the hand-off scripts for ``func`` and ``func_aged``, and their check times the mode files with it. With the changed scripts and no such file, release 1.2's eight standalone constraint files rebuilt from da52dc8's database came out byte for byte as that run's.
- The cut proves nothing itself. Two of its forms reused wrong nets (DR-34, DR-38), and only sign-off's ``equiv`` and ``gatesim`` found the second.
- The resizer's estimate of the nets that it changes ran 60 ps or more better than the routed result on the forms before the register. The cause was not found. On the form that closed, the worst path lies in release 1.2's logic, so the gap was not measured there.
- Spreading the new cells by global placement was tried at placement only; its route was stopped when the new patch form routed without it.
- One scan chain grows from 422 to 430 registers, since all eight new registers sit in the drain's chain. The scan flush passes. Whether the chains must stay within one register of each other was not decided.
- The ECO stages repeat some of the flow's timing ECO (the removal of changed nets' wires and the repair's route, fill), because release 1.2's scripts may not change, and ``eco/eco1/images.tcl`` repeats the drawing lines of ``flow/images.tcl``.
