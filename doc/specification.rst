.. ----------------------------------------------------------------------------
.. specification.rst
.. TXC block plan, floorplan and clocking
.. ----------------------------------------------------------------------------

=========================================
TXC Text Compositor Block Specification
=========================================

1 Overview
==========

TXC is the crawl-and-roll text compositor of a broadcast character generator.
One instance keys anti-aliased text over one program output, and the chip
carries two identical instances. The block is hardened flat as the level
``txc`` in sky130 (sky130_fd_sc_hd) with ten SRAM macros of the kit, and is
delivered as a hard macro with its own LEF, Liberty, netlist, SPEF and SDC.

Glyph descriptors and tiles enter on the west edge. The glyph walker addresses
the glyph cache in every core cycle, the resampler places each pixel at its
subpixel offset, the dilation unit derives edge, outline and shadow from five
lines of coverage, and the keyer composites the four layers into key and 4:2:2
fill. The result leaves through an asynchronous FIFO on the east edge. Data
therefore flows west to east along the long axis of a 4:1 outline.

What the ports and registers do is given in the TXC Interface Specification.
This document gives the structure that implements it, with its main sizes and
margins.

2 Targets
=========

The targets of the block are listed below.

.. table:: Targets

   ==============================  ==========================================
   Item                            Target
   ==============================  ==========================================
   Core clock                      82.5 MHz (12.121 ns), setup uncertainty 3%
   Register clock                  41.25 MHz, clk_core / 2, synchronous
   Pixel clock                     74.25 MHz, asynchronous
   Setup corner                    ss_100C_1v60 with 5% OCV
   Hold corners                    ss_100C_1v60 and ff_n40C_1v95
   Clock skew                      0.6 ns in each domain
   Throughput                      1,920-pixel line in at most 1,940 cycles
   Latency                         16 core cycles beyond the two-line delay
   Cell count                      about 34,000 (estimate)
   Macros                          6 glyph banks, 4 line buffers
   Starting utilization            46%
   Outline                         about 4:1, pins on the short edges only
   Static IR drop                  3% per rail
   Signal layers                   met1 to met4, grid on met4 and met5
   ==============================  ==========================================

3 Units
=======

The RTL has one module per file. The units are listed below in data-flow
order, with their instance names in ``txc``.

.. table:: Units

   ==========  ================  ============  ================================================
   Instance    Module            Domain        Function
   ==========  ================  ============  ================================================
   u_axi       txc_axi_regs      clk_axi       AXI4-Lite slave and register file
   u_control   txc_control       clk_core      field and line sequencing, shadow registers,
                                               status counters
   u_load      txc_load          clk_core      load stream parser, tile, advance and
                                               descriptor writes, wait and field marks
   u_desc      txc_descriptors   clk_core      descriptor list (two buffers of
                                               DESCRIPTOR_DEPTH) and advance table
   u_walker    txc_walker        clk_core      position recurrence, prefetch, bank addresses
   u_cache     txc_glyph_cache   clk_core      six glyph banks and their capture registers
   u_align     txc_aligner       clk_core      bank select and 4 by 2 sample window
   u_resample  txc_resampler     clk_core      4-tap horizontal, 2-tap vertical filter
   u_lines     txc_line_store    clk_core      four line buffers and the 5 by 5 window
   u_dilate    txc_dilate        clk_core      edge, outline and shadow with their styles
   u_keyer     txc_keyer         clk_core      premultiplied compositing and 4:2:2
   u_fifo      txc_output_fifo   core to pix   16-word FIFO with Gray pointers
   u_pixel     txc_pixel_out     clk_pix       strobe capture, key timing, output registers
   ==========  ================  ============  ================================================

The SRAMs, clock gates and synchronizers sit behind the wrappers
``txc_glyph_bank``, ``txc_line_bank``, ``txc_clock_gate`` (on
sky130_fd_sc_hd__sdlclkp), ``txc_sync`` and ``txc_reset_sync``.

4 Memories
==========

4.1 Sizes
---------

Every memory of the block is listed below. The SRAMs are the kit's dual-port
macros, with port 0 read-write and port 1 read-only.

