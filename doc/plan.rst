Gokyo-PEA tile plan
===================

Gokyo-PEA is one tile of the front-camera SoC's feature stage. It keeps a strip of the image in ten SRAM banks, slides an 8-row window of ``COLUMNS`` columns over it, and feeds one kernel coefficient (or reference pixel) a cycle to all elements of the window at once. Each element multiplies its pixel by the coefficient, or takes the absolute difference with the reference pixel, and accumulates a 24-bit sum. When a tile's kernel ends, the sums are normalized to 16 bits and leave on the east edge, eight a beat, and a minimum tree picks the best block-match sum. The tile closes at 1.0 GHz at the SS corner (0.63 V, 100 C) with OCV and a 4% aging derate, and is hardened flat as ``pea_tile``.

The ports, registers and descriptor format are in the tile interface. This page covers how the tile works inside, its floorplan and clocking, and the sizes and margins behind them.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Module
     - Clock
     - Job
   * - ``pea_tile``
     - both
     - Top level, unit instances
   * - ``pea_clock_reset``
     - both
     - Control clock divider and gate, reset synchronizers, test-mode bypasses
   * - ``pea_pixel_loader``
     - clk
     - West stream into the row group being filled, group full flags
   * - ``pea_strip_store``
     - clk
     - Eight strip banks and the ROI bank, reads first and loader writes in free cycles
   * - ``pea_window_feed``
     - clk
     - Bank reads for window moves, word caches, byte select and row rotation, edge column or row for the array
   * - ``pea_coef_path``
     - clk
     - Coefficient bank, byte select, broadcast registers, AXI access in free cycles
   * - ``pea_array``, ``pea_element``
     - clk
     - 8 x ``COLUMNS`` elements with window register, product, accumulator and drain register
   * - ``pea_drain``
     - clk
     - Drain shift, masking, normalizers, result beats
   * - ``pea_match_tree``
     - clk
     - Minimum over the unmasked sums, two levels a stage, match beat
   * - ``pea_roi_fetch``
     - clk
     - Tile masks from the ROI bank, double-buffered
   * - ``pea_sequencer``
     - clk
     - Descriptor fetch, group waits and releases, the step stream
   * - ``pea_ctrl_regs``
     - clk_ctrl
     - AXI4-Lite slave, registers, descriptor table, posted coefficient buffer, interrupt
   * - ``pea_clock_gate``, ``pea_sync``, ``pea_sram_256x64``, ``pea_sram_256x32``
     - any
     - Wrappers around the ICG cell, the synchronizer flops and the SRAM macros

Strip addressing
----------------

Strip pixel ``(x, y)`` lives in bank ``y mod 8`` at word ``64 * (y div 8) + (x div 8)``, byte ``x mod 8`` (bits ``8b+7:8b``). Row group ``g`` is words ``64g`` to ``64g + 63`` of every bank, so the loader writes a group as 8 rows of 64 words, one bank a row. Its ROI bit is bit ``x mod 64`` of word ``8y + (x div 64)`` of the ROI bank. The ROI words of group ``g`` are words ``64g`` to ``64g + 63`` of that bank. Each map fills exactly 256 words. Every word index takes the column modulo 512, so a window or ROI stream that runs past the east edge reads the west end of the same rows and never another row group.

For a window whose north-west pixel is ``(wx, wy)``, row ``r`` of the window lies in bank ``(wy + r) mod 8``, so the eight rows always use the eight banks once each, and the feed rotates the bank outputs by ``wy mod 8`` to put them in row order.

Tile schedule
-------------

The sequencer produces one step per cycle. A step moves the window by at most one pixel (hold, east, west, south or north) and, in a coefficient cycle, names the coefficient for the position that the window reaches. All 8 x ``COLUMNS`` elements then accumulate pixel times coefficient in that cycle. A window at origin ``(wx, wy)`` multiplied by ``C(i, j)`` contributes to the tile with origin ``(wx - j, wy - i)``.

**Snake.** A tile visits its ``KW x KH`` positions in a snake. Tiles with an even index in the band run top-down from kernel row 0, and tiles with an odd index run bottom-up from row ``KH - 1``. Each tile's first kernel row runs east (``j`` from 0 to ``KW - 1``), and the direction alternates from row to row. With an odd ``KH`` the snake ends on the east side (``j = KW - 1``), with an even ``KH`` on the west side (``j = 0``). It always ends in the kernel row where the next tile starts, so moving to the next tile is horizontal only.

**Transfer.** The next tile's first position is ``COLUMNS`` pixels east of the current tile's origin. From the last position that is ``S`` horizontal moves:

- odd ``KH``: ``S = |COLUMNS - (KW - 1)|``, east when ``KW - 1 < COLUMNS`` and west otherwise;
- even ``KH``: ``S = COLUMNS``, east.

The last of the ``S`` moves lands on the next tile's first position and is already its first coefficient cycle, so the transfer adds ``max(S - 1, 0)`` idle cycles.

**Vertical moves.** A south or north move brings in ``COLUMNS`` pixels of one row, which lie in one bank. They span one word when ``wx div 8`` equals ``(wx + COLUMNS - 1) div 8`` (columns modulo 512), and two words otherwise. A bank gives one word a cycle, so a two-word move stalls the step stream for one cycle. Horizontal moves need one word from each bank, and never stall.

**Tile time.** A tile therefore takes

.. code-block:: text

   T = KW * KH + max(S - 1, 0) + V2

cycles, where ``V2`` is the number of its ``KH - 1`` vertical moves that span two words. With eight columns, ``V2`` is at most ``KH - 1`` and is 0 when every vertical move starts at a multiple of 8.

