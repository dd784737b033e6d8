Gokyo-PEA tile interface
========================

The tile takes an image strip on its west edge, runs kernel descriptors written over AXI4-Lite, and sends normalized results and block-match results out of its east edge. This page gives everything that can be seen at the ports and registers. The internal pipelines, the floorplan and the clocking are in the tile plan. ``COLUMNS`` is the number of window columns (6 to 8). Element ``(r, c)`` is row ``r`` (0 at the north) and column ``c`` (0 at the west), and its index is ``r * COLUMNS + c``.

Ports
-----

All functional ports are sampled or driven on the rising edge of ``clk``, except the AXI4-Lite port and ``irq``, which belong to the control clock ``clk_ctrl`` (``clk`` divided by two, see `Clocks and resets`_).

.. list-table::
   :header-rows: 1
   :widths: 10 22 6 12 50

   * - Edge
     - Port
     - Dir
     - Clock
     - Function
   * - West
     - ``pix_data[63:0]``
     - in
     - clk
     - Eight pixels (pixel ``8w + i`` of the row in bits ``8i+7:8i``) or 64 ROI bits (bit ``i`` is pixel ``64w + i``)
   * - West
     - ``pix_roi``
     - in
     - clk
     - The word holds ROI bits
   * - West
     - ``pix_valid``
     - in
     - clk
     - A word is offered
   * - West
     - ``pix_ready``
     - out
     - clk
     - The loader accepts a word in this cycle (from registers alone in functional mode)
   * - East
     - ``res_data[127:0]``
     - out
     - clk
     - Eight signed 16-bit results, row 0 in bits 15:0 and row ``r`` in bits ``16r+15:16r``. Zero while ``res_valid`` is low
   * - East
     - ``res_valid``
     - out
     - clk
     - Result beat. There is no back-pressure
   * - East
     - ``match_sum[15:0]``
     - out
     - clk
     - Normalized value of the best element. Zero while ``match_valid`` is low
   * - East
     - ``match_pos[5:0]``
     - out
     - clk
     - Index of the best element. Zero while ``match_valid`` is low
   * - East
     - ``match_none``
     - out
     - clk
     - Every element of the tile is masked. Low while ``match_valid`` is low
   * - East
     - ``match_valid``
     - out
     - clk
     - Match beat
   * - South
     - ``clk``
     - in
     -
     - Core clock, 1.0 GHz. It must run while either reset is asserted
   * - South
     - ``ctrl_phase``
     - in
     - clk
     - High in each ``clk`` cycle that ends with a rising edge of the SoC's control clock
   * - South
     - ``rst_n``
     - in
     - async
     - Core reset, active low
   * - South
     - ``s_axi_aresetn``
     - in
     - async
     - Control reset, active low
   * - South
     - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - both
     - clk_ctrl
     - AXI4-Lite slave: ``awaddr[11:0]``, ``awvalid``, ``awready``, ``wdata[31:0]``, ``wstrb[3:0]``, ``wvalid``, ``wready``, ``bresp[1:0]``, ``bvalid``, ``bready``, ``araddr[11:0]``, ``arvalid``, ``arready``, ``rdata[31:0]``, ``rresp[1:0]``, ``rvalid``, ``rready``
   * - South
     - ``irq``
     - out
     - clk_ctrl
     - Interrupt, active high, level
   * - South
     - ``scan_en``
     - in
     - clk_scan
     - Scan shift enable
   * - South
     - ``test_mode``
     - in
     - static
     - Holds every clock gate open, bypasses the reset synchronizers and makes ``clk_ctrl`` equal to ``clk``. Low in functional use
   * - South
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - clk_scan
     - Sixteen scan chains

The AXI port has no ``awprot`` or ``arprot``. The SoC leaves them unconnected.

Image strip and loading
-----------------------

The tile holds a strip of 512 pixels by 32 rows. Strip row ``y`` holds image row ``Y`` where ``y = Y mod 32``, so the strip rolls down the image. The strip is handed over in four row groups of eight rows. Group ``g`` holds strip rows ``8g`` to ``8g + 7``, and has a full flag.