.. table:: Memories

   ===============  ===================================  =====  ====================================
   Memory           Macro or cells                       Count  Contents
   ===============  ===================================  =====  ====================================
   Glyph banks      sky130_sram_2kbyte_1rw1r_32x512_8    6      32 tiles of 24 by 32 samples, 4 bits
   Line buffers     sky130_sram_1kbyte_1rw1r_8x1024_8    4      one line of 1,920 samples each
   Descriptor list  flip-flops                           2 x    tile (5), style (2), end of line (1)
                                                         DEPTH
   Advance table    flip-flops                           32     advance in 1/16 pixel (9)
   Output FIFO      flip-flops                           16     key (10) and fill (20)
   ===============  ===================================  =====  ====================================

A tile is 32 rows of three 32-bit words, so the cache needs 32 x 32 x 3 =
3,072 words, and six banks of 512 words hold exactly that. Word ``w`` of row
``r`` lies in bank ``3 (r mod 2) + w`` at address ``16 t + r / 2``.

4.2 Conflict-free reads
-----------------------

Each output pixel reads only its own glyph's tile, and its window is four
columns of two adjacent rows. The two rows always have different parity, so
they lie in different bank rows, and every word of both rows can be read in
one cycle on the six read ports. The walker therefore reads all six banks in
every advancing cycle, at one address for the even row and one for the odd
row, and the aligner picks the columns. The read ports never conflict, whatever
the advances, and narrow glyphs cost no cycles.

4.3 Descriptor list as a stream
-------------------------------

The descriptor list holds two buffers of DESCRIPTOR_DEPTH entries used in
turn. The walker frees an entry as it fetches it and the load unit refills free
entries, so a line may hold any number of glyphs and the depth sets only how
far ahead the font DMA must run. At 1,920 pixels a line of 8-pixel glyphs needs
241 entries, more than the 192 entries of the planned depth, and is drawn while
the list refills. An entry has 8 bits, since tile and style use all 128 codes of
seven bits and the end-of-line flag needs its own.

4.4 Glyph cache writes
----------------------

Tile data reach the banks through a write register beside the load pins in the
west zone. It holds the data word with its tile, row and bank, so the six
write buses to the banks start at flip-flops. A port with a 45% input budget
(section 7.3) cannot also cross the glyph cache zone to a bank's ``din0`` pins.
A word enters the register in the cycle it is taken from the stream and is
written to its bank in the next cycle, one cycle later than the stream
transfer.

While the walker is drawing a line, the conflict test of the TXC Interface
Specification, section 4.3, compares the registered tile and row with the
walker's current and next glyph tiles and its rows ``r`` and ``r + 1``. Between
lines and in vertical blanking the test does not hold, and the next line reads
the new word. While the test holds, the bank enables stay low and the register
keeps its word, so the walker's read returns the old word, including a read in
the cycle of the transfer or in the cycle after it. The next data word then
waits in the parser's held-word register with ``ld_ready`` low, and is taken
in the cycle in which the waiting word is written. The core reset clears the
register's valid flag, like the parser state, so a word not yet written is
dropped.

5 Pipeline
==========

5.1 Stages
----------

The fetch, resample, dilate and key chain runs in lock-step under one advance
enable. The enable is a register in the output FIFO that falls only when the
FIFO is almost full. Every stage holds while it is low, so no pixel is lost and
no glyph switch inserts a bubble. The enable also gates the read clock of every
glyph bank and both clocks of every line buffer, because the macros latch their
address and change their read data on every rising edge.

The stages are listed below. Pixel ``x`` enters the FIFO in the sixteenth
advancing cycle counted from its walker cycle.

.. table:: Pipeline stages

   ========  ======================================================================
   Cycle     Work
   ========  ======================================================================
   1         walker: position add, glyph-end compare, glyph switch, bank addresses
             to the SRAM pins
   2         SRAM read, data captured beside each bank
   3         aligner: bank select, 4 by 2 window, taps of the phase decoded
   4 to 6    resampler: horizontal taps, vertical blend, rounding to 4 bits
   7         column x + 2 enters the line window, face and shadow maxima, shadow
             alpha first half
   8 to 9    shadow alpha and colours, edge and outline maxima with their styles
   10 to 15  layer alphas and compositing, one carry-save cycle and one
             prefix-adder cycle for each product, 4:2:2
   16        face resolved and written into the FIFO
   ========  ======================================================================