.. list-table:: Tile time with six columns (cycles)
   :header-rows: 1

   * - Kernel
     - ``S``
     - ``KW * KH``
     - Idle
     - ``V2`` at most
     - ``T`` at most
   * - 1 x 1
     - 6
     - 1
     - 5
     - 0
     - 6
   * - 2 x 2
     - 6
     - 4
     - 5
     - 1
     - 10
   * - 3 x 3
     - 4
     - 9
     - 3
     - 2
     - 14
   * - 4 x 4
     - 6
     - 16
     - 5
     - 3
     - 24
   * - 5 x 5
     - 2
     - 25
     - 1
     - 4
     - 30
   * - 9 x 9
     - 2
     - 81
     - 1
     - 8
     - 90
   * - 16 x 16
     - 6
     - 256
     - 5
     - 15
     - 276

With six columns a row of the window spans one word when ``wx mod 8`` is 2 or less. For the 5 x 5 kernel the vertical moves of a tile alternate between ``wx = x`` and ``wx = x + 4``, and exactly one of the two spans two words for every tile origin ``x`` that is a multiple of 2, so ``V2 = 2`` and a tile takes 28 cycles. The worst placement gives 30, within the required 32. With eight columns the same kernel takes 28 cycles before stalls and 32 at the worst placement, which is where the requirement's bound comes from. Every tile takes at least ``COLUMNS`` cycles, which is what the drain needs to send its beats.

**Band start.** A band starts with a window preload of ``COLUMNS`` east moves from origin ``(x0 - COLUMNS, y)``. The first ``COLUMNS - 1`` are idle and the last lands on the first tile's first position. The band waits for its groups before the preload.

Window feed
-----------

The feed keeps, for each bank, the last word it read and that word's address (its tag). The sequencer's step register gives the move of every step and the window origin ``(wx, wy)`` after it. In the next cycle the feed works out which word each bank must supply, compares it with the tag, and registers a read for every bank that misses. A horizontal move needs the word that holds the new column (``wx + COLUMNS - 1`` after an east move, ``wx`` after a west move) from all eight banks. A vertical move needs the new row (``wy + 7`` after a south move, ``wy`` after a north move) from its one bank.

A row that spans two words takes two reads of one bank. The sequencer puts a fetch step in front of such a move. The fetch step reads the lower word into the cache and leaves the window where it is, and the move itself reads the upper word. This is the one-cycle stall of the tile schedule, and it is taken whether or not the lower word was already cached, so the tile time never depends on the cache.

One cycle after the read, each bank word comes from the macro if the bank was read and from the cache otherwise. For a horizontal move the feed takes byte ``x mod 8`` of every bank word and rotates the eight bytes by ``wy mod 8`` into row order. For a vertical move it takes the row's bytes from byte ``wx mod 8`` on, from the lower word (the cache, for a two-word row) and then from the upper word. The result goes into the 64-bit edge register beside the array, and the window shifts it in one cycle later.

For example, with eight columns and the window at ``wx = 21``, an east move to ``wx = 22`` needs column 29, which is byte 5 of word 3 in every bank. The banks have held word 3 since the move to ``wx = 17`` brought in column 24, so no bank is read. The next read comes with the move to ``wx = 25`` (column 32, word 4). Moves in one direction therefore read a bank at most once in eight. Moves after a turn can read every bank in each cycle: the first horizontal move of a kernel row needs the column on the other side of the window, which with eight columns always lies in another word, and the next move misses again where it crosses a word boundary. At the end of a tile of a 3 x 4 kernel with eight columns and ``x mod 8 = 7``, the two moves of each of the last two kernel rows and the first two transfer moves miss in all eight banks. Every bank is then read in six of eight cycles in a row, and the bank of the last kernel row, which the fetch step and the vertical move between those rows read, in all eight. That is the longest run of reads of one bank with eight columns. With six or seven columns the longest is 6, for example where a band of 2 x 2 tiles ends and the next band follows at once with ``x0 mod 8 = 7``, so that its first two preload moves read every bank. The loader gets the other cycles, and the tile interface (section Image strip and loading) gives the waits that follow.

The first preload move of every band misses in all eight banks, which clears the caches. A released group can be refilled with new rows at the same addresses, so a word from an earlier band is never used.

Pipelines
---------

The step stream, the window and the coefficient path are aligned so that the window holds position ``p`` in the cycle in which the elements multiply by ``p``'s coefficient. Every control that reaches all elements of a row (the move, the coefficient and its flags, the drain load and shift) has its own register in each element row, so no flop drives the whole array. A step that is in the sequencer's step register in cycle ``t - 1`` is used as follows.

.. list-table:: Step, window and coefficient path
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Action
   * - t - 1
     - The step is in the step register: move, window origin, coefficient index, and the mode, first and last flags
   * - t
     - The feed's reads and the coefficient address reach the banks, which latch them at the end of the cycle
   * - t + 1
     - The bank words leave the macros. The feed selects and rotates the new column or row into the edge register, and every element row registers the move. The coefficient byte ``index mod 4`` is selected and registered beside the coefficient bank
   * - t + 2
     - The window shifts. The coefficient crosses the array to one broadcast register per element row, with its mode, first and last flags
   * - t + 3
     - Every element multiplies (or takes the absolute difference) into its product register
   * - t + 4
     - Every accumulator adds the product, or loads it on the tile's first coefficient. The sum is written at the end of the cycle, the fifth clock edge after the address

The mode and the first and last flags of each coefficient travel down the same stages, so consecutive kernels of different modes never mix. The last coefficient of a tile also carries the tile's shift, its ``mask_en`` bit and, for the final tile of a descriptor with ``last`` set, the done mark, so the drain latches them exactly when it takes the tile.

