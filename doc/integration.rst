Gokyo-PEA tile integration notes
================================

The front-camera SoC carries four identical instances of ``pea_tile``, each a hardened block with the same GDS, netlist and views. A tile takes pixels on its west edge from the pixel source, sends results east to the feature stage, and is controlled over AXI4-Lite from the south, where its clock, resets and scan pins also sit. This page gives what chip integration needs to place, clock, power and time a tile. The ports and their behaviour are specified in the Gokyo-PEA tile interface, and the floorplan and clocking are derived in the Gokyo-PEA tile plan.

Every figure that comes from a run stands once, in `Figures`_ at the end, with the run and commit that produced it. The text refers to it by its label (for example F5). Figures marked "final" come from the tile's final database and its sign-off run.

Hand-off views
--------------

``make handoff`` builds every view from the final database under ``build/handoff/``, checks the timing models against the tile's own timing, and writes a manifest with the size, SHA-256 and commit of each file. The small views are also committed in ``handoff/``, and sign-off compares them with the ones just built.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - File
     - Contents
     - Committed
   * - ``pea_tile.gds``
     - Filled layout. The SRAMs are black boxes, because the kit's SRAM views have no layout.
     - no
   * - ``pea_tile.v``
     - Final netlist, fillers left out
     - no
   * - ``pea_tile.ss.spef``, ``pea_tile.ff.spef``
     - Extracted parasitics of the final database
     - no
   * - ``pea_tile.lef``
     - Abstract: signal pins, obstructions on M1 to M8, supply pins on M9
     - yes
   * - ``pea_tile_func_ss.lib``, ``pea_tile_func_aged_ss.lib``, ``pea_tile_func_ff.lib``, ``pea_tile_func_aged_ff.lib``
     - Timing models by mode and corner
     - yes
   * - ``pea_tile.pins.csv``
     - Edge, order, layer and offset of every signal pin
     - yes
   * - ``sdc/pea_tile_MODE_CORNER.sdc``
     - Standalone constraints of each mode at SS (``slow``) and FF (``fast``), with the port budgets resolved on the final database
     - no
   * - ``grade.tcl``
     - The automotive grade set-up that the tile's constraints read (derates, transition limits, clock layers)
     - no
   * - ``manifest.csv``
     - Size, SHA-256 and commit of every file above
     - yes

ASAP7 has one extraction model for all corners, so ``pea_tile.ff.spef`` is a copy of the SS extraction. The corner comes from the cell libraries alone (SS at 0.63 V and 100 C, FF at 0.77 V and 0 C), as in the tile's own sign-off.

Outline, pins and keep-outs
---------------------------

The tile's outline (F1) is a rectangle with its origin at the south-west corner, and its rows and macros lie in the core (F2). The signal pins (F3) sit on the west, east and south edges, 0.5 um deep. The north edge has no pins, so a neighbour or a channel may abut it freely.

.. list-table::
   :header-rows: 1
   :widths: 12 28 20 40

   * - Edge
     - Pins
     - Layers
     - Order
   * - West
     - ``pix_valid``, ``pix_roi``, ``pix_ready``, ``pix_data[63:0]``
     - M4 and M6 in turn
     - North to south at 0.288 um pitch, centred on the band between the two macro rows
   * - East
     - ``res_data[127:0]``, ``res_valid``, ``match_valid``, ``match_none``, ``match_sum[15:0]``, ``match_pos[5:0]``
     - M4 and M6 in turn
     - North to south along the whole edge, ``res_data[0]`` at the north
   * - South
     - AXI4-Lite, ``irq``, ``s_axi_aresetn``, ``rst_n``, ``ctrl_phase``, then ``clk``, then ``scan_en``, ``test_mode`` and the scan pairs
     - M5 and M7 in turn, ``clk`` on M5
     - West to east at 0.384 um pitch

``handoff/pea_tile.pins.csv`` gives every pin's edge, order, layer, offset and width. The offset is measured from the tile's south-west corner along the edge (y on the west and east edges, x on the south edge), so the pixel source, the feature stage and the control and test logic can place their facing pins at the same offsets and in the same order. ``make pin-order`` checks the layout against this file.