Every product of the keyer takes two cycles, partial products reduced in
carry-save form in the first and one prefix adder in the second, because a
ripple multiply-add of the premultiplied layers took about 11 ns at the slow
corner.

5.2 Walker loop
---------------

The walker recurrence is the one loop that pipelining cannot cut. In each cycle
it adds one pixel to the source position, compares against the current glyph's
end, switches to the next glyph and forms the bank addresses, which reach the
SRAM address pins before the next edge. The loop is kept short in three ways.
The next two glyphs' tile, style and advance are prefetched into registers, so
the descriptor list's read mux and the advance table's read mux are off the
loop. The distance to the glyph end is kept as a remaining count, so the
compare is the borrow of one subtraction. Both candidate addresses, for the
current glyph and the next, are formed a cycle ahead, so the loop ends in one
2:1 select for each bank. Every advance is at least one pixel, so one step
passes at most one glyph end.

The functional ECO adds a signed tracking value to each advance. In this
structure that add falls into the prefetch of the next advance, outside the
loop. The tracked advance saturates at one pixel, so it keeps nine bits and one
glyph end a step.

5.3 Line timing
---------------

The keyer composites line ``y`` while the walker works on line ``y + 2``. A
pixel takes the style of the glyph at its column two lines further on, and
each layer takes the style of the column that won its maximum. With ink in
tile rows 2 to 27, the last two lines of a text row carry no coverage, so the
next row's style is never seen in a row's own pixels.

5.4 Throughput and latency
--------------------------

One pixel leaves the pipeline in every advancing cycle. The walker forms 1,922
addresses per line, 1,920 pixels and the two columns of look-ahead, and the
last output pixel is written 16 cycles after its walker cycle, so a line takes
1,919 + 16 = 1,935 advancing cycles. The specification allows 1,940, which
leaves 5 cycles. The 1080i line lasts 2,200 pixel cycles, or 2,444 core cycles,
so about 250 core cycles of the line remain after the FIFO back-pressure that
the slower pixel clock causes.

The pixel side starts a line 64 pixel cycles after its strobe. The strobe
reaches the core in two pixel cycles and three core cycles, the line starts two
core cycles later, and the first word needs 16 core cycles and a pointer
synchronizer of three pixel cycles to become visible. That is about 25 pixel
cycles, which leaves 39 pixel cycles of margin. Once the FIFO is full the core
waits for the pixel side, so 16 words suffice.

6 Clocks and Resets
===================

6.1 Clocks
----------

The clocks are listed below.

.. table:: Clocks

   ==========  ===========  =========  ==========  =================  ================
   Clock       Frequency    Period     Source      Setup uncertainty  Hold uncertainty
   ==========  ===========  =========  ==========  =================  ================
   clk_core    82.5 MHz     12.121 ns  west pin    0.364 ns           0.05 ns
   clk_axi     41.25 MHz    24.242 ns  west pin    0.727 ns           0.05 ns
   clk_pix     74.25 MHz    13.468 ns  east pin    0.404 ns           0.05 ns
   shift       20 MHz       50 ns      all three   1.5 ns             0.05 ns
   ==========  ===========  =========  ==========  =================  ================

``clk_axi`` is divided from ``clk_core`` outside the block with aligned rising
edges, so paths between the two are timed as synchronous. ``clk_pix`` is
asynchronous to both. The block is one flat level, so sign-off's timing is the
flat timing of the block.

6.2 Crossings
-------------

Two groups of signals cross between asynchronous domains. Output words cross
from core to pixel through the FIFO, with two-stage synchronizers on the Gray
pointers. The line strobe crosses from pixel to core as one toggle per line
through a two-stage synchronizer, with the field flag held stable beside it
until the next line, so the core can never see the two strobes apart. The
resets of the core and pixel domains are synchronized into each other's
domain.

6.3 Resets
----------

Each domain has its own active-low reset, asserted asynchronously and released
through a two-stage synchronizer. Both FIFO pointers and the strobe toggle are
cleared while either the core or the pixel reset is asserted, and edge
detectors load the synchronized level on release so that no false event
appears. After either reset the pixel side sends the transparent pixel, the
descriptor list is cleared, descriptors are dropped until the next field mark,
and the core waits for the next field strobe. The minimum length of each reset
covers three cycles of the slowest clock that it reaches plus that clock's
synchronizer, which gives 80 ns for the core and pixel resets and 150 ns for
the register reset.