.. list-table:: Drain path, from the edge E at which a tile's last accumulate is written
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Action
   * - E + 1
     - Every element copies its accumulator to its drain register. The drain latches the tile's shift, its mask (the head of the ROI queue, or all ones without ``mask_en``) and the done mark
   * - E + 2
     - Beat 0 (the east column) is masked, shifted and saturated into the normalizer register. The match tree's first stage (two compare levels over the drain registers and the mask) is written
   * - E + 3
     - Beat 0 is in the ``res_data`` output register. The drain registers have shifted east once a cycle since E + 2, so beat ``k`` follows at E + 3 + ``k``. The match tree's second stage is written
   * - E + 4
     - The match tree's third stage is written, which holds the winner of all 8 x ``COLUMNS`` inputs
   * - E + 5
     - The winner is normalized and written to the ``match_*`` output registers. A done mark sets the done event

That gives 3 cycles to the first result beat and 5 to the match beat, against the bound of 7. The two spare cycles are kept for wire stages on the west columns if placement needs them. The drain registers shift only ``COLUMNS - 1`` times and the next tile's copy comes at E + ``COLUMNS`` + 1 at the earliest, so the match tree can read the drain registers in the cycle after the copy and needs no input register of its own.

Band start
~~~~~~~~~~

The sequencer tests the footprint's full flags every cycle while it waits, and issues the first preload move in the cycle after they are all set. The stage table below gives the latency of a band of ``1 x 1`` kernels without ``mask_en`` when the sequencer is already waiting for the group that the loader completes.

.. list-table:: Band start, from the edge A at which the group's last word is accepted
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Action
   * - A
     - The loader takes the word into its write buffer
   * - A + 1
     - The word is written into its bank and the group's full flag is set
   * - A + 2
     - The sequencer has seen the flag, and the first preload move (from origin ``x0 - COLUMNS``) is in the step register
   * - A + ``COLUMNS`` + 1
     - The last preload move, which is the tile's first and only coefficient step, is in the step register
   * - A + ``COLUMNS`` + 2
     - The feed's reads and the coefficient address are at the banks
   * - A + ``COLUMNS`` + 7
     - The accumulate is written (edge E)
   * - A + ``COLUMNS`` + 10
     - The first result beat leaves (E + 3). The match beat follows at A + ``COLUMNS`` + 12

With six columns that is 16 cycles to the first result beat and 18 to the match beat.

A band with ``mask_en`` also needs the ROI bits of its first tile before it starts. Each element row keeps a bit stream of its ROI row that begins at the pixel under the anchor of the next tile to be built. The ROI fetch fills the streams with one ROI bank read per row (eight reads), and takes ``COLUMNS`` bits off every stream for each tile into a two-entry mask queue. The first fill of a band skips the bits west of ``x0 + anchor_x``, and a second fill follows at once when fewer than ``COLUMNS`` bits remain. Later fills start whenever a stream holds 7 bits or fewer, which keeps the queue ahead of the drain even for ``1 x 1`` tiles. When the groups are full and the ROI fetch has built every mask of the previous band, the sequencer starts the fetch and waits for the first mask. Waiting for the previous band's masks adds no cycle. The queue lets the fetch run two masks ahead of the drain, and a fill brings the next mask 11 cycles after the take that starts it, so the last mask of a band is in the queue by the edge at which the band's last step enters the step register. With ``1 x 1`` tiles (6 cycles each) that holds with no cycle to spare.

.. list-table:: ROI wait at the start of a band with mask_en, from the edge B at which the sequencer starts the ROI fetch
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Action
   * - B + 1 to B + 8
     - The eight ROI reads (to B + 16 when a second fill is needed)
   * - B + 11
     - The first tile's mask is in the queue (B + 19)
   * - B + 12
     - The first preload move is in the step register (B + 20)

Without ``mask_en`` the first preload move would be in the step register at edge B, so the mask costs 12 cycles, or 20 with the second fill.

A band with ``release`` set pulses the release of its first group when its last step is in the step register and the ROI fetch has no read left for the band. The band's last strip read is then still one cycle away, but a loader write to that bank in the same cycle loses to the read. The next band of the same descriptor does not read the released group, so it starts at once. A new descriptor waits until a release that is held up by the ROI fetch has reached the loader, because its bands may read that group.

Clocks and resets
-----------------

The tile has one clock input. ``clk`` runs the core at 1.0 GHz. ``clk_ctrl`` is made in ``pea_clock_reset`` by an ICG that passes every other ``clk`` pulse, enabled by the divide-by-two register ``ctrl_edge``. The ``clk`` edge at the end of a cycle in which ``ctrl_edge`` is high is a control edge, and the SoC marks the same edge by driving ``ctrl_phase`` high in that cycle. ``ctrl_edge`` has no reset and keeps toggling through both resets, so the control clock runs at half rate whatever ``ctrl_phase`` does and a core reset never stops it.

While the control domain is in reset, ``ctrl_phase`` is also registered on ``clk`` and compared with its value in the previous cycle. In a cycle where it has changed, ``ctrl_edge`` takes the inverse of ``ctrl_phase`` rather than of itself, which brings it into the SoC's phase. A realignment only ever holds ``ctrl_edge`` low for an extra cycle and never high for two, so control edges stay at least 2 ns apart. When ``ctrl_phase`` is static through the reset, nothing is realigned and ``clk_ctrl`` keeps running at half rate in a phase of its own. After the reset ``ctrl_edge`` runs free, and a cycle in which ``ctrl_phase`` and ``ctrl_edge`` disagree sets ``phase_error`` and changes nothing else.