The abstract obstructs M1 to M8 over the tile's area, because the tile's signal routing fills M1 to M7 and its power mesh fills M8 and M9. The SoC must not route over the tile below M9. On M9 the tile has only its supply straps, which are pins (see `Power`_). The SoC keeps its own cells out of the outline and reaches each pin from outside, on the pin's own layer.

The IR-drop analysis assumed bumps at fixed places on the tile (see `Power`_), with a VDD bump at the tile's centre. Each tile should therefore sit with its centre on a VDD bump of the SoC's array. Because the VDD and VSS bumps alternate every 40 um, the centres of two tiles must lie a whole number of bump pitches apart, an even number in x and y together (side by side, 320 um leaves a 60.8 um channel). Any other placement needs the drop analysed again with the SoC's bump sites.

Clock
-----

``clk`` enters on the south edge (F4), where the tile's root buffer stands at the pin. The tile's tree reaches its registers after the insertion delay of F5 at SS and F6 at FF. The port budgets below count from the mean arrival at the tile's registers, so the SoC tree must balance each tile's ``clk`` pin as a sink with that mean insertion delay, not as a register. The timing models carry the least and the most insertion delay of the tile's registers as clock tree path arcs on ``clk`` (nominal, without derates), as a clock tree builder expects of a macro. The tile's own skew is F7, and its port registers sit within F8 of the mean.

Note that OpenSTA takes a block's clock tree path off its arcs when the clock is ideal. The models must therefore be timed with a propagated clock, or every clock-to-output and hold figure comes out low by the insertion delay.

The control clock ``clk_ctrl`` (500 MHz) is made inside each tile from ``clk`` by a clock gate that passes every other pulse. ``ctrl_phase`` from the SoC's clock controller tells the tile which ``clk`` edges are control edges. When ``ctrl_phase`` is high in a ``clk`` cycle, the rising edge of ``clk`` at the end of that cycle is a control edge. For example, with ``ctrl_phase`` high in the cycle from 3 ns to 4 ns, the edge at 4 ns is a control edge and the next is at 6 ns. The SoC drives ``ctrl_phase`` toggling in every cycle, the same for all four tiles and in phase with its AXI fabric, and changes the phase only while ``s_axi_aresetn`` is low. While the control reset is asserted, a change of ``ctrl_phase`` realigns the tile's divider. Afterwards the divider runs free, and a disagreement sets ``phase_error`` without moving the control clock. ``ctrl_phase`` is an ordinary core input with the 400 ps budget below.

In the scan shift modes ``test_mode`` makes ``clk_ctrl`` equal to ``clk``, and the tester's shift clock ``clk_scan`` (100 MHz) enters on the same ``clk`` pin.

Resets
------

Both resets are active low and asynchronous at the port. Each is synchronized on ``clk`` inside the tile and acts synchronously, so ``clk`` must run while either is asserted, and a reset must last at least 8 ``clk`` cycles. The tile's constraints bound every path from a reset pin at 1000 ps in the functional modes, where it ends at the first synchronizer stage, and at 4000 ps in the shift modes, where the synchronizers are bypassed. The models carry no arcs for the reset pins, and the SoC times its reset tree as asynchronous. The timing of each port around a reset edge is in the tile interface, section Clocks and resets.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 18 42 40

   * - Reset
     - Resets
     - Carries on
   * - ``rst_n`` (core)
     - Loader, sequencer, window feed, pipelines, drain and output ports. Results in flight are lost, and the group flags say empty.
     - ``pix_ready``, ``res_valid`` and ``match_valid`` stay low. AXI keeps working, registers and descriptors keep their values, and coefficient accesses answer SLVERR. The control clock runs on.
   * - ``s_axi_aresetn`` (control)
     - AXI slave, ``CTRL``, ``IRQ_STATUS``, ``IRQ_ENABLE``, the descriptor table and the posted coefficient buffer
     - No AXI channel takes a transfer or responds. The core finishes the running descriptor and the one queued behind it, then idles. ``clk_ctrl`` keeps running, and ``ctrl_phase`` realigns it.

Port timing
-----------