7 Floorplan
===========

7.1 Outline
-----------

The core is sized so that standard cells and macros fill 46% of it, as OpenROAD
counts utilization. The macro area is derived below.

.. table:: Macro area

   ===================================  =====  =================  ============
   Macro                                Count  Size (um)          Area (mm2)
   ===================================  =====  =================  ============
   sky130_sram_2kbyte_1rw1r_32x512_8    6      683.10 x 416.54    1.707
   sky130_sram_1kbyte_1rw1r_8x1024_8    4      455.30 x 446.46    0.813
   Total                                10                        2.520
   ===================================  =====  =================  ============

The core height is set by the macro columns, each of which holds two macros,
two write strips and a central channel of at least 280 um. At RTL freeze the
write strips lay outside the core, 25 um each, and the line store needed
2 x 446.46 + 2 x 25 + 280 = 1,222.92 um, so the core is 1,224.00 um high, or
450 rows of 2.72 um. With 0.31 mm2 of cells after synthesis the core is
(2.52 + 0.31) / 0.46 = 6.15 mm2, or 5.0 mm long, close to 4:1.

The outline did not change when the write strips moved into the core (section
7.2). Each strip is now a whole number of standard-cell rows with taps, at
least 27 um beside the glyph banks and at least 20 um beside the line buffers,
as much as leaves the line store its 280 um channel. Among the row counts that
meet these, the flow takes the one that brings the macro tops nearest 0.8 um
above the 6.9 um global routing grid.

.. table:: Macro rows inside the frozen core

   ============  ===========  ===========  ============
   Column        Strip (um)   Rows         Channel (um)
   ============  ===========  ===========  ============
   Glyph cache   27.20        10           336.52
   Line store    21.76        8            287.56
   ============  ===========  ===========  ============

The row beside each macro is cut by the macro's halo, so 9 and 7 whole rows
remain. The floorplan script fails when a macro column does not fit.

.. table:: Outline at RTL freeze

   ======  ==========  ===========  ==========
   Box     Width (um)  Height (um)  Area (mm2)
   ======  ==========  ===========  ==========
   Die     5,045.74    1,281.64     6.467
   Core    5,025.50    1,224.00     6.151
   ======  ==========  ===========  ==========

The core starts at (10.12, 32.64) um. Its size is fixed in the flow
settings from RTL freeze on.

7.2 Zones
---------

The zones from west to east are listed below.

.. table:: Zones

   ============  ============  =====================================================
   Zone          Length        Contents
   ============  ============  =====================================================
   West          about 0.6 mm  pins, u_axi, u_load, u_control, u_desc, u_walker
   Glyph cache   about 2.2 mm  banks 0 to 2 in a north row and 3 to 5 in a south
                               row, word w in column w, u_align under the middle
                               column, u_resample under the east column
   Line store    about 1.0 mm  two line buffers north and two south, u_dilate
                               between them
   East          remainder     u_keyer, u_fifo, u_pixel, pins
   ============  ============  =====================================================

Each macro is turned so that its read port (``dout1``, on the top edge in R0)
faces the central channel and its read address pins (``addr1``, on the east
side in R0) face west, toward the walker. The north row is therefore turned
R180 and the south row mirrored about its vertical axis (MY). The write port
then faces the long edge. The strip between each macro row and the long edge
holds standard-cell rows with taps, so that repeaters of the write buses can
stand beside every write pin. At RTL freeze the macros sat flush with the core
edge and the strips held no rows, and the north banks' unrepeated write buses
gave the worst setup, slew and antenna figures of the first full pass. Each
bank's read data are captured in registers beside it and reach the aligner in
the next cycle.