Because both clocks come from one source and ``clk_ctrl`` only loses pulses, every path between the two domains is an ordinary synchronous path of one ``clk`` period, and no crossing logic is needed. Events from the core to the control registers are held in a core register until the next control edge (``flag <= (flag & ~ctrl_edge) | event``), so each one is seen by exactly one control edge.

``rst_n`` and ``s_axi_aresetn`` are synchronized on ``clk`` by two-flop synchronizers. The control reset is then re-timed onto ``clk_ctrl`` so that it covers at least two control edges and ends at one. All registers reset synchronously, because the kit's scan flops have no asynchronous reset, and every clock gate's enable includes its domain's reset. The element array and the east band take the core reset one cycle late from registers of their own (one per element row, one in the drain and one in the match tree), because a single net from the synchronizer to every gate enable of the array and the east band missed timing by up to 79 ps at placement. Of these units only the drain and the match tree reach the ports. They still register a result or match beat at the edge at which the rest of the core is reset, and that beat leaves, because their own copy resets them one edge later (edges 2 and 3 in the tile interface, section Clocks and resets). The core reset's synchronizer and its test-mode bypass gate are placed at the centre of the box around the reset's 26 loads (at the south-west corner of the array, since the loads run from the loader in the west to the match tree in the east), and the reset gets a buffer tree of its own. From the control band it reached the far rows through a chain of about twenty small repair buffers, which set the worst setup path of the first full pass.

In ``test_mode`` every clock gate is held open, the synchronizers are bypassed so that the tester drives both resets, and ``clk_ctrl`` equals ``clk``. Scan shift runs at 100 MHz on the same pin (``clk_scan``).

The constraints have one file per mode. ``func`` times ``clk`` and ``clk_ctrl`` with 5% early and late derates on cells and nets and 10% on the SRAMs, whose views are typical only. ``func_aged`` adds the 4% aging derate on late cell delays (1.092 on cells, 1.144 on the SRAMs). ``shift`` and ``shift_aged`` time ``clk_scan`` at 10 ns with ``test_mode`` and ``scan_en`` held high. Port delays count from the mean clock arrival at the registers. Setup uncertainty is 30 ps and hold uncertainty 10 ps everywhere.

Automotive grade
----------------

The grade tightens the ASAP7 kit and the sign-off OCV, and ``constraints/grade.tcl`` holds each of its values once. Every mode reads it through ``environment.sdc``, and global routing takes the clock layer range from it after reading the constraints.

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - Rule
     - Value
     - Bound
     - Applied by
   * - OCV on cells and nets, early and late
     - 0.95 and 1.05
     - sign-off's 5%
     - ``set_timing_derate``, every mode
   * - OCV on the SRAMs, whose views are typical only
     - 0.90 and 1.10
     - sign-off's 10%
     - ``set_timing_derate`` on the macros, every mode
   * - Aging on late cell delays
     - 1.04, giving 1.092 on cells and 1.144 on the SRAMs
     - the grade's 4%
     - ``func_aged`` and ``shift_aged``
   * - Maximum transition on data
     - 100 ps
     - the grade's 100 ps, the kit's 320 ps
     - ``set_max_transition`` on the design
   * - Maximum transition on clock paths
     - 60 ps
     - the grade's 60 ps, the kit's 320 ps
     - ``set_max_transition -clock_path``
   * - Layers of the clock nets above the leaf level
     - M5 to M7
     - M5 to M7
     - ``set_routing_layers -clock`` at global routing

The aging factor multiplies the late derate of every cell, clock buffers and gates included, so in the aged modes a capture clock arrives later and hold is judged aged. Hold is therefore closed twice, fresh in ``func`` and ``shift`` and aged in ``func_aged`` and ``shift_aged``. Nets do not age. The aged modes carry the derate at every corner that they are timed at, not only at SS. At FF only hold is judged, and there the aging reaches nothing but the capture clock, so it can only make hold harder. The 100 ps data limit is set on the whole design, so it also covers the nets that the SRAMs drive, which the grade leaves to the kit's 227 ps.

A value can be set tighter before the constraints are read, for example ``set grade(clock_transition) 50`` in an integration script. The script stops with an error on any value that would loosen a bound: a late derate below 1.0 or below the sign-off OCV, an aging factor below 1.04, an early derate above 1.0 or above the sign-off OCV, a transition limit above the kit's or the grade's, and a clock layer range that reaches below M5 or above M7. ``make grade-negative`` feeds it fourteen such values and expects each refusal.

For chip integration, ``make handoff-sdc`` writes one standalone SDC for each mode and corner (``build/handoff/sdc/pea_tile_func_aged_slow.sdc`` and so on) from the database and parasitics named by ``HANDOFF_ODB`` and ``HANDOFF_SPEF``, by default the final database and its routed SPEF. The mode files count the port budgets from the mean clock arrival at the registers, which a helper of the sign-off tool works out in the session. The standalone files carry that register's clock latency as a number in each port delay, together with the grade's derates, limits, case analysis and exceptions, so they need nothing but the kit's libraries. The latency differs between SS and FF, so each corner has a file of its own. ``make handoff-check`` writes the files again, then times each one beside its mode file on the same database and requires the same worst setup and hold slack, and the same slack at every port, within 0.1 ps.

Size and column count
---------------------

The array dominates the cell count. One element (window register, 8 x 8 multiplier or absolute difference, product register, 24-bit accumulator and drain register) synthesizes to 963 cells, so the count grows by about 8,900 cells with each window column. The first synthesis of the full RTL gave these counts.

.. list-table:: Trial synthesis (ORFS, SS corner, LVT, RVT and SLVT)
   :header-rows: 1

   * - ``COLUMNS``
     - Instances
     - Standard-cell area (um2)
   * - 6
     - 74,421
     - 9,017
   * - 7
     - 83,275
     - 10,076
   * - 8
     - 92,695
     - 11,160 (the report gave three digits)

