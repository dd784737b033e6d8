Release 1.3 ECO: rounding to nearest
=====================================

Release 1.3 changes the eight drain normalizers and the match tree's ``match_sum`` from rounding toward minus infinity to rounding to nearest with halves up (tile interface, section Normalization). It is made as an ECO on release 1.2's final database, with the patches in ``eco/eco1/`` and the stages of ``eco/eco1/eco1.mk``. This record covers the trials of the first session on it. They ran on release 1.2's database as rebuilt by the second clean-clone ``make signoff`` at da52dc8 (``final.odb`` sha1 72781f6e…), with the stage scripts run by hand in the order that make runs them. No ``make signoff`` has run the ECO yet, and release 1.3 is not signed off.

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
     - 6,144 biased vectors, rare nets never reused

The patched RTL synthesizes to 74,899 cells with release 1.2's settings (74,441 before): the drain grows from 2,987 to 3,099 cells, the match tree goes from 8,011 to 7,968, and each of the nine ``pea_round_up`` has 38.

How the ECO is cut and put in
-----------------------------

``cone_patch.py`` takes the fan-in of the 144 changed registers (``normal_q`` of the eight lanes and ``match_sum``) from the new netlist, back to registers and module inputs. It stops at any net whose value over 6,144 vectors, in twelve blocks of different bias, equals a net that release 1.2's netlist and database both have, or its inverse, and reuses that net. A net that the vectors toggle fewer than 64 times is never reused: with 512 unbiased vectors, ``match_sum`` took a first-level compare output that is 1 for 0.11% of inputs in place of its limit check (DR-34). The cut proves nothing itself. Sign-off's ``equiv`` of the ECO netlist against the patched RTL's synthesized netlist is the proof, and it has not run yet.

``insert.tcl`` puts the cells into the database, moves the registers' D pins to the new logic and removes the 30 start cells that this leaves without a load (the repeaters that fed the D pins, listed in the ``[frozen]`` table). New loads on a start net move to the head of its buffer chain, and a head with four or more new loads feeds them through new buffers (89 heads). Without that, one net of the shift decode took 142 new loads behind a BUFx2 that may only change flavour (DR-35). The new cells start at the mean of what they connect to and are legalized with every start cell locked, 5.9 um from their start places on average and 23.9 um at most.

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

The repair stage's route started from nothing at first too, and hung between 1,689 and 4,287 markers for seven passes. It now reads release 1.2's guides less the removed nets. With them, the route of the first repair round (569 changed nets) went from 9,292 markers after its first pass to 1,521 after its fourth, 526 after its thirteenth and 113 after its seventeenth, and then rose again to 530 and 169. It was still running, and not converging, when this record was written. From the fourth pass on, the router's CPU time about equals its elapsed time, so the remaining markers lie in few regions and the passes run nearly serially. Where they lie was not read yet.

Timing
------

The step sits after the floor, so every path through it grows. At SS in ``func_aged`` on the extraction of the routed insertion:

.. list-table:: Worst setup slack at SS, ``func_aged``
   :header-rows: 1

   * - Step
     - Without the exception
     - With the exception
   * - Routed insertion
     - -399.5 ps (tns -27.9 ns)
     - -388.3 ps (tns -21.9 ns)
   * - After flavour swaps
     - -156.7 ps (1,563 swaps)
     - -120.5 ps (1,379 swaps)
   * - After sizing the new cells
     - -131.0 ps
     - +5.0 ps, before the repair's route

The worst paths after the swaps ran from ``u_drain/shift_q`` through the shift decode's buffer chain (about 380 ps) and release 1.2's floor into the step, and the worst of all ended at ``match_sum``. ``shift_q`` is written only when a tile ends and holds through its drain, so the paths from ``shift_q`` to ``match_sum`` get two cycles (``eco/eco1/round.sdc``). A bound assertion (``pea_shift_check``) checks in every bench run that the shift in a match beat equals the cycle before's, and ``shift_assertion_negative.sh`` sees it fire when the shift toggles. The drain's first beat uses ``shift_q`` in the next cycle, so its paths keep one cycle.

What failed or went unchecked
-----------------------------

- The route of the first repair round had not converged (169 markers after pass 19, the least 113 after pass 17), so the second round, the clock reroute, fill and GDS have not run on the trial.
- No ``make signoff`` has built the ECO, and the release 1.3 configuration has only run its ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` groups (all passed).
- The reuse of release 1.2 nets rests on random vectors until sign-off's ``equiv`` runs.
- Release 1.3's hand-off views are not built, so its ``rebuilt`` entries have nothing to compare yet.
- The ECO stages repeat some of the flow's timing ECO (the removal of changed nets' wires and the repair's route, fill) because release 1.2's scripts may not change. The insertion and repair stages also share that block with each other, which a common procedure could serve.