The walker and fetch region is two boxes side by side, listed below. The
descriptor list's storage sits in the west zone beside the walker, and the
gaps between the banks keep their tracks for the read addresses and the write
buses. The load unit shares the channel box with the walker, since its write
hold compares the walker's read row and tiles before each bank's write
enable, and its write register then stands between the two bank rows. The region is kept below 60% local density, so that the tracking ECO
can place up to 150 cells there without moving anything outside it. Local
density is the cell area in a window, with each region box divided into equal
windows of 50 um or a little more and each cell counted by its overlap with
each window. The flow spreads the repaired placement to 40% before
the clock trees, with every region fencing its cells, and after the tree's
repair it moves cells with at least 0.5 ns of setup slack out of any window
over 55%.

.. table:: Placement regions

   ============  ===================================  ===============================
   Region        Box                                  Cells
   ============  ===================================  ===============================
   descriptors   490 to 40 um west of glyph column    u_desc
                 0, 700 um high, centred on the
                 channel
   fetch         40 um west of glyph column 0 to the  u_walker, u_align, the capture
                 east end of column 2, the channel    registers, u_load
   registers     the west zone west of descriptors    u_axi
   east          east of the line store               u_keyer, u_fifo, u_pixel, the
                                                      shadow style colors
   ============  ===================================  ===============================

At the floorplan, counting each flop at the area of its scan twin, the
descriptor list's 7,857 cells fill 35% of its box, and the fetch box holds
1,732 cells.

7.3 Pins
--------

No pin lies on the north or south edge. The west edge carries the load stream,
AXI4-Lite, scan, the core and register clocks and their resets, with
``clk_core`` at the middle of the edge. The east edge carries key, fill,
strobes, the pixel clock and its reset. Every input is driven by
sky130_fd_sc_hd__buf_4 and every output drives 20 fF. Port budgets count from
the mean clock arrival at the registers, as listed below.

.. table:: Port budgets in func mode

   ==========================  =====  ==========  ===============  ================
   Ports                       Edge   Clock       Input delay      Output delay
   ==========================  =====  ==========  ===============  ================
   ld_*                        west   clk_core    45% (5.454 ns)   45% (5.454 ns)
   s_axi_*                     west   clk_axi     50% (12.121 ns)  50% (12.121 ns)
   vid_*                       east   clk_pix     40% (5.387 ns)
   mix_*                       east   clk_pix                      40% (5.387 ns)
   scan_*                      west   shift       40% of 50 ns     40% of 50 ns
   test_mode                   west   static
   ==========================  =====  ==========  ===============  ================

7.4 Power grid
--------------

Signals use met1 to met4. The grid uses met1 rails, met4 straps and met5
straps, with met5 straps over every macro joined to the macro supply pins. The
block's supply pins are its met5 straps. Static IR drop is at most 3% on each
rail with 4 mW for each glyph bank and 2 mW for each line buffer.

7.5 Clock tree
--------------

The core clock enters at the middle of the west edge. An unloaded feeder
carries it to the middle of the channel, where it splits into a balanced binary
trunk (halves, quarters, eighths) with equal wire and equal buffers to eight
taps along the channel. Each tap feeds a local tree, so that skew stays within
0.6 ns at every corner. A trunk tapped in series along its length would not
meet this, because each 500 um segment adds about 0.4 ns at the slow corner.
The AXI tree is small and sits at the west end. Its root is delayed by clock
buffers and wire of the same kind as the core feeder, not by delay cells, so
that it tracks the core tree's insertion delay at every corner. The pixel tree
sits at the east end, behind a buffer at its port.

The trees are built and balanced in the clock tree stage, and no later stage
copies or moves a clock cell. Each ECO round on the routed block then pads
the leaves again on the extraction that it reads: a leaf whose earliest sink
arrives more than 0.45 ns ahead of its clock's latest sink at ss gets clock
buffers ahead of it, since the global route on which the tree stage balances
does not give the routed arrivals leaf by leaf. A clock gate hangs on its tap, and the
registers of a tap on a buffer beside it, so that gated and ungated branches
stand level. Each SRAM clock pin that lies more than 150 um from its driver
gets a clock buffer of its own beside it, on the tap for the write clocks and
on the gate for the read and line buffer clocks, and the balance pads that
branch like any other. Skew is checked on the extracted parasitics of the
routed block at ss, tt and ff.