The loader fills the groups in the order 0, 1, 2, 3, 0 and so on, starting at group 0 after a core reset. A group takes exactly 512 pixel words and 64 ROI words, in any interleaving. Pixel words arrive in raster order (row 0 of the group first, 64 words a row, west to east), and so do ROI words (8 words a row). When the last of the 576 words is accepted, the loader moves to the next group. It waits there, with ``pix_ready`` low, until that group's full flag is clear. The full flag of the completed group is set when its last word has been written into its bank. That is normally the clk edge after the one at which the word was accepted. It is later only when that word, or the word ahead of it in the loader's two-word buffer, waits for free bank cycles, by at most 16 cycles when the last word is a pixel word and 19 when it is an ROI word. Both figures come from the ROI fetch, which reads its bank in up to 16 cycles in a row at the start of a band with ``mask_en``, and not from the waits behind pixel words: a last pixel word can wait behind an ROI word that waits through all 16, and a last ROI word can wait through all 16 behind a pixel word that waits through 3 reads of its bank at the end of the band before.

A transfer takes place in a cycle in which ``pix_valid`` and ``pix_ready`` are both high. ``pix_valid`` may fall without a transfer. ``pix_ready`` is the loader's ready register gated with the synchronized core reset, so in functional mode it does not depend combinationally on any input. It is low while the loader's buffer holds two words and the older one waits for free bank cycles, for at most 6 cycles at a time behind a pixel word with six or seven columns and 8 with eight columns, and 16 behind an ROI word. It is also low during a core reset, at the edges given in `Clocks and resets`_. A pixel word that arrives after the group already has 512, or an ROI word after 64, is dropped and sets ``load_error``.

The ROI bit of a pixel is 1 where the pixel lies inside the region of interest.

Kernels and results
-------------------

A descriptor runs one kernel of ``KW`` by ``KH`` coefficients (1 to 16 each) over a number of bands, each band a row of tiles. The tile of band ``b`` and tile ``t`` has its origin at strip column ``x = (x0 + t * COLUMNS) mod 512`` and strip row ``y = (8 * (g0 + b)) mod 32``. Every element ``(r, c)`` of the tile computes

.. code-block:: text

   MAC:  S(r, c) = sum over i < KH, j < KW of P(x + c + j, y + r + i) * C(i, j)
   SAD:  S(r, c) = sum over i < KH, j < KW of | P(x + c + j, y + r + i) - C(i, j) |

where ``P`` is the unsigned 8-bit strip pixel (columns wrap modulo 512 and rows modulo 32), and ``C(i, j)`` is coefficient ``(coef_base + i * KW + j) mod 1024``. A MAC coefficient is a signed 8-bit value. A SAD coefficient is an unsigned 8-bit reference pixel. ``S`` is a signed 24-bit sum, which never overflows for kernels up to 16 x 16.

When ``mask_en`` is set, element ``(r, c)`` is masked if the ROI bit of strip pixel ``(x + c + anchor_x, y + r + anchor_y)`` is 0. The anchor must lie inside the kernel (``anchor_x < KW``, ``anchor_y < KH``). With ``mask_en`` clear, no element is masked.

Normalization
~~~~~~~~~~~~~

The drain normalizes each sum ``S`` by the descriptor's ``shift`` (0 to 31) and saturates the result to a signed 16-bit value (-32768 to 32767). The match tree normalizes the winner's sum for ``match_sum`` in the same way. The rounding depends on the release:

.. code-block:: text

   release 1.2 and earlier:  y = sat16(floor(S / 2^shift))
   release 1.3:              y = sat16(floor(S / 2^shift + 1/2))

where ``sat16`` is that saturation. Up to release 1.2 the normalizer is an arithmetic right shift, which rounds toward minus infinity. Release 1.3 rounds to the nearest integer, and a quotient that lies exactly halfway between two integers goes up, toward plus infinity (-1/2 gives 0 and -3/2 gives -1). In both releases the value is rounded first and saturated afterwards. The two rules agree at shift 0. From shift 24 on, release 1.3 gives 0 for every sum, where release 1.2 gives -1 for every negative sum.

