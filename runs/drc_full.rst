Whole-die DRC with the flow's deck
==================================

Why
---

Sign-off's DRC check runs the kit's deck on a drawn fifth of the die's 10 um windows, 68 of 338, in ``--release`` as well (its help, section decks). The record and the release runs of this layout drew the same 68, so 270 windows had never been checked. ``make drc-full`` (``scripts/drc_full.py``) stands in for the rest: it is the project's own check, and its verdict is not a sign-off.

What it does
------------

- It copies the flow's KLayout deck for the kit (``platforms/asap7/drc/asap7.lydrc`` under ``$FLOW_HOME``) into the output folder at run time. Only the four lines that set the engine's mode (tiles, tile borders, hierarchical mode, threads) are turned into comments, so that each window runs flat on one thread. The script fails unless it finds those four lines.
- It clips every 10 um window of the die with a 1 um halo, flattens the clip and runs the deck on it, 14 windows at a time. A marker counts in the window that holds the centre of its box, so that a marker in a halo is counted once, by its own window.
- It passes when every window ran, every report was read, and every rule with a marker is one that the sign-off record run counted as a stock block's (that run's drc check passed, and its markers file names those rules), or is named with its reason in ``flow/drc_full.accept``. A missing file, a failed window or an unread item fails.
- **Not run: ACTIVE.LUP.1.** It looks 30 um around each device for a tap, beyond the 1 um halo. In a first run with it, every window whose clip held no tap was marked whole (204 markers in 102 windows, in columns between the floorplan's taps, which stand every 25 um in each row). 26 of those windows were among sign-off's 68, where sign-off found no ACTIVE.LUP.1 marker. The rule is now left out of the window deck, and every run prints so. A run of its two lines alone on the whole die had not finished after 33 minutes in hierarchical mode, nor after 10 minutes flat (merging every device region grown by 30 um), and both were stopped. So on the 270 windows outside sign-off's draw this rule has not been checked; the floorplan puts a tap every 25 um in each row (tile plan, Floorplan).

The run
-------

``scripts/drc_full.py --gds build/flow/final.gds --out build/drc_full --stock build/signoff/pea_tile --accept flow/drc_full.accept --jobs 14``, the command of ``make drc-full``, on the database of the one ``make signoff`` at 66660a0. That database's layout is the one that ``make signoff`` at release 1.1 (8357209) rebuilt (``runs/make_signoff_v1_1.rst``; KLayout's layout comparison finds the two GDS files identical). The stock rules came from the record run at 66660a0, whose markers file is the same bytes as that of the run at release 1.1 (8357209). The run took 38 min 21 s beside the release 1.1 (8357209) run's ECO and sign-off, at the lowest priority. The same command with ``--jobs 7`` then ran on the final GDS and the record run of the second ``make signoff`` at release 1.1 (8357209) (60 min 27 s, beside that run's own scripts and its release run) and printed the same lines, with the same counts for every rule.

::

   deck: build/drc_full/deck.lydrc (flow deck, flat mode); 338 of 338 windows of 10 um, halo 1 um; 14 at a time
   markers: 210411 in 18 rules over 338 windows; stock rules from the sign-off record run: 17
   not run: ACTIVE.LUP.1, since its reach is 30 um, beyond the 1 um halo, so that every window whose clip holds no tap is marked whole
   DRC FULL PASS: 338 of 338 windows, no rule beyond a stock block's (1 rule not run)

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Windows
     - Class
   * - V7.M8.AUX.2
     - 84,672
     - 338
     - stock
   * - V4.M5.AUX.2
     - 45,012
     - 338
     - stock
   * - V6.M7.AUX.2
     - 32,256
     - 338
     - stock
   * - V2.M3.AUX.2
     - 16,566
     - 274
     - stock
   * - V5.M6.AUX.2
     - 10,106
     - 338
     - stock
   * - M1.S.2
     - 9,084
     - 241
     - stock
   * - LIG.S.4-5
     - 6,676
     - 213
     - stock
   * - M4.S.5
     - 2,452
     - 214
     - stock
   * - V1.S.4
     - 1,056
     - 212
     - stock
   * - LIG.LISD.S.7
     - 776
     - 16
     - stock
   * - M1.S.6
     - 676
     - 186
     - stock
   * - V0.S.1
     - 558
     - 176
     - stock
   * - GATE.ACTIVE.S.4
     - 276
     - 97
     - stock
   * - M5.S.5
     - 166
     - 29
     - stock
   * - M4.S.3
     - 41
     - 31
     - stock
   * - M4.S.4
     - 23
     - 22
     - stock
   * - GATE.S.1
     - 11
     - 1
     - stock
   * - M1.S.4-5
     - 4
     - 3
     - accepted

**M1.S.4-5** is the one rule outside the record run's sample: four markers in windows (15,5), (17,1) and (23,3), each where the router's V1 via lands on the M1 pin of an AO31x2 cell and the via's M1 meets the pin's M1 31 nm corner to corner. The sign-off command's help (section decks) points to its list of rules that stock blocks break, and that list holds M1.S.4-5 among the rules of the kit's cells and the vias onto their pins. The reason stands in ``flow/drc_full.accept`` and is printed on every run.

On sign-off's 68 windows the check found the same 17 rules as sign-off. The counts differ slightly, 46,043 markers against sign-off's 46,189, because markers on a window's edge are assigned differently.

The negative test
-----------------

``make drc-full-negative`` (``tests/backend/drc_full_negative.sh``) runs the check on window (5,6) with a 10 nm wide M3 bar added at its centre, and once with no record run to name the stock rules:

::

   negative drc_full_m3_width: refused (DRC FULL FAIL: 1 rules beyond a stock block's: M3.W.1)
   negative drc_full_no_record: refused (DRC FULL FAIL: no build/drc_full_negative/no_record/report.json)
   DRC FULL NEGATIVE PASS: the injected M3 width and the missing record run were refused

Release 1.3
-----------

``make eco1-drc-full`` runs the same check on the ECO's GDS, judged against the rules that release 1.3's record run counted as stock. On the ECO database of the run at 494e88e it gave::

   markers: 212061 in 18 rules over 338 windows; stock rules from the sign-off record run: 17
   DRC FULL PASS: 338 of 338 windows, no rule beyond a stock block's (1 rule not run)

M1.S.4-5 had 4 markers in 4 windows and was accepted by its written reason, as on release 1.2.

Release 1.4
-----------

``make eco2-drc-full`` on the ECO database of the run at 9169fe6, against the rules that release 1.4's record run counted as stock, gave::

   markers: 212071 in 18 rules over 338 windows; stock rules from the sign-off record run: 17
   DRC FULL PASS: 338 of 338 windows, no rule beyond a stock block's (1 rule not run)

M1.S.4-5 kept its 4 markers in 4 windows, accepted by the same reason.

What was not checked
--------------------

- ACTIVE.LUP.1 outside sign-off's 68 windows, as above.
- The check is not part of ``make signoff``, since it takes about 40 minutes at 14 jobs on a free host, and it was run by hand on the database of 66660a0 and on that of the second run at release 1.1 (8357209).
- The deck's other rules that reach far (GATE.AUX.2 grows gates by 1 mm upwards, ACTIVE.AUX.3 looks for notches up to 1 mm wide) ran in every window and gave no marker; a fault of theirs that spans a clip's edge would not be seen.
