.. ----------------------------------------------------------------------------
.. design_review.rst
.. Review findings against the TXC plan and their cover
.. ----------------------------------------------------------------------------

=========================
TXC Design Review Record
=========================

1 Scope
=======

The plan was reviewed before any design work by reviewers who had no part in
it and worked from the requirements and the plan alone. They worked concrete
cases through it, recomputed its budgets and reported only faults that they
could show. A second review of the plan added cases R2-1 to R2-5. Every finding
below was fixed in the plan or the specification before the RTL was written.
Bench runs are named as in the TXC Verification Plan.

2 Findings
==========

Each finding is listed below with its severity, the fix and the test or run
that covers it.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-01
     - The advance enable falls about one cycle in ten. The SRAM still latches the next address and changes dout1, so the held pixel's word is lost.
     - high
     - The registered advance enable gates the read clock of every glyph bank and both clocks of every line buffer.
     - Bench runs workload (rated pixel clock) and backpressure (slower pixel clock) against the model, on RTL and netlists
   * - DR-02
     - A narrow glyph next to another needs word 0 of two tiles from one bank in one cycle.
     - high
     - Each pixel's window reads only its own glyph's tile, columns outside 0 to 23 read 0. All six banks are read every cycle.
     - Bench run narrow (advances of 1, 4, 6, 8, 10 px), with line_cycles at most 1,940
   * - DR-03
     - The keyer works on line y while the walker is on line y + 2, so a row's last lines take the next row's style.
     - high
     - The style rule is specified: the glyph two lines further on. Ink stays in tile rows 2 to 27.
     - Bench run roll (stacked rows of different styles, outline and shadow at their largest)
   * - DR-04
     - Vertical phase on row 31 needs row 32, which the address formula turns into row 0 of the next tile.
     - medium
     - Rows outside 0 to 31 and columns outside 0 to 23 read 0 and never form an address.
     - Bench run roll at all 16 vertical phases, tile 31 included
   * - DR-05
     - Field and line strobes crossing separately can be seen in the wrong order.
     - medium
     - One toggle per line crosses, with the field flag held beside it until the next line.
     - Bench run strobes (many short fields at drifting phase); crossings check of sign-off
   * - DR-06
     - A line can need more descriptors than the list holds, and the prefetch index can run past the last entry.
     - high
     - The list is a stream in two buffers, refilled while the line is drawn, closed by an end-of-line entry. Indices wrap by an explicit compare.
     - Bench run long_lines (over 240 descriptors at depth 96, underrun), RTL runs at depths 64 and 128
   * - DR-07
     - A reset of one domain alone corrupts the FIFO pointers and makes a false line event.
     - high
     - Core and pixel resets are synchronized into each other's domain, pointers and toggle clear under either, edge detectors load the synchronized level, the core waits for the next field strobe.
     - Bench run resets (each alone, all together, minimum length, swept start, access after release)
   * - DR-08
     - A tracked or zero advance leaves the 9-bit range or needs two glyph ends in one step.
     - medium
     - Advances below one pixel are clamped to one pixel, and the tracked advance saturates at one pixel.
     - Bench run loads (zero-advance tile); the ECO bench run with tracking -8 to +7
   * - DR-09
     - At 46% and 4:1 the core is lower than the line-store column.
     - high
     - The core height is set by the macro columns and the length follows from the area.
     - Floorplan script fails when a column does not fit; floorplan check reports utilization
   * - DR-10
     - A clock trunk tapped in series along 5 mm spreads the taps by about 3.8 ns.
     - high
     - An unloaded feeder to the channel's middle, then a balanced binary split to eight taps. The AXI root is delayed with clock buffers.
     - Skew script at ss, tt and ff in each domain
   * - DR-11
     - DESCRIPTOR_DEPTH moves the cell count by only a few percent.
     - medium
     - The depth is set for the count within 64 to 128, and a count still off is reported.
     - Cell counts at each depth in the cell count record
   * - DR-12
     - The read address pins face away from the walker and lengthen the loop's wire.
     - low
     - Banks are turned so that addr1 faces west, toward the walker.
     - Placed timing of the walker loop in the run records
   * - R2-1
     - Tile loads are written at once while lists still queued ahead of them use the old tiles.
     - high
     - A wait mark on TILE and ADVANCE words holds the load until every earlier descriptor has been drawn.
     - Bench run loads (marked tile replacement with queued lists)
   * - R2-2
     - After one late or overlong list, every later line uses the wrong list.
     - high
     - Each line removes its own list through its end-of-line entry, late entries included, and each entry carries an end-of-line bit.
     - Bench run long_lines (late list, spare glyph past pixel 1,919)
   * - R2-3
     - A core or pixel reset alone leaves the descriptor stream out of step with the field.
     - high
     - The first descriptor of each field carries a field mark. After either reset the list is cleared and descriptors are dropped until the mark.
     - Bench run resets (pixel and core reset with queued lists, resync at the mark)
   * - R2-4
     - Edge and shadow that reach the next cell take that glyph's style.
     - medium
     - Each layer takes the style of the column that won its maximum, ties to the nearest column and then the left one.
     - Bench run styles
   * - R2-5
     - The last two lines of a field need lists that the DMA does not send, and line 0's window reads the previous field.
     - medium
     - A field takes N + 2 lists, and lines before line 0 read as zero coverage.
     - Bench run roll (text at the bottom of a field and the top of the next)

3 Deviations
============

The tile write hold of the specification is wider than the plan's. A tile data
word is held while its tile is the current or the next glyph's and its row is
one the line reads, not only in the one cycle in which port 1 reads the same
address. This keeps the hold comparison off the walker loop. The outcome for
the read is the same, and the hold can last longer than one cycle.