A kernel's sum lies between -8,355,840 and 8,290,560 (256 products of pixel 255 with coefficient -128 or 127), so the rows below with the 24-bit limits -8388608 and 8388607 describe the normalizer but cannot occur at the ports.

.. csv-table:: Normalized values in each release
   :header: "``S``", "``shift``", "Release 1.2", "Release 1.3"
   :widths: 30 14 28 28

   1000, 0, 1000, 1000
   32768, 0, 32767, 32767
   -32769, 0, -32768, -32768
   8388607, 0, 32767, 32767
   1, 1, 0, 1
   3, 1, 1, 2
   -1, 1, -1, 0
   -3, 1, -2, -1
   127, 8, 0, 0
   128, 8, 0, 1
   255, 8, 0, 1
   384, 8, 1, 2
   -127, 8, -1, 0
   -128, 8, -1, 0
   -129, 8, -1, -1
   -384, 8, -2, -1
   65533, 1, 32766, 32767
   65535, 1, 32767, 32767
   -65535, 1, -32768, -32767
   -65537, 1, -32768, -32768
   -65538, 1, -32768, -32768
   -8388608, 0, -32768, -32768
   -8388608, 1, -32768, -32768
   -8388608, 8, -32768, -32768
   -8388481, 8, -32768, -32768
   -8388480, 8, -32768, -32767
   -8388608, 9, -16384, -16384
   -8388608, 16, -128, -128
   4194303, 23, 0, 0
   4194304, 23, 0, 1
   8388607, 23, 0, 1
   -8388608, 23, -1, -1
   8388607, 24, 0, 0
   -8388608, 24, -1, 0
   8388607, 31, 0, 0
   -8388608, 31, -1, 0
   -1, 31, -1, 0

Note that at shift 1 the sum 65535 rounds to 32768 and then saturates to 32767, while -65537 rounds to -32768 and needs no saturation. At shift 8, -8388481 is the largest sum that gives -32768 in release 1.3.

Result beats
~~~~~~~~~~~~

Every tile gives exactly ``COLUMNS`` result beats on consecutive cycles and one match beat. Beat ``k`` (0 to ``COLUMNS - 1``) carries column ``COLUMNS - 1 - k``, so the east column leaves first, and row ``r`` of that column in ``res_data[16r+15:16r]``. A masked element is sent as zero. Tiles leave in the order in which they are computed: tile by tile along a band, band by band, descriptor by descriptor.

The match beat carries the unmasked element with the smallest sum ``S`` (compared as signed 24-bit values before normalization). Ties go to the lower element index. ``match_sum`` is the winner's sum normalized as in `Normalization`_, and ``match_pos`` is its index. If every element of the tile is masked, the beat has ``match_none`` high and ``match_sum`` and ``match_pos`` zero. Match beats are sent in both modes.

Latency
~~~~~~~

The first result beat of a tile leaves 3 cycles after the accumulate of the tile's last coefficient, and its match beat 5 cycles after it. The coefficient for a window position is read from the coefficient bank 5 cycles before the accumulate that uses it. The tile plan gives the stage tables. Seen from the ports, a band can start when its last needed group becomes full. If the sequencer is waiting for that group, with the descriptor already taken, the first result beat of a band of ``1 x 1`` kernels without ``mask_en`` leaves exactly ``COLUMNS + 10`` cycles (16 with the tile's six columns) after the rising edge at which the group's last word is accepted, and its first match beat 2 cycles after that. The tile plan gives the stage table.

Throughput
~~~~~~~~~~

Within a band, tile ``t + 1`` follows tile ``t`` with no gap other than the window moves, so its beats start ``T`` cycles later, where ``T``, the tile time, counts tile ``t + 1``'s transfer, coefficient cycles and vertical stalls. The tile plan gives ``T`` for every kernel size. For a 5 x 5 kernel with six columns it is at most 30 cycles, and 28 when ``x0`` is even. The start of each band adds a window preload.

A band with ``mask_en`` set also waits for the ROI words of its first tile. Its preload starts exactly 12 cycles later than it would without the mask, also after a band with ``mask_en``. When the first tile's ROI bits cross a 64-pixel word (``(x0 + anchor_x) mod 64`` above ``64 - COLUMNS``), the wait is 20 cycles.