The tile was closed against these budgets, counted from the mean clock arrival at its registers, with the worst slacks of F9. Every input was driven by ``BUFx2_ASAP7_75t_R`` and every output loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 35 15 25 25

   * - Ports
     - Clock
     - Input delay (max, min)
     - Output delay (max, min)
   * - ``pix_data``, ``pix_valid``, ``pix_roi``, ``ctrl_phase``, ``scan_en``, ``test_mode``, ``scan_in``
     - clk
     - 400 ps, 0 ps
     -
   * - ``pix_ready``, ``res_data``, ``res_valid``, ``match_*``, ``scan_out``
     - clk
     - 
     - 450 ps, 0 ps
   * - AXI4-Lite inputs
     - clk_ctrl
     - 1100 ps, 0 ps
     -
   * - AXI4-Lite outputs, ``irq``
     - clk_ctrl
     -
     - 1100 ps, 0 ps
   * - Every port in the shift modes
     - clk_scan
     - 40% of 10 ns, 0
     - 45% of 10 ns, 0

So the SoC must deliver a west input within 400 ps of the edge, and it gets an east output at least 450 ps before the next edge. An AXI input must be valid within 1.1 ns after a control edge, and the tile's AXI outputs and ``irq`` are valid 0.9 ns after the control edge at the latest. AXI outputs and ``irq`` change only at control edges, and ``irq`` is a level.

The models relate every port to ``clk`` at the tile's pin, because the control clock is generated inside the tile. The SoC therefore times the AXI port and ``irq`` as two-cycle paths of ``clk``: ``set_multicycle_path -setup 2`` and ``-hold 1`` with ``-end`` on paths into the tile's AXI inputs, and with ``-start`` on paths from its AXI outputs and ``irq``. This holds while ``ctrl_phase`` keeps the SoC's control edges and the tile's in phase.

The models are written by ``write_timing_model`` from the final database with its parasitics, one corner per session, from a run-time copy of the mode's constraints without the inputs' driving cell (the tool would count it into every arc). The tool leaves derates out, so each model's setup and hold values and clock-to-output tables are set to the tile's own figures with the mode's derates (5% OCV in ``func``, with the 4% aging derate on top in ``func_aged``, 10% and 14.4% on the SRAMs). The SoC must not derate the tile's arcs again. The SS models give the latest clock-to-output and serve setup. The FF models give the earliest clock-to-output and serve hold, and ``func_aged`` at FF is the tile's worst hold. The functional models also time ``scan_in`` at the first flop of each chain and ``scan_out`` from the last, because the kit's scan flop checks its scan input whatever ``scan_en`` holds. ``scan_en`` and ``test_mode`` are held low and have no arcs, and no shift-mode model is written.

``make handoff-model-check`` times each model in OpenSTA around a wrapper and compares its setup and hold at every input and its clock-to-output at every output, at 5 fF, with the tile's own timing on the netlist and the same parasitics and constraints. It fails when any figure differs by more than 1 ps or is missing on either side. ``make handoff-model-negative`` shows it refusing a copy of a model with every setup value 10 ps late.

Power
-----

The tile's supply pins are its M9 straps: 24 VDD and 24 VSS straps, 1.6 um wide, over the core height from y = 2.151 um to 127.449 um. Each rail repeats every 10.8 um, with VSS centred at x = 4.16 + 10.8k um and VDD at x = 7.36 + 10.8k um (k = 0 to 23). M8 carries the matching mesh and is power only, like M9.

The static IR drop was analysed at SS (0.63 V, 100 C) on the workload's activity, with 1.5 mW for each 256x64 SRAM and 1.0 mW for the 256x32, and fed only at bump sites. The bump model is a checkerboard at 40 um pitch with 16 um pads, centred on the tile: 7 columns by 3 rows, 11 VDD and 10 VSS bumps, with a VDD bump at the centre (129.6, 64.8 um). Each bump feeds its rail at three points on every strap of that rail under its pad, at the pad's centre and 6 um above and below. The source points are listed in ``signoff/pea_tile.toml``, section ``power``.

The tile's own worst static drop is F10. The drops of the tile, the SoC grid and the package add up, and the 2.5% per rail (15.75 mV at 0.63 V) covers all of them, so the SoC grid and package may drop at most F11 on each rail between the supply and the tile's bumps. At the workload's power (F12) a tile draws about 110 mA from each rail at 0.63 V.

Scan
----