The scan enable is built as a buffered tree in the same stage. Its sinks are
divided into four groups at each level, with a buffer at the middle of each
group, down to leaves of at most 32 pins within a 300 um span. Its buffers
stand outside the windows of the walker and fetch region that are over 50%
full after the tree stage's repairs. In shift mode
its path from the pin to the scan enable of every flip-flop and clock gate
is timed with 40% of the 50 ns period as input delay. The synchronized
resets are left as the buffer chains of design repair, which the setup
repair after the tree times for recovery. Built as trees on the same
placement, they left that repair at -0.195 ns on the recovery of
``u_control.strobe_pending_reg`` at ss, where the chains left -0.106 ns
(trials 69b and 69a).

8 Scan
======

Every flip-flop is a scan flip-flop. There are eight chains, six in clk_core,
one in clk_axi and one in clk_pix, so no chain crosses a clock and no lockup
latch is needed. No chain ends on a synchronizer's first stage. Every clock
gate opens while ``scan_en`` is 1, and ``test_mode`` bypasses the reset
synchronizers.

9 RTL Freeze
============

The RTL was first frozen at commit d9d9a63 with ``DESCRIPTOR_DEPTH`` 128, which
gave 30,318 cells after synthesis (section 2 plans about 34,000, an estimate).
The outline is the one of section 7.1. From the freeze on, a change to the RTL
needs a reason from a report, a review finding or a failing test.

Three changes have been made since that freeze. The write register of section 4.4
was added because run 19's sign-off report put the path from ``ld_data`` to the
banks' ``din0`` pins at the top of three lists: worst setup path (``ld_data[3]``
to glyph bank 0's ``din0[3]``, -0.937 ns at ss), worst slew (2.663 ns) and worst
antenna ratio (20,137 against 400).

The walker's underrun was changed because the bench at ``DESCRIPTOR_DEPTH`` 64
failed a read of ``LINE_CYCLES_MAX`` in the ``axi`` case (TXC Verification Plan,
section 5.1). The walker kept an underrun line's late entries in the list until
the line ended, where section 5.3 of the TXC Interface Specification removes
them during the rest of the line, so a full list held the load stream. At an
underrun the walker now adds the line's own list to the discard count, empties
its prefetch slots and fetches nothing until the line ends. The RTL is frozen at
the commit that adds this change, which gives 30,490 cells after synthesis at
``DESCRIPTOR_DEPTH`` 128. The glyph bank wrapper also carries an assertion that
its write port never writes the address that its read port reads at the same
edge. Synthesis leaves it out, so it changes no cell.

The AXI4-Lite read was given a register stage because run 50's sign-off report
put 28 ``s_axi_rdata`` registers at the top of the setup list (-0.472 ns at ss).
The path started at the ``s_axi_araddr`` port, whose input budget leaves half
the clk_axi period, crossed the block to the style table's multiplexers at the
east end and came back to the read data registers beside the west pins. The
accepted read address is now a register, and the read data registers load one
edge later (TXC Interface Specification, section 8.1), so the path starts and
ends at a register inside the clk_axi domain. The RTL is frozen at the commit
that adds this change, which gives 30,465 cells after synthesis at
``DESCRIPTOR_DEPTH`` 128 (run 57).