Row group hand-over
~~~~~~~~~~~~~~~~~~~

A band reads strip rows ``y`` to ``y + KH + 6``, which lie in ``(KH + 14) div 8`` groups from ``g`` on (modulo 4): group ``g`` alone for ``KH = 1``, groups ``g`` and ``g + 1`` for ``KH`` from 2 to 9, and ``g`` to ``g + 2`` above 9. Before each band the sequencer waits until all of them are full. When the descriptor's ``release`` bit is set, the band's first group ``g`` is cleared after the band has read its last pixel, so the loader can refill it with the next eight image rows. This is the group that the next band down no longer reads. With ``release`` set, a band must start at the oldest full group, the one that the loader refills first. Releases in another order can leave the loader and the sequencer waiting for each other. A descriptor without ``release`` leaves every flag as it was, which lets several descriptors run over the same rows.

Descriptors
-----------

The descriptor table holds four descriptors of four words each. The sequencer keeps a next index, 0 after a core reset. While ``CTRL.run`` is set, it waits until the descriptor at the next index is valid, copies it, clears its valid bit, and advances the index modulo 4. It holds one copied descriptor besides the one that runs, so the next descriptor is normally copied, and its valid bit cleared, while the current one is still running. It runs descriptors one after the other, and the next one starts as soon as the current one has issued its last coefficient, so tiles of different descriptors can be in the pipeline together. Each descriptor's results use its own shift, mode and mask.

.. list-table:: Descriptor words
   :header-rows: 1
   :widths: 10 12 18 60

   * - Word
     - Bits
     - Field
     - Meaning
   * - 0
     - 9:0
     - ``coef_base``
     - Coefficient index of ``C(0, 0)``
   * - 0
     - 13:10
     - ``kw_m1``
     - ``KW - 1``
   * - 0
     - 17:14
     - ``kh_m1``
     - ``KH - 1``
   * - 0
     - 22:18
     - ``shift``
     - Right shift of the normalizers
   * - 0
     - 23
     - ``mode``
     - 0 for MAC, 1 for SAD
   * - 0
     - 24
     - ``mask_en``
     - Mask results by the ROI
   * - 0
     - 25
     - ``release``
     - Clear each band's first group after the band
   * - 0
     - 26
     - ``last``
     - Set ``IRQ_STATUS.done`` when the descriptor's last match beat has left
   * - 1
     - 8:0
     - ``x0``
     - Strip column of the first tile of every band
   * - 1
     - 10:9
     - ``g0``
     - Row group of the first band
   * - 1
     - 16:11
     - ``tiles_m1``
     - Tiles per band minus 1 (1 to 64 tiles)
   * - 1
     - 22:17
     - ``bands_m1``
     - Bands minus 1 (1 to 64 bands). Band ``b`` starts at group ``(g0 + b) mod 4``
   * - 2
     - 3:0
     - ``anchor_x``
     - Column of the ROI anchor in the kernel
   * - 2
     - 7:4
     - ``anchor_y``
     - Row of the ROI anchor in the kernel
   * - 3
     - 0
     - ``valid``
     - The descriptor is ready to run

Other bits are reserved. They read as zero and are ignored on writes. Software writes words 0 to 2 first and word 3 last. A descriptor whose ``valid`` bit is clear is never started, so a half-written descriptor is safe.

Registers
---------

The AXI4-Lite port decodes ``awaddr[11:2]`` and ``araddr[11:2]``. Bits 1:0 are ignored. Every access is one 32-bit word.

