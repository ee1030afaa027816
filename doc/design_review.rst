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

.. table:: Review findings

   =====  ===========================================  ========  ===========================================  ==============================
   ID     Failing case                                 Severity  Fix                                          Cover
   =====  ===========================================  ========  ===========================================  ==============================
   DR-01  The advance enable falls about one cycle in  high      The registered advance enable gates the      Bench runs workload (rated
          ten. The SRAM still latches the next                   read clock of every glyph bank and both      pixel clock) and backpressure
          address and changes dout1, so the held                 clocks of every line buffer.                 (slower pixel clock) against
          pixel's word is lost.                                                                               the model, on RTL and netlists
   DR-02  A narrow glyph next to another needs word 0   high      Each pixel's window reads only its own       Bench run narrow (advances of
          of two tiles from one bank in one cycle.               glyph's tile, columns outside 0 to 23 read   1, 4, 6, 8, 10 px), with
                                                                 0. All six banks are read every cycle.       line_cycles at most 1,940
   DR-03  The keyer works on line y while the walker    high      The style rule is specified: the glyph two   Bench run roll (stacked rows
          is on line y + 2, so a row's last lines take           lines further on. Ink stays in tile rows 2   of different styles, outline
          the next row's style.                                  to 27.                                       and shadow at their largest)
   DR-04  Vertical phase on row 31 needs row 32, which  medium    Rows outside 0 to 31 and columns outside 0   Bench run roll at all 16
          the address formula turns into row 0 of the           to 23 read 0 and never form an address.      vertical phases, tile 31
          next tile.                                                                                          included
   DR-05  Field and line strobes crossing separately    medium    One toggle per line crosses, with the field  Bench run strobes (many short
          can be seen in the wrong order.                        flag held beside it until the next line.     fields at drifting phase);
                                                                                                              crossings check of sign-off
   DR-06  A line can need more descriptors than the     high      The list is a stream in two buffers,         Bench run long_lines (over 240
          list holds, and the prefetch index can run             refilled while the line is drawn, closed by  descriptors at depth 96,
          past the last entry.                                   an end-of-line entry. Indices wrap by an     underrun), RTL runs at depths
                                                                 explicit compare.                            64 and 128
   DR-07  A reset of one domain alone corrupts the      high      Core and pixel resets are synchronized into  Bench run resets (each alone,
          FIFO pointers and makes a false line event.            each other's domain, pointers and toggle     all together, minimum length,
                                                                 clear under either, edge detectors load the  swept start, access after
                                                                 synchronized level, the core waits for the   release)
                                                                 next field strobe.
   DR-08  A tracked or zero advance leaves the 9-bit    medium    Advances below one pixel are clamped to one  Bench run loads (zero-advance
          range or needs two glyph ends in one step.             pixel, and the tracked advance saturates at  tile); the ECO bench run with
                                                                 one pixel.                                   tracking -8 to +7
   DR-09  At 46% and 4:1 the core is lower than the     high      The core height is set by the macro columns  Floorplan script fails when a
          line-store column.                                     and the length follows from the area.        column does not fit; floorplan
                                                                                                              check reports utilization
   DR-10  A clock trunk tapped in series along 5 mm     high      An unloaded feeder to the channel's middle,  Skew script at ss, tt and ff
          spreads the taps by about 3.8 ns.                      then a balanced binary split to eight taps.  in each domain
                                                                 The AXI root is delayed with clock buffers.
   DR-11  DESCRIPTOR_DEPTH moves the cell count by      medium    The depth is set for the count within 64 to  Cell counts at each depth in
          only a few percent.                                    128, and a count still off is reported.      the cell count record
   DR-12  The read address pins face away from the      low       Banks are turned so that addr1 faces west,   Placed timing of the walker
          walker and lengthen the loop's wire.                   toward the walker.                           loop in the run records
   R2-1   Tile loads are written at once while lists    high      A wait mark on TILE and ADVANCE words holds  Bench run loads (marked tile
          still queued ahead of them use the old                 the load until every earlier descriptor has  replacement with queued lists)
          tiles.                                                 been drawn.
   R2-2   After one late or overlong list, every later  high      Each line removes its own list through its   Bench run long_lines (late
          line uses the wrong list.                              end-of-line entry, late entries included,    list, spare glyph past pixel
                                                                 and each entry carries an end-of-line bit.   1,919)
   R2-3   A core or pixel reset alone leaves the        high      The first descriptor of each field carries   Bench run resets (pixel and
          descriptor stream out of step with the                 a field mark. After either reset the list    core reset with queued lists,
          field.                                                 is cleared and descriptors are dropped       resync at the mark)
                                                                 until the mark.
   R2-4   Edge and shadow that reach the next cell      medium    Each layer takes the style of the column     Bench run styles
          take that glyph's style.                               that won its maximum, ties to the nearest
                                                                 column and then the left one.
   R2-5   The last two lines of a field need lists      medium    A field takes N + 2 lists, and lines before  Bench run roll (text at the
          that the DMA does not send, and line 0's               line 0 read as zero coverage.                bottom of a field and the top
          window reads the previous field.                                                                    of the next)
   =====  ===========================================  ========  ===========================================  ==============================

3 Deviations
============

The tile write hold of the specification is wider than the plan's. A tile data
word is held while its tile is the current or the next glyph's and its row is
one the line reads, not only in the one cycle in which port 1 reads the same
address. This keeps the hold comparison off the walker loop. The outcome for
the read is the same, and the hold can last longer than one cycle.