Every choice is above the planned 50,000 instances, and six columns is nearest, so the tile is built with ``COLUMNS = 6``. The match tree then has 48 inputs and ``match_pos`` counts to 47. A 5 x 5 tile takes 28 cycles (30 at worst) and gives 48 results, against 64 in 28 to 32 cycles with eight columns. The later reset fix in the array and the east band brought the count to 74,456 instances, and the frozen RTL synthesizes to 74,441.

Floorplan
---------

The outline follows from the synthesized area. Cells (9,019 um2 after the scan and reset changes) and macros (6,671 um2) fill half of a 31,400 um2 core, which at 2:1 gives a core of 254.9 x 125.3 um inside a 259.2 x 129.6 um die with 2.16 um margins. The height is rounded to a multiple of 2.16 um so that the rows and the M4 tracks land on the core edges.

Data flows from west to east. The nine 256x64 banks fill the west end as a north row of five and a south row of four. Their pins are on one vertical edge on M4, so neighbours stand in MY and R0 and face each other across a shared 10 um pin channel. Five banks of 16.72 um and three channels make the field 113.6 um wide. The 41.3 um band between the rows holds the loader, the feed and the bank arbitration, and the west pins are centred on it. The coefficient bank (8.36 x 42 um) stands in MY just east of the field at mid-height, with its pins facing the array across a 6 um channel.

The array takes the full core height from x = 130.1 um to 234.8 um (104.8 um), where its cells start at 43% density. The east band is the last 22.2 um, sized for the drain, the match tree and the output registers at 45% density, and the east pins run along the whole edge in ``res_data`` order, row 0 at the north. The sequencer, the AXI slave and the clock and reset logic sit in a control region south of the coefficient bank (x = 91 to 130 um, y up to 41.9 um), next to the south pins. Placement regions keep the array, the east band and the control logic in their areas. ``clk`` enters on the south edge under the centre of the array.

Signals route on M1 to M7, with M1 for pin access only. M8 and M9 carry power only.

Power grid
----------

The grid has M1 and M2 rails on every row, M5 straps (0.12 um at 5.4 um), M6 straps (0.288 um at 5.4 um) and M7 straps (0.544 um at 10.8 um), and a power-only mesh of 1.6 um straps at 10.8 um on M8 and M9. The M9 straps are the block's supply pins. Each SRAM has its own M5 straps over its M4 supply bars, tied to the core's M6 straps. The V6 and V8 cuts get an explicit pitch, because the default arrays break the cut spacing rules.

Static IR drop is judged at SS (0.63 V, 100 C), where the 2.5% limit is 15.75 mV on each rail. The analysis feeds the grid only where the SoC's bumps land on the M9 straps. We model a bump array at 40 um pitch with 16 um pads, VDD and VSS alternating in a checkerboard, and feed each bump at three points on each M9 strap of its rail under the pad. The macros count 1.5 mW for each 256x64 bank and 1.0 mW for the coefficient bank.

Clock tree
----------

Targets
~~~~~~~

The tree's targets follow from the timing budgets. Every port register must sit within 50 ps of the mean arrival at the registers, because the port budgets count from that mean, and we want the same of every register so that no path pays for skew twice. We aim for 40 ps of skew at SS, which leaves 10 ps for the difference between estimated and extracted wires. The late and early derates (1.092 and 0.95 on cells at SS in ``func_aged``) apply to the part of the tree that launch and capture do not share, so every 100 ps of insertion delay below the common point costs about 14 ps of setup and hold margin. Every clock pin must see at most 60 ps of transition at SS and FF, which is the grade's clock limit.

Insertion delay is set by the number of stages. From the pin to a register there are seven (root, trunk repeater, centre, two branch levels with their repeaters, tap, and a clock gate or leaf buffer), and at SS each takes 30 to 45 ps with the wire it drives. We therefore plan for 330 ps at SS and 200 ps at FF, not the 250 ps that a shallower tree would give. A shallower tree needs taps that drive 25 sinks or more, and in a trial with 16 taps their outputs reached 164 ps of transition.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS target
     - FF target
   * - Skew over all registers
     - 40 ps
     - 25 ps
   * - Insertion delay, mean over registers
     - 330 ps
     - 200 ps
   * - Clock-pin transition
     - 60 ps
     - 60 ps
   * - SRAM clock against the mean register arrival
     - within 20 ps
     -
   * - Delay buffers on the tree
     - none
     - none

Structure
~~~~~~~~~

The tree is built by our own script, from the ``clk`` pin to every clock pin, and the tree builder is not used. The clock enters at the ``clk`` pin on the south edge, under the centre of the array. A BUFx16f root buffer stands at the pin and drives the trunk north to a BUFx24 centre buffer, with a repeater halfway because the trunk is about 100 um long.

Almost every register sits behind one of the 363 clock gates of the RTL, which hold 3 to 31 registers each. Only 311 registers on ``clk`` and 14 on ``clk_ctrl`` have no gate. Each gate is moved to the middle of its registers and becomes one sink of the tree, and the free registers are grouped, ten at most within 20 um, behind a BUFx4f leaf buffer. Every gate is swapped for the LVT ICGx8DC. The RVT ICGx5 of the RTL took 35 to 74 ps at SS and left up to 87 ps of transition on its registers, while the ICGx8DC takes 22 to 41 ps with at most 45 ps, which is about what a leaf buffer takes. Gated and free registers then arrive together.