.. list-table:: Register map
   :header-rows: 1
   :widths: 14 16 8 62

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - ``0x5045_4100 + COLUMNS``
   * - 0x004
     - ``CTRL``
     - RW
     - Bit 0 ``run``: the sequencer takes descriptors while set. Reset 0
   * - 0x008
     - ``STATUS``
     - RO
     - Bit 0 ``busy`` (a descriptor has been copied and has not finished, also while it waits for its row groups, or results are still draining), bit 1 ``core_reset``, bits 5:2 group full flags (bit 2 is group 0), bits 7:6 the group being filled, bits 9:8 the next descriptor index
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - Bit 0 ``done``, bit 1 ``load_error``, bit 2 ``phase_error``. Sticky, cleared by writing 1
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - Bits 2:0 enable the matching status bits onto ``irq``. Reset 0
   * - 0x100 to 0x13C
     - ``DESC[n][w]``
     - RW
     - Descriptor ``n`` (0 to 3), word ``w`` (0 to 3) at ``0x100 + 16n + 4w``
   * - 0x400 to 0x7FC
     - ``COEF[m]``
     - RW
     - Coefficient bank word ``m`` (0 to 255). Byte ``i`` (bits ``8i+7:8i``) is coefficient ``4m + i``

``irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set. ``core_reset``, the group flags, the group being filled, the next index and ``busy`` show the core's state in the ``clk`` cycle that ends at the control edge at which the read's ``rvalid`` rises.

Responses are OKAY except in these cases, which answer SLVERR with read data zero and change nothing:

- an address outside the map;
- a coefficient word written with ``wstrb`` other than ``4'b1111``;
- any coefficient access while the core is in reset.

Registers and descriptor words honour ``wstrb`` byte by byte. Writes to read-only registers are ignored with OKAY.

Coefficient bank access
~~~~~~~~~~~~~~~~~~~~~~~

The coefficient bank is single-ported and the running kernel reads it in every coefficient cycle. An AXI coefficient write is posted. It enters a one-word buffer and gets its OKAY response at once, and the buffer is written into the bank in the next core cycle that the sequencer leaves free. A second coefficient access waits until the buffer has been written. Its address and data are taken, but its response is held back, and its channel takes no other transfer in the meantime. A coefficient read waits in the same way for the buffer and then for a free bank cycle, and returns the word. Register accesses on the other channel go on while a coefficient access waits.

While the core is in reset, a coefficient access answers SLVERR at once. This includes a read that is still waiting for its bank cycle, and a read or write that waits for the buffer, when the core reset begins. A write that is already in the buffer stays there. A coefficient access taken from edge 0 after ``rst_n`` rises (edges as counted in `Clocks and resets`_) answers OKAY if it is a read or a write with full strobes.

Free bank cycles are every cycle without a coefficient read: idle time, window preloads, transfer moves between tiles, and stall cycles. A kernel whose tiles have no idle or stall cycle leaves the first free cycle at the end of the band, so a posted write can wait up to one whole band. With eight columns, 64 tiles of 9 x 9 at an ``x0`` that is a multiple of 8 form such a band, 5,184 core cycles long. With the tile's six columns, a band of 7 x 1 kernels (seven columns, one row) has neither, so 64 such tiles hold a posted write for 448 cycles. With more than one kernel row and more than one tile, a six-column band always has idle or stall cycles, which free the bank. The reads of the running kernel before the write's bank cycle get the old word and every read after it the new one. Software that needs a clean switch writes the new coefficients to an area of the bank that no running descriptor uses.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Loader write and window or ROI read on one bank in one cycle
     - The read goes first. The loader keeps its word and writes it in a later free cycle. Reads never touch a group that is not full, so the order changes no data.
   * - AXI coefficient write and kernel read on the coefficient bank
     - The kernel read goes first. The write takes the next free cycle, as above.
   * - AXI write to a descriptor word and the sequencer's copy and valid clear at the same control edge
     - The sequencer copies the words as they were before the edge. The AXI write is then applied, after the clear, so an AXI write of ``valid = 1`` leaves the descriptor valid and it runs again when the index comes round.
   * - AXI write of 1 to an ``IRQ_STATUS`` bit and a new event on that bit at the same control edge
     - The event wins and the bit stays set.
   * - AXI read and write of one register in the same control cycle
     - The order is free. Each completes as if it had come alone, reads seeing either the old or the new value.
   * - Two AXI writes (address and data accepted together or in either order)
     - The slave takes one write at a time. The second is taken from the control edge after the one at which ``bvalid`` is accepted.

Clocks and resets
-----------------