The tile has 16 scan chains of the kit's mux-D scan flops, from ``scan_in[i]`` to ``scan_out[i]``. The chains are shifted at 100 MHz on ``clk`` with ``test_mode`` and ``scan_en`` high. ``test_mode`` holds every clock gate open, bypasses the reset synchronizers and makes ``clk_ctrl`` equal to ``clk``, so the chains mix registers of both domains without lockup latches. ``test_mode`` must be static, and low in functional use. The scan flop has an inverted output only, so a chain of odd length inverts the pattern. The chain lengths are in F14.

Threshold voltages
------------------

SLVT cells make up F13 of the tile's standard cells, against the limit of 28%. LVT and RVT are unrestricted.

Release 1.4
-----------

The one change that the SoC can see in release 1.4 is ``pix_ready`` at the start of a core reset. It is now low from edge 1 of the reset (tile interface, section Clocks and resets), so no pixel word is taken at edge 2, the edge at which the loader is reset, or later. In release 1.3 and earlier it fell one edge later, and a word taken at edge 2 was lost without trace. A pixel source that keeps ``pix_valid`` high across a core reset now loses only the words of edges 0 and 1, together with the groups that the reset empties. Nothing else changes: the rounding of release 1.3, the register map, the scan chains and every latency and rate stay as they were.

``pix_ready`` is now the loader's ready register ANDed with the synchronized core reset. In functional mode it still depends on registers alone, so the SoC times it as a register output. In ``test_mode`` the core reset bypasses its synchronizer, so ``rst_n`` reaches ``pix_ready`` through gates, as it already reached the AXI ready outputs; the shift constraints cover that path. Release 1.4 was made as an ECO on release 1.3's final database (tile plan, section Changes after a release). The outline, the pins and their order, the abstract and the supply straps stay as they were, and release 1.2's abstract LEF and pin file are handed over again. The GDS, netlist, parasitics, timing models and constraints come from the ECO's database, and the constraints carry release 1.3's timing exception as before.

The ECO adds six cells and reroutes eight nets, and nothing moves. Release 1.4's figures come from its sign-off on the ECO database of the run at 9169fe6 (run record, Release 1.4 ECO: pix_ready in the core reset). They equal release 1.3's within a tenth of a picosecond or a hundredth of a milliwatt: setup slack +5.1 ps, hold slack +6.1 ps, power on the workload 63.66 mW and leakage 1.79 mW at SS, static IR drop 1.90%, and port registers within 17.5 ps of the mean clock arrival. ``pix_ready`` leaves 585.1 ps after the clock edge at SS in ``func_aged`` (525.4 ps in release 1.3), with 229.3 ps of slack against its budget. Its Liberty arcs change accordingly.

Release 1.3
-----------

The one change that the SoC can see in release 1.3 is the rounding of the normalizers. They now round to nearest, with a value exactly halfway going up, where release 1.2 and earlier rounded toward minus infinity (tile interface, section Normalization, which gives both rules with worked examples). On the same input, each value on ``res_data`` and each ``match_sum`` is either release 1.2's or one more, and the saturation limits are the same. The match is still decided on the raw sums with the same tie rule, and masking, ``match_none``, the descriptor format, the register map and every latency and rate are unchanged. The ``ID`` register reads the same in both releases, so software that depends on the rounding must know from the hand-off which release it runs on.

Release 1.3 adds eight scan registers, one for each drain lane, which hold the half bit that the lane's shift dropped. They sit in one scan chain, which grows from 422 to 430 registers (6,758 registers in all), so a test program shifts 430 cycles for each pattern. Release 1.3 was made as an ECO on release 1.2's final database (tile plan, section Changes after a release). The outline, the pins and their order, the abstract's obstructions and the supply straps stay as they were, and release 1.2's abstract LEF and pin file are handed over again. The GDS, netlist, parasitics, timing models and constraints are new and come from the ECO's database. Port timing, insertion delay and power change only as far as the next paragraphs show.