The sinks (gates and leaf buffers) are cut in two by count, across the longer side of their box and then across the other, three times over. That gives three levels of four branches, laid out two by two like an H, and 64 taps with the same number of sinks each (about six) on a compact patch. A tap stands at the mean position of its sinks and a branch at the centre of its children's box, which makes the four wires to the children about equal. Where one branch of a level is longer than 70 um, every branch of that level gets a repeater halfway. In this design that applies to the four branches from the centre, which reach 97 um. The centre and the first branches are BUFx24, the repeaters match their level, and the second branches and the taps are BUFx12f. A tap is stepped up to BUFx16f or BUFx24 when its output transition passes 50 ps or its registers arrive more than 6 ps after the mean. The second-level nets still carry different wire and load, so after sizing a tap whose registers are more than 6 ps off the mean moves once to the upper-tree net, driven within 50 um, whose arrival puts them nearest to the mean. At the tree stage of release 1.1 that moved 19 taps and took the FF skew on estimates from 32.4 to 29.1 ps. A second round overshot, and neither sizing of the second-level branches nor smaller clock gates under light loads helped (the clock skew trials in ``runs/``).

The control clock gate (``clk_ctrl``) stands in for a second-level branch. Its output drives taps of its own, so the control registers sit as deep in the tree as the core's, and it is fed from the first-level branch net, driven within 50 um, whose arrival puts them nearest to the mean. The SRAM clock pins have branches of their own. The banks are split by row and each row in two, and each group of two or three banks gets a BUFx12f in the channel between the macro rows, fed from the nearest second-level branch, with one more BUFx12f beside each bank's clock pin. The banks then sit as deep in the tree as the registers. We first planned them 20 ps early, to cover part of their 50 ps input hold, but no feed point gives that offset without loading an upper branch past the 60 ps transition limit, so hold repair covers the SRAM inputs instead. A single buffer for a row of five banks left 100 ps at the far bank buffers in a trial.

On a trial placement with placement estimates at SS, the script gave registers between 302.5 and 347.7 ps (45.2 ps of skew, mean 319.1 ps), banks between 11 ps before and 16 ps after that mean, and no clock pin over 60 ps (worst 58.9 ps). The stock tree of the first full pass had 124 ps of skew and up to 449 ps of insertion delay, with eight delay buffers in series above the register tree.

Every clock net above the leaf level is routed on M5 to M7 only, with double spacing. Double width is not used there. A first detailed route with wider wires broke the technology LEF's rectangle-only rule at every via onto them, and the DRC deck refuses even multiples of the minimum width on those layers. The project's clock-layer report lists every such net with its layers and fails if one has wire below M5 beyond pin access. The detailed router takes no layer range for a net, so these nets are routed first, alone, with M2 to M4 closed to them beyond their pins (section Routing and ECO).

Routing and ECO
---------------

The ICGx8DC clock gates carry M2 and V1 inside their CLK and GCLK pins. The router lands its own V1 on the pins' M1 beside those cuts, and since both are on the same net it applies no cut spacing there. The DRC deck does, and its V1.S.2 asks 23 nm corner to corner between two V1 with M2 end caps, which one such pair broke in the scripted-tree run. Detailed routing therefore runs with small V1 obstructions, 23 nm square, at the four corners of every V1 inside a clock gate's pins. They are removed before the database is written, so they never reach the DEF or the GDS.

The detailed router has no layer range for a net, and it leaves a net's guides wherever a run on M2 to M4 saves it a via stack or lets two branches share a wire. Routed with no other net at all, 29 of the 101 clock nets above the leaf level still ran below M5. The route stage therefore routes these nets first, before any other net, while obstructions close M2 to M4 everywhere but in windows 0.3 um around their own pins, well inside the report's 1 um allowance for pin access. They go in two batches by the parity of their level in the tree, since a buffer's input and output pins lie within a window's reach of each other and their nets are one level apart, and the second batch keeps the first batch's lower wires open. In a trial on the clean rebuild's global route, the two batches left 3 of the 101 nets with 0.1 to 0.2 um below M5, each through an open window of a neighbouring net of its own batch. A third batch therefore routes again, alone, each net that the first two left with wire below M5 beyond pin access, with only its own pins' windows open; in the trial it cleared all three. The obstructions are then removed, and the full detailed route routes every other net around the finished clock wires, which it kept as they were in the two-batch trial.

The full detailed route and the ECO's route may still rip such a net up where a violation lies beside it, and lay it again through M2 to M4: in the release 1.2 development run the full route moved ``clk_tap_44`` onto M3 after the pre-route had cleared it. A clock reroute stage therefore follows the ECO, the last stage that routes. It finds every clock net above the leaf level with wire below M5 beyond pin access, as the clock-layer report counts it, and routes each again alone on the routed database. Each net is routed in a pass of its own. For that route every other wire is detached from its net, and the net is held as a special net, so that the router neither sees nor moves it. Within a region of 3 um around the net's pins and guides the detached wires stand as obstructions of their own shapes and patches, so that the new wire keeps its spacing to them, and outside it obstructions close M2 to M7. Inside the region M2 to M4 are closed but for windows of 0.3 um around the pins, as in the pre-route. The wires are attached again and every obstruction removed before the next net, so no other wire changes. The stage stops if a net stays unrouted, misses a pin, keeps wire below M5 or leaves a router marker, and the router's own check, run in sessions of their own on the input and the output, may not count more violations in any region afterwards. The pin access points that earlier routes stored are removed first: with them, the router crashed while writing its own back. With no such net the database passes unchanged. The recovery and the power split read this stage's database and its extraction.