Synthesis maps no cell to a222oi after the freeze (``SYNTH_DONT_USE``). That
cell comes in one size, and its output slew at ss with almost no load, 0.46
ns, is over the 0.40 ns that design repair aims for, so each repair pass
added a buf_1 repeater beside it: run 57's final layout had 35 chains of 4 to
18 of them, and 14 took 2.9 ns of the descriptor list's read, its only setup
miss. The RTL does not change; the same RTL gives 30,573 cells (30,563 by the
sign-off command's count) in place of 30,465.

10 Tracking Revision
====================

The tracking revision adds a signed tracking value, in whole pixels, to the
advance of every glyph in the glyph walk. The font package that uses it
arrives after the freeze, so the base revision ships without tracking and both
revisions are delivered. The base RTL stays frozen, and the revision is that
RTL with the patches in ``eco/`` applied to a copy (``make eco-rtl``). With
``TRACKING`` at 0 the revision behaves exactly as the base revision.

10.1 Register
-------------

The revision turns the register reserved at 0x14 (TXC Interface
Specification, section 8.2) into the field listed below.

.. table:: Tracking register

   =======  ========  ======  ===========  ==============================================
   Offset   Name      Access  Reset        Fields
   =======  ========  ======  ===========  ==============================================
   0x14     TRACKING  RW      0x0000_0000  [3:0] tracking in whole pixels, two's
                                           complement (-8 to +7); shadowed
   =======  ========  ======  ===========  ==============================================

Byte lane 0 carries the field. Bits [31:4] read as 0 and ignore writes, so
tracking -1 reads back as 0x0000_000F. ``ID`` is the same in both revisions.
Software tells them apart by writing a non-zero value to ``TRACKING`` and
reading it back, which returns 0 in the base revision.

``TRACKING`` is shadowed like the other configuration fields. The core copies
it at each field strobe, and the copy applies to every glyph drawn in that
field. A write in mid-line or mid-field therefore changes nothing until the
next field strobe, and a write in the same cycle as a field strobe takes
effect in this field or the next. The copy is taken at the strobe even for
glyphs that the walker prefetched before it, which happens to the first
glyphs of a field's first line whenever that list arrives before the strobe.

An AXI reset clears ``TRACKING``, and the field in progress keeps the tracking
that its strobe copied. A core or pixel reset keeps ``TRACKING`` and clears the
shadow copy, and since no field is drawn until the next field strobe, which
copies the register again, the clear is never seen in the output.

10.2 Glyph walk
---------------

The walk of TXC Interface Specification, section 6.2, uses the tracked
advance in place of each glyph's advance. Here ``advance(g)`` is the stored
advance, at least 16, so an ADVANCE word of 0 counts as 16. ``T`` is the
shadowed tracking in whole pixels, and both advances are in 1/16 pixel::

   tracked(g) = min(max(advance(g) + 16 * T, 16), 511)

An advance plus tracking at or below 16, zero and negative sums included,
gives 16, so every glyph is still at least one pixel wide and one step passes
at most one glyph end. The upper limit of 511 keeps the tracked advance within
the nine bits of the advance table, which holds stored advances up to 511.
A stored advance of 399 with +7 reaches 511 exactly, so the clamp acts only on
stored advances of 400 and above, which are wider than a tile. A narrower cell
cuts the glyph at its tracked advance, and a wider one adds columns that read
as zero. ``H_OFFSET`` should be less than the first glyph's tracked advance.

Some tracked advances are listed below.

.. table:: Tracked advances

   =========================  ==============  ========  ===============
   Glyph                      Stored advance  Tracking  Tracked advance
   =========================  ==============  ========  ===============
   full stop, 5 pixels        80              -6        16 (sum -16)
   hairline, 1 pixel          16              -8        16 (sum -112)
   hairline, 1 pixel          16              +7        128
   ADVANCE word of 0          16              +7        128
   probe, 24 pixels           384             -8        256
   probe, 24 pixels           384             +7        496
   cell at the clamp edge     399             +7        511
   cell at the clamp edge     400             +7        511 (sum 512)
   test font's widest glyph   499             +7        511 (sum 611)
   =========================  ==============  ========  ===============

10.3 Implementation
-------------------

The walker loop of section 5.2 is unchanged. Its remaining count still takes,
at each glyph end, the next glyph's advance less 16 from a register, and that
register now holds the tracked value. The prefetch chain keeps each glyph's
untracked advance less 16, and in every cycle the walker forms the next
glyph's tracked value from it and the shadowed tracking, with a 7-bit add and
a clamp to 0 and 495. The tracked value is formed again in every cycle, not
once as the glyph enters the chain, because the chain takes the first glyphs
of a field's first line as soon as the previous field's last line ends, before
the field strobe that copies the new tracking.

The added registers are listed below.

.. table:: Added registers

   ==========  =====  ========  ===================================================
   Unit        Flops  Clock     Function
   ==========  =====  ========  ===================================================
   u_axi       4      clk_axi   ``TRACKING``, with its write decode and read-back
   u_control   4      clk_core  shadow copy at the field strobe
   u_walker    9      clk_core  tracked advance less 16 of the next glyph
   ==========  =====  ========  ===================================================

The walker's added cells are placed in the walker and fetch region. With the
base synthesis flow the revision has 30,552 cells, 88 more than the base RTL,
of which 17 are flops. The mapping of units that the patches leave unchanged
moves by up to 30 cells between the two runs, so the difference is
approximate.