Release 1.3 has one timing exception that release 1.2 does not have. In ``func`` and ``func_aged``, the paths from the drain's shift register (``u_drain/shift_q*``) to ``match_sum`` (``u_match_tree/match_sum*``) get two cycles for setup, with hold at the launch edge, because the shift holds through a tile's drain (tile plan, section Changes after a release). The standalone constraints of ``func`` and ``func_aged`` in release 1.3's hand-off carry it, so a flat timing run of the SoC that reads them times these paths as the tile's sign-off does. The Liberty models are not affected, since the path lies inside the tile.

Release 1.3's own figures come from its sign-off on the ECO database of the run at 494e88e (run record, Release 1.3 ECO: rounding to nearest). Setup slack is +5.1 ps and hold slack +6.1 ps, power on the workload 63.66 mW and leakage 1.79 mW at SS, static IR drop 1.90%, SLVT cells 2.6% of the standard cells, and port registers sit within 17.4 ps of the mean clock arrival. Clock insertion delay and skew are release 1.2's (F-figures below) within 0.1 ps, and the Liberty models differ from release 1.2's by the clock arrivals' hundredths of a picosecond and the cell area (17,283.9 um2 against 17,181.8). The figures below are release 1.2's.

Figures
-------

The figures below come from the runs named beside them. Those of the layout come from one ``make signoff`` from a clean clone at f852058, the release 1.2 run, which rebuilt every stage into an empty build folder and ended with SIGNOFF PASS; the models, abstract and pin file in ``handoff/`` equal that run's rebuilt views (its ``rebuilt`` check, 6 of 6). Release 1.1's figures are in the run records (Figures of releases 1.0 to 1.3).

.. list-table:: Figures of record
   :header-rows: 1
   :widths: 6 30 30 22 12

   * - Label
     - Figure
     - Value
     - Run, commit
     - Status
   * - F1
     - Die
     - 259.2 x 129.6 um (33,592 um2)
     - ``make floorplan``, a8dbc87
     - fixed
   * - F2
     - Core
     - 254.88 x 125.28 um, 2.16 um inside the die edge
     - ``make floorplan``, a8dbc87
     - fixed
   * - F3
     - Signal pins
     - 365: west 67, east 153, south 145
     - pin file from the placed database, bf818a6
     - fixed
   * - F4
     - ``clk`` pin
     - south edge, x = 182.508 um, M5
     - pin file from the placed database, bf818a6
     - fixed
   * - F5
     - Insertion delay at SS (``func_aged``, extracted)
     - 223.8 to 316.9 ps, mean 296.2 ps
     - ``make clock-tree`` in one ``make signoff`` at f852058
     - final
   * - F6
     - Insertion delay at FF
     - 142.5 to 203.5 ps, mean 185.8 ps
     - ``make clock-tree`` (fast) in one ``make signoff`` at f852058
     - final
   * - F7
     - Clock skew at SS
     - 39.9 ps (29.5 ps at FF)
     - ``make clock-tree`` in one ``make signoff`` at f852058
     - final
   * - F8
     - Port registers from the mean arrival at SS
     - within 17.5 ps (0 of 361 beyond 50 ps)
     - ``signoff run`` in one ``make signoff`` at f852058
     - final
   * - F9
     - Worst setup and hold slack
     - +2.1 ps (``func_aged``, SS), +6.1 ps (``func_aged``, FF)
     - ``signoff run`` in one ``make signoff`` at f852058
     - final
   * - F10
     - Static drop at SS, worst rail
     - 1.90% (12.0 mV, VSS)
     - ``signoff run`` in one ``make signoff`` at f852058
     - final
   * - F11
     - Left to the SoC grid and package
     - 0.60% (3.8 mV), that is 2.5% less F10
     - from F10
     - final
   * - F12
     - Power on the workload
     - 63.5 mW, 42.9 mW of it in the SRAMs
     - ``signoff run`` in one ``make signoff`` at f852058
     - final
   * - F13
     - SLVT share
     - 1.2%
     - ``make vt-share`` in one ``make signoff`` at f852058
     - final
   * - F14
     - Scan chains
     - 6,750 flops in 16 chains of 421 or 422
     - ``make scan-check`` in one ``make signoff`` at f852058
     - final

Open items
----------

Release 1.2's views are those in ``handoff/``, from the run at f852058 (README, section Targets and results). Clock skew at FF is 29.5 ps against the tile plan's 25 ps target; it has no bearing on the boundary beyond the port figures above.