The timing ECO works on the extracted routed database in two rounds, the second on the extraction of the first's result. Each round fixes slew, then setup and hold. A driver whose net misses its slew limit less the round's margin (20% in the first round, 10% in the second) is first swapped for the SLVT flavour of the same cell. The flavours share their layout, so the net keeps its wires. Only then does ``repair_design`` resize or buffer what is left. It builds its buffer trees on estimated wires, so a net whose routed wire runs far longer than the estimate can keep its miss; each load that the extraction still shows over the round's target therefore moves to a new buffer at the centre of those loads. In legalization only the new and resized cells move, and only their nets are routed again. The window feed is the most congested part of the tile, and there an incremental route ran a changed net at about twice its old length, so a resized driver could miss again on its new wire. In the scripted-tree run, where the legalization moved neighbours too, the ECO rerouted 2,468 nets and left 179 slew misses.

After the ECO, a recovery stage takes back leakage. Every cell off the clock tree moves one flavour slower on the same footprint (SLVT to LVT, LVT to RVT), so every wire stays as routed. Cells then go back where a path needs them: on each path below 2 ps of setup slack at SS in ``func_aged``, the cells that return the most delay for the least leakage, and the driver of every pin that comes within 10 ps of the 100 ps data slew limit or over a capacitance limit, and any cell that takes a hold check at FF below 2 ps, with ``scan_en`` low and high. This repeats until a pass reverts nothing. The clock-tree buffers and the clock gates keep their flavour, so the tree's arrivals do not move. The margin of 2 ps rests on the flow's extraction, which gave the same worst slacks as sign-off's to within 0.1 ps in release 1.1. SLVT cells leak about four times as much as LVT and fifty times as much as RVT at SS, so in release 1.1 the 23% of cells that were SLVT drew 74% of the standard cells' leakage.

Scan
----

Every flop is swapped for the kit's scan flop of the same drive and threshold (``SDFH``) after the floorplan, with SE on ``scan_en``. ``scan_en`` and ``test_mode`` are buffered at their ports and fanned out by trees of their own. The chains hold 421 or 422 flops. ``SDFH`` has only an inverted output, so a chain inverts when its length is odd, and the scan shift check takes each chain's length and polarity from the netlist.

The chains are built in two steps. After global placement the flops are stitched into sixteen chains by location: the core is cut into sixteen stripes of equal flop count, and each chain snakes up its stripe. That fixes which flops belong to which chain, so each chain stays near its own ports. Once the clock tree is built, the repair stage keeps each chain's flops and ports and orders them again by the tree. Taps come latest first, by the mean early arrival at FF of their registers, then within a tap the leaves (clock gates and leaf buffers), again latest first, and within a leaf the flops snake along the placement rows. A synchronizer's second stage stays right behind its first stage, so no chain ends on a first stage. Repeaters that fed only scan inputs are removed.