``clk_ctrl`` is ``clk`` gated on every other cycle. Its rising edges fall on the ``clk`` edges that end the cycles in which ``ctrl_phase`` is high, so ``ctrl_phase`` high in a cycle marks the ``clk`` edge at the end of that cycle. The SoC keeps ``ctrl_phase`` toggling in every cycle except during a phase change, which it makes only with ``s_axi_aresetn`` low.

The tile's divider toggles in every cycle, during either reset too, so ``clk_ctrl`` always runs and never runs faster than half the rate of ``clk``. While the control domain is in reset, a transition of ``ctrl_phase`` realigns the divider to it. With ``ctrl_phase`` toggling again after a phase change, the divider is in phase within two ``clk`` cycles of the first transition, and it may skip one control edge on the way. A ``ctrl_phase`` that stays static through the reset leaves ``clk_ctrl`` at half rate in a phase of its own. After the reset the divider toggles freely, and ``phase_error`` is set if ``ctrl_phase`` ever disagrees with it. A disagreement does not move the control clock, so AXI transfers go on undisturbed. Disagreements during the control reset are not recorded, nor are ``done`` and ``load_error`` events, so ``IRQ_STATUS`` reads 0 after a reset that realigned the divider. A reset that ends with ``ctrl_phase`` still static sets ``phase_error`` in the first cycle in which the two disagree.

Every AXI output and ``irq`` changes only at a control edge. ``bresp``, ``rresp`` and ``rdata`` are defined only while their valid is high.

Both resets are asynchronous at the port, synchronized to ``clk`` inside the tile, and act synchronously. ``clk`` must run during a reset, which must last at least 8 ``clk`` cycles.

.. list-table:: Reset of one domain
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - What it resets
     - What goes on
   * - ``rst_n`` low (core)
     - Loader (all groups empty, group 0 next), sequencer (idle, next index 0), window feed, pipelines, drain and output ports. Results and match beats in flight are lost.
     - ``pix_ready`` is low. ``res_valid`` and ``match_valid`` are low. AXI keeps working: registers, the descriptor table and ``IRQ_STATUS`` keep their values and can be accessed, and coefficient accesses answer SLVERR. A posted coefficient write accepted before the reset is written once the core leaves reset. The coefficient and strip banks keep their contents, but the group flags say empty.
   * - ``s_axi_aresetn`` low (control)
     - AXI slave, ``CTRL``, ``IRQ_STATUS``, ``IRQ_ENABLE``, the descriptor table (all words zero) and the posted coefficient buffer. An access that waits behind the buffer is dropped without a response, and a write answered before the reset is lost if it has not yet had its bank cycle.
     - No AXI channel accepts a transfer or gives a response. The core finishes the running descriptor and the one already copied behind it, including their result beats, and then idles because ``run`` is clear. ``clk_ctrl`` keeps running at half rate, and a transition of ``ctrl_phase`` realigns it.

The synchronizers add a fixed delay. In the table, edge 0 is the first rising edge of ``clk`` at which the reset port is seen at its new level, and a control edge is a ``clk`` edge that ends a cycle with ``ctrl_phase`` high (``ctrl_phase`` toggling, with the divider in phase). While ``ctrl_phase`` is static, the control edges are those of the free-running divider, and the table counts them.

.. list-table:: Reset timing at the ports
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Port goes low
     - Port goes high
   * - ``rst_n``
     - ``pix_ready`` is low from edge 1 on. A word taken at edge 0 or 1 is lost with the groups that the reset empties. ``res_valid`` and ``match_valid`` are low from edge 3 on. Beats that leave before are correct, though the last tile can be cut short. Whether a word lost in the reset sets ``load_error``, and whether ``done`` is set for a last match beat that leaves at edges 0 to 2, is free.
     - ``pix_ready`` rises at edge 2, so the first word can be taken at edge 3.
   * - ``s_axi_aresetn``
     - The reset takes effect at the first control edge from edge 2 on. A transfer taken at that edge is lost, and after it no channel takes a transfer or gives a response. A pending ``bvalid`` or ``rvalid`` falls at that edge and stays low until the reset ends. ``irq`` falls at the same edge.
     - The first AXI transfer can be taken at the third control edge from edge 2 on.

A request can be presented from the first cycle after either reset ends, and is taken when the port's ready rises, as the table gives.
