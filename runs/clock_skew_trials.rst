Clock skew at FF: three trials at the clock tree stage
======================================================

The tile plan (section Clock tree) aims for 40 ps of skew at SS and 25 ps at FF. The one ``make signoff`` at release 1.1 (8357209) ended at 39.7 ps and 28.6 ps on the extracted final database (``runs/make_signoff_v1_1.rst``). We tried three changes to the scripted tree, each judged at the clock tree stage, to find what holds the FF figure up.

How the trials were run
-----------------------

Every trial starts from the ``place.odb`` of the second ``make signoff`` at release 1.1 (8357209), applies one patch of ``runs/clock_skew_trials/`` to ``flow/cts.tcl`` in a scratch clone, and runs the stage. ``scripts/tap_arrivals.tcl`` then writes the late arrival of every register on ``clk`` in ``func_aged``, with the arrivals at the outputs of its leaf driver, its tap and its second-level branch, once at SS and once at FF with placement estimates. ``scripts/tap_offsets.py`` splits the spread by level. The baseline is that run's own ``cts.odb``. Placement estimates read the skew higher than extraction does: the baseline gives 42.7 ps at SS and 32.4 ps at FF here, and its routed and repaired database gave 39.7 ps and 28.6 ps.

Where the skew comes from
-------------------------

::

   SS: registers 302.4 to 345.1 ps, skew 42.7 ps, mean 318.6 ps
   FF: registers 190.2 to 222.6 ps, skew 32.4 ps, mean 201.6 ps
   FF: second-level branch outputs 150.7 to 160.6 ps (9.9)
   FF: branch output to tap output 21.5 to 34.5 ps (13.0)
   FF: tap output to register 15.0 to 35.0 ps (20.0)

Below the taps, the spread follows the load of each clock gate, which drives 3 to 31 registers. Above them, it comes from two places. The branches ``clk_h2_2`` and ``clk_h2_3`` (over the coefficient path at x = 134 um) arrive 9 ps after the others at FF. And the taps that the stage stepped up to BUFx24, because their registers were more than 6 ps late at SS, are still the latest: ``clk_tap_11``, ``clk_tap_8``, ``clk_tap_15`` and ``clk_tap_19`` sit 11 to 15 ps after the mean at FF. Three of them stand 32 to 38 um from their branch buffer and the fourth hangs on the late ``clk_h2_3``, so the wire and the tap's own input load set their arrival, and a larger tap only loads the branch more. The earliest taps (``clk_tap_0`` to ``clk_tap_4``, under ``clk_h2_0`` in the west) are BUFx12f, the smallest size that the stage uses.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial (patch)
     - Change
     - Skew SS
     - Skew FF
     - Mean SS
   * - Baseline
     - the stage of release 1.1 (8357209)
     - 42.7 ps
     - 32.4 ps
     - 318.6 ps
   * - 1 (``t1_branch_sizes.patch``)
     - a second-level branch steps up (BUFx12f, BUFx16f, BUFx24) when its output arrives more than 3 ps after the branches' mean, before the taps are sized
     - 48.1 ps
     - 38.4 ps
     - 319.4 ps
   * - 2 (``t2_tap_step_down.patch``)
     - an early tap steps down to BUFx10 or BUFx8 when its registers are more than 6 ps early and its output transition is at most 35 ps, and back up if it then passes 50 ps
     - 42.0 ps
     - 31.4 ps
     - 318.8 ps
   * - 3 (``t3_tap_sources.patch``), two rounds
     - after sizing, a tap more than 6 ps off the mean moves to the upper-tree net, driven within 50 um, whose arrival puts its registers nearest the mean (the rule that places the control gate)
     - 47.8 ps
     - 32.3 ps
     - 333.6 ps
   * - 3, one round (``SOURCE_ROUNDS=1``)
     - the same, once
     - 42.3 ps
     - **29.1 ps**
     - 324.1 ps

A fourth trial came after trial 3 was taken into the flow. The tree stage's own view of the spread below the taps (15 to 35 ps at FF) pointed at the clock gates, which drive 3 to 31 registers each. Trial 4 (``t4_gate_sizes.patch``, on top of the one-round re-sourcing) stepped a gate down the ICG DC family (ICGx2p67DC to ICGx8DC, one footprint) to the smallest size whose delay to its registers stayed within the gates' upper quartile (34.9 ps at SS) and whose output transition stayed within 45 ps. It stepped 256 of 363 gates down and gave 40.9 ps at SS and 29.8 ps at FF, against 42.3 and 29.1 ps without it. The smallest DC gate is barely slower than the largest under a light load (17.1 against 15.5 ps at FF for eight registers), because the gate's own latch and AND stage set its delay. The tap sizing that follows then stepped 34 taps up in its second round. The earliest registers sit behind BUFx4f leaf buffers with one or two registers, and the latest behind ``clk_tap_19``, a BUFx24 that stands far from ``clk_h2_0`` and drives three gates of 24 registers. The trial was not taken.

Trial 1 made the late branches later. Their outputs spread from 234.6 to 255.9 ps at SS after the step-up, against 249.1 ps before, because the larger cells load the first-level nets and the delay of these branches is in their wire. Trial 2 found only four taps with room under the transition limit (``clk_tap_0``, ``clk_tap_1``, ``clk_tap_3`` and ``clk_tap_4``) and left the late end as it was. Trial 3 moved 19 taps in its first round, six late taps to earlier branches and 13 early ones to later branches, and took 3.3 ps off the FF skew. A second round moved 19 more and overshot, since each move shifts the load of two branch nets, which the rule's 0.1 ps per micron does not see. Clock pins stayed within the 60 ps limit in every trial (the stage's slew report lists no clock pin).

What limits it
--------------

The tree balances its sinks by count and places each branch at the centre of its children, so the second-level nets carry different wire and load, and the taps at the far ends of the longest ones are late at both corners. Sizing, which is all that the stage adjusts, cannot reach that spread: a larger branch or tap adds input load to the net above it, and a smaller tap soon breaks its transition target. Only a change of the tree's connections (trial 3, one round) brought the FF skew down, and even at the stage it stays above the 25 ps target. If routing lowers it as much as it lowered the baseline's (3.8 ps), it would land near the target. It has not been through routing, the ECO or sign-off, so the best signed-off figure stays 28.6 ps, and the trial is the next change for the clock tree.

What was not checked
--------------------

- No trial went beyond the clock tree stage. Setup, hold and hold-buffer counts after repair were not measured.
- Trial 3 adds 5.5 ps to the mean insertion delay at SS (324.1 ps, inside the plan's 330 ps).