The order follows hold. A hop from one flop to the next needs about 16 ps at FF when both hang on the same leaf net (the hold check's 10 ps of uncertainty included), and it loses whatever the capturing flop is clocked later than the launching one. By position, 3,325 of the 6,734 hops went to a later leaf and 153 by more than 5 ps, so with the hold repair's 15 ps margin almost every hop took buffers (3,009 of the 3,764 hold buffers in release 1.1). In tree order only 631 hops change leaf and 197 change tap, and every change of leaf goes to an earlier or equal mean arrival, so the skew between neighbours helps hold. On the release 1.1 clock tree this left 14 hops more than 5 ps later than their predecessor and none more than 10 ps. The cost is wire: the tap steps run along the stripe, and the chains grow from 12 mm to about 30 mm of estimated wire, which the electrical repair buffers.

Scan shift runs at 100 MHz. In test mode ``clk_ctrl`` is ``clk``, so the chains mix registers of both domains without lockup latches. The scripted clock tree puts the control registers on the mean arrival at SS, and the hops between ``clk`` and ``clk_ctrl`` registers hold by more than 40 ps at FF, so no lockup latch is needed. OpenSTA cannot time the shift modes, because ``test_mode`` holds every gate's SE high and it then passes no clock edge through the gates, so the project's scan-crossing report times the hops with the functional clocks and ``scan_en`` held high, and counts the hold buffers on scan hops and on functional paths. The flow repairs hold on the scan inputs in a pass of its own with ``scan_en`` held high and a margin of 5 ps, after the functional paths are repaired with 10 ps.

RTL freeze
----------

The RTL is frozen at commit 99f30e8, which made the control-clock divider run free through the control reset. Every change after it needs a reason from a report, a review finding or a failing test, and is listed here with that reason.

.. list-table:: RTL changes after the freeze
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 39eb31b
     - The window feed's three combinational blocks each declare their own loop index instead of sharing the module's ``integer bank``, and the drain's ``normalize`` function is automatic.
     - Checked by Yosys straight after elaboration with its SystemVerilog reader (``read_slang``, ``proc``, ``check``), the frozen RTL gave 109 "multiple conflicting drivers" warnings, 32 on ``bank`` and 77 on the static locals of ``normalize``, which all eight normalizers call. ``make synth`` printed none. Its Verilog reader does not give these variables several drivers, and with the ORFS ``slang`` option the unused variables are removed before the synthesis script's own check.

The change leaves the logic as it was. ``scripts/rtl_equiv.sh 99f30e8 pea_window_feed`` and the same for ``pea_drain`` prove each module equal to the frozen one with Yosys's equivalence passes, at ``COLUMNS = 6`` and 8, and a mutant of either module fails the script. ``make synth`` gives 74,441 cells before and after, with netlists that differ only in source line attributes, and the check after ``read_slang`` gives no warning on the new RTL. The design, bench, coverage and mutant checks of sign-off pass on it.

Changes after a release
-----------------------

Once a release is signed off, a change to its function is made as an ECO on the release's final database rather than by running the flow again. The new release then keeps the old one's floorplan, placement, clock tree and nearly all of its routing, and only the changed logic has to be closed. The release's RTL, testbench, model, test cases and flow scripts stay exactly as they are, so ``make`` still rebuilds its database. Every change to the RTL or the tests is a patch in the ECO's own folder (``eco/eco1/`` for the first), and ``make`` applies it to a copy in the ECO's build folder (``build/eco1/``). The patches never touch ``rtl/``, so the table of RTL changes above does not list them.

``make`` runs the ECO after the release's final database. Each of its steps saves a database:

#. The patched RTL is synthesized with the release's synthesis settings.
#. Only the logic that differs is taken into the release's netlist, that is the fan-in of the registers whose next state has changed. Gates of the release that compute the same function are reused, the cells that no longer drive anything are removed, and every other cell stays as it was. The cut judges "the same function" by simulation, over random bits in blocks of different bias and over word-level vectors that put each sum and shift near the limits of the changed function. It proves nothing itself: sign-off's ``equiv`` of the ECO netlist against the patched RTL's synthesized netlist is the proof, and ``gatesim`` runs the bench on the ECO netlist.
#. The new cells are legalized into free sites near their loads, with every cell of the start database locked.
#. The nets whose pins have changed are routed incrementally.
#. Timing is repaired on the touched paths by sizing and threshold-voltage flavour, in rounds on the extracted wires. In each round, cells of the start database on a failing path take a faster flavour (registers included, clock cells not), new loads of a start net over the slew limit move behind a buffer of their own, new drivers over it grow, and the new cells are sized. Only new and resized cells move, the changed nets are routed again, and the next round judges the result on its extraction, in a session of its own. The judgement also counts nets without wire, because the detailed router reports no marker for a net that it never routed.
#. A clock net above the leaf level that these routes moved below M5 is routed again alone by the clock reroute stage (section Routing and ECO).
#. The database is filled and written as GDS.

Each ECO has its own sign-off configuration (``signoff/pea_tile_eco1.toml`` for the first), with the same locked limits. Its ``[frozen]`` table names the release's final database as the start and keeps the ports, pins, pin order, outline, clock tree and placement. Every start cell that the ECO removes is listed there as an exception, with its reason. The ECO's own targets are that no start cell moves and that at most 2,500 cells are added. The new release's hand-off views come from the ECO's database, except the abstract LEF and the pin file, which stay those of the start release because the outline and pins are kept.

The first ECO makes release 1.3 from release 1.2 (f852058). It changes the eight drain normalizers and the match tree's normalizer from rounding toward minus infinity to rounding to nearest with halves up (tile interface, section Normalization). The release 1.2 floor and its mask stay as they are, and a small adder (``pea_round_up``) adds one to the masked floor when the last bit that the shift drops is set, unless the floor saturated or stands at the positive limit. No latency or rate changes.

In the drain the step is taken behind a register. Each lane's ``normal_q`` keeps release 1.2's floor, so its gates stay as they are, and a new register beside it (``round_q``, one a lane, on the same gated clock) holds the half bit that the shift dropped, masked and cleared where the floor lies below the range. ``pea_round_up`` adds it on the way from ``normal_q`` to ``result_q``, a path that has almost the whole cycle free, and drops it where ``normal_q`` holds 32,767, since a floor of 32,767 or more rounds to 32,767 too. Reading the upper limit from the floor keeps a compare of the shifted sum (121 cells a lane when synthesized alone) out of ``round_q``'s cone. With that compare, the drain's insertion packed the new cells so densely that its detailed route did not converge. The first form added the step before ``normal_q``, in series after the floor, which lengthened every drain path by about 130 ps at SS; three forms of the repair on it (flavour and sizing; then repairs ahead of the global route with slew buffers; then placement estimates for the resizer and faster registers) reached -11.6 ps at best routed, on a cut later found wrong, and the corrected cut's routed insertion stood at -981.7 ps (``runs/eco1.rst``), so timing left no other way than a register. The eight registers are scan registers in the chain of a register of their own lane, and the ``[frozen]`` table names them. In the match tree the step stays before ``match_sum``. The paths from the drain's shift register to ``match_sum`` get two cycles (``eco/eco1/round.sdc``): the shift is written only when a tile ends and holds through the tile's drain, so in a match beat it always equals the cycle before's, which an assertion bound into the match tree checks in every bench run. The drain's first beat uses the shift in the cycle after it is written, so its paths to ``normal_q`` and ``round_q`` keep one cycle.

The second ECO makes release 1.4 from release 1.3. It masks ``pix_ready`` with the synchronized core reset (``pix_ready = ready & ~core_rst`` in the loader), so that the port is low in the first cycle of a core reset, in which the loader's ready register still holds its value from before. The patches of both ECOs are applied in turn to the copy in ``build/eco2/``, and the second ECO starts from release 1.3's final database, so ``make`` rebuilds releases 1.2, 1.3 and 1.4 in that order. The change is one gate on a port and needs no cut: the insertion script finds the port buffer of ``pix_ready`` and the core reset's source by query and puts an AND gate between the ready register and the port buffer. Its reset input must not come from the reset's buffer tree. A trial of the whole flow with the mask in the RTL hung the gate on the tree's seventh level, whose leaves arrive about 520 ps after the clock, and the port path missed its budget (450 ps of the cycle outside the tile) by 165 ps at placement. The gate therefore takes the reset from the net of the synchronizer's test-mode gate, ahead of the tree, through an odd chain of inverters placed along the line to the port, one about every 40 um. The later steps are release 1.3's scripts, run with ``ECO=eco2``. The configuration is ``signoff/pea_tile_eco2.toml``, whose ``[frozen]`` table starts from release 1.3's final database, and whose own targets are that no start cell moves and that at most 40 cells are added.
