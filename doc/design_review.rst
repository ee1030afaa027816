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
Rows from RF-1 on are RTL changes after the freeze, each with the report that
gave its reason. Bench runs are named as in the TXC Verification Plan.

The tracking revision (TXC Text Compositor Block Specification, section 10) was
reviewed in the same way, from the requirements, the specification with its
register map and shadowing rule, and the revision's patch, model and cases.
Each case in rows ECO-1 to ECO-15 was worked by hand through the specification
and the patched RTL, then run on the patched RTL against the model. Where a
case had no test, the tracking bench run was extended, and a copy of the
patched RTL with the matching fault was run to show that the case now fails
it. Where a row shows no fault, its fix column gives the outcome.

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
   * - RF-1
     - RTL change after the freeze. Run 19's sign-off report: ld_data reaches the din0 pins of all six glyph banks through the load unit's word select alone, so a port with a 45% input budget drives buses across the glyph cache zone. That net class holds the worst setup path (ld_data[3] to glyph bank 0's din0[3], -0.937 ns at ss), the worst slew (2.663 ns) and the worst antenna ratio (20,137 against 400).
     - high
     - A write register beside the load pins holds the tile data word with its tile, row and bank, and writes it one cycle after the stream transfer, or later while the walker reads that tile row. The next data word waits in the parser meanwhile, and a core reset drops a word not yet written.
     - Bench run loads (sweep of tile rewrites whose first word in the line's rows is taken from seven cycles before to two cycles after the end of the line's read of the tile, a tile's last word waiting while descriptors pass, core reset right after a tile's last word); sign-off timing, slew and antenna of the next run
   * - ECO-1
     - Tracking of -8 to -4 on narrow glyphs, where advance + 16 x tracking is at or below zero (hairline 16 with -8 gives -112, full stop 80 with -6 gives -16, bar 64 with -4 gives 0). The specification gives 16, so every glyph stays one pixel wide.
     - none
     - The walker's 7-bit sum of whole pixels is negative, so the tracked advance less 16 is cleared and the glyph is 16 wide. The model agrees.
     - ECO bench run tracking (fields with -8, -7, -6, -5 and -4)
   * - ECO-2
     - Sums just above the lower clamp. A sum of exactly 16 (full stop with -4, capital I 128 with -7) gives 16, and sums of 17 to 31 keep their fraction (l 104 with -5 gives 24, space 100 with -5 gives 20). The only such fractional sum was in a field of tracking_resets whose output line a reset takes, so a copy of the patched RTL that also clamps a whole part of 0 passed every case.
     - low (test gap)
     - The tracking run draws these sums on lines whose face is output (fields 8, 11 and 12). The faulty copy now fails it with 593 mismatches.
     - ECO bench run tracking
   * - ECO-3
     - Zero table advance with tracking. The load unit stores 0 as 16 before tracking is added, so +7, +4 and +1 give 128, 80 and 32, not 112, 64 and 16. Section 10.2 calls advance(g) the table advance, which can be read as the 0 of the ADVANCE word.
     - low
     - RTL and model agree on 128, 80 and 32. Section 10.2 of the specification and section 10.3 of the TXC Interface Specification give advance(g) as the stored advance, at least 16.
     - ECO bench run tracking (fields 9, 10 and 13)
   * - ECO-4
     - Wide glyphs. The 24-pixel probe with -8 gives 256 and is cut at 16 pixels, and with +7 gives 496, which adds seven zero columns. The 499 entry with +7 gives 611, clamped to 511.
     - none
     - A whole-pixel sum of 31 or more gives 495 in the walker, plus 16. RTL and model agree.
     - ECO bench run tracking (fields 0, 1 and 4)
   * - ECO-5
     - Upper clamp edge. 399 with +7 gives 511 without the clamp, and 400 with +7 and 496 with +1 give 512, clamped to 511. No case had a sum from 512 to 527, so a copy of the patched RTL whose clamp compare takes more than 31 in place of 31 or more passed every case while it drew those glyphs 512 or more wide.
     - low (test gap)
     - The tracking run sets tiles to 399, 400, 415 and 496 and draws them with +7 and +1 (fields 9 and 10). The faulty copy now fails it with 4,548 mismatches.
     - ECO bench run tracking
   * - ECO-6
     - Section 10.2 says that the upper limit is reached only by table advances above 399, but 399 with +7 reaches 511 exactly. Its table calls 499 the widest table entry, while the table holds up to 511.
     - low
     - Wording, fixed in section 10.2. 399 with +7 reaches 511 exactly, the clamp acts only on stored advances of 400 and above, and 499 is the widest glyph of the test font.
     - ECO bench run tracking (fields 1 and 9)
   * - ECO-7
     - TRACKING written in mid-line, 700 pixel cycles into line 1 of a field. The specification takes it at the next field strobe. The register changes at once, the core copies it only at the field strobe, and the walker reads the copy.
     - none
     - As specified. A copy of the patched RTL that feeds the register straight to the walker fails with 30,316 mismatches.
     - ECO bench runs tracking (odd fields) and tracking_workload
   * - ECO-8
     - TRACKING written in mid-field after the field's last line, 80 pixel cycles before the next field strobe, when the first glyphs of the next field's first line are already prefetched. The new value applies to those glyphs as well. The walker forms the next glyph's tracked advance again in every cycle from its untracked advance.
     - none
     - As specified. A copy that forms the tracked advance once, as the glyph enters the next-glyph slot, fails from the first field on with 19,836 mismatches.
     - ECO bench run tracking (even fields)
   * - ECO-9
     - TRACKING written in the same cycle as a field strobe. The order is free, and the value applies to the whole of this field or the next. The core samples the register once, at the field strobe, so either outcome holds for the whole field.
     - none
     - As specified. The model rejects a write inside that window, so no bench case checks it, as for the other shadowed fields.
     - Inspection of the shadow copy
   * - ECO-10
     - Core reset alone, 80 ns in mid-traffic, with TRACKING at +3. The register is kept, the shadow copy is cleared, and the next field is drawn with +3.
     - none
     - The register reads 3 after the reset, and the next field draws the cleared table's one-pixel advances as 64.
     - ECO bench run tracking_resets (reset in line period 5, keyed line 8)
   * - ECO-11
     - Pixel reset alone, 80 ns in mid-traffic, with TRACKING at +3. The outcome is that of ECO-10.
     - none
     - The register reads 3 after the reset, and the next drawn field uses +3.
     - ECO bench run tracking_resets (reset in line period 10, keyed line 14)
   * - ECO-12
     - AXI reset alone, 150 ns in mid-line, with TRACKING at +3. The register reads 0, and the line in progress keeps +3.
     - none
     - As specified. A copy in which the walker sees 0 while the register is 0 fails in that line with 90 mismatches.
     - ECO bench run tracking_resets (reset in line period 14, keyed line 14)
   * - ECO-13
     - All three resets together, 150 ns. The register reads 0, and +7 written after the reset draws the next field. The sweep in tracking_resets writes -8, 5, -3, 1, 6 and -5 for fields whose output line a reset always takes, so none of those values is compared, although the case summary gave them as a tracking sweep.
     - low (test claim)
     - Every value from -8 to +7 is now compared on output lines in the tracking run (19 fields). The sweep stays a reset test, and the summary that the case generator prints for tracking_resets says that only the last value, +2, reaches a keyed line that is checked. The regenerated cases are unchanged.
     - ECO bench runs tracking_resets (keyed line 20) and tracking
   * - ECO-14
     - The TXC Interface Specification, which the revision's sign-off configuration names as its specification, still gives 0x14 as reserved and read-only and has no tracked advance, so the revision cannot be verified from it.
     - medium
     - Fixed in the TXC Interface Specification. Its register map keeps 0x14 reserved for the base revision and points to section 10, which gives the tracking revision's register and byte lane, its shadowing, the tracked advance with both clamps, and the effect of each reset on the register and the core's copy.
     - TXC Interface Specification, section 10. ECO bench runs tracking, tracking_resets and tracking_axi
   * - ECO-15
     - The TXC Verification Plan names no tracking bench run.
     - low
     - Fixed in section 4.1 of the TXC Verification Plan, which lists the four runs of the tracking revision with what each covers and the rows that each covers.
     - TXC Verification Plan, section 4.1

3 Deviations
============

The tile write hold of the specification is wider than the plan's. A tile data
word waits in the write register while its tile is the current or the next
glyph's and its row is one the line reads, not only in the one cycle in which
port 1 reads the same address. This keeps the hold comparison off the walker loop. The outcome for
the read is the same, and the hold can last longer than one cycle.
