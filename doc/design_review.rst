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
Rows RF-1 and RF-2 are RTL changes after the freeze, each with the report
that gave its reason. Bench runs are named as in the TXC Verification Plan.

The tracking revision (TXC Text Compositor Block Specification, section 10) was
reviewed in the same way, from the requirements, the specification with its
register map and shadowing rule, and the revision's patch, model and cases.
Each case in rows ECO-1 to ECO-15 was worked by hand through the specification
and the patched RTL, then run on the patched RTL against the model. Where a
case had no test, the tracking bench run was extended, and a copy of the
patched RTL with the matching fault was run to show that the case now fails
it. Where a row shows no fault, its fix column gives the outcome.

Two architecture changes after the freeze were reviewed in the same way, from
the requirements, the plan and the specification: the load unit's tile write
register (row RF-1) and the floorplan with standard-cell rows beside every
macro row, the descriptor list in a region of its own in the west zone and the
narrower glyph channel. Each case in rows R3-1 to R3-7 was worked by hand
through the specification and the change. The RTL cases were then run with a
probe on the six glyph banks that compares every read with the last word
written and flags a read and a write of one address at one edge, and the
floorplan cases were measured on the flow's databases with the flow's own
density definition. Where a case had no test, the loads bench run was extended
and a copy of the RTL with the matching fault was run against it. Rows R4-1 to
R4-12 review two later changes in the same way, the walker's discard of an
underrun line's list at the underrun itself (rows R4-1 to R4-6, run on the RTL
at depths 64 and 128 with directed bench cases generated from the model and a
directed simulation of the walker and the descriptor list), and the floorplan
and flow changes that put the style color table at the east end of the line
store's channel, block the write strips until the route stage, repair slew in
two passes, drop the spread before the clock tree and make the descriptor box
1,100 um tall (rows R4-7 to R4-12, measured on the databases of runs 22b, 25
and 28).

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
   * - R3-1
     - A tile data word that transfers at edge E against a walker read of the same word at E (the cycle of the transfer), at E + 1 (the cycle of the write) and at E + 2 (the cycle after), for an unmarked and a marked tile.
     - none
     - A read at E always makes the write wait, because the glyph read at E is still the current or next glyph in the following cycle, and it returns the old word. A read at E + 1 makes it wait until the tile is neither the current nor the next glyph's, and returns the old word. A word written at E + 1 is read new at E + 2. A marked tile's words meet no read, since its header is taken only with the walker idle and the list empty. In the eleven bench runs the probe saw 15,743 writes and 1,909,335 reads, with no read and write of one address at one edge and no read other than the last word written.
     - Bench run loads (reads at E and at E + 1 in the sweep and the fifth field, nine waiting writes). A read at E + 2 occurs in no bench run. A directed run of the RTL with two one-pixel glyphs before the rewritten tile shows it, and a read at E + 1 through the next glyph, with the probe's checks clean.
   * - R3-2
     - The write hold's lower-row term (row r + 1) and its next-glyph term were not exercised. A copy of the RTL without the lower-row term and one without the next-glyph term each passed all eleven bench runs with no mismatch.
     - low (test gap)
     - The loads run gains a fifth field, in which a line reads rows 12 and 13 of a 480-pixel run of one tile and the tile's rewrite reaches row 13 in mid-run, so that row 13 word 0 waits 307 cycles. The copy without the lower-row term now fails it with 776 mismatches. Behind a glyph wider than one pixel the next-glyph term alone holds a write for under 32 cycles, which is inside the model's timing uncertainty. In the directed run the copy without that term writes six words at the edge that reads them, which the kit's SRAM model also reports. The glyph bank wrapper now asserts that port 0 never writes the address that port 1 reads at the same edge, and a failed assertion stops the bench run. Synthesis leaves the assertion out, and the netlist is identical to the one synthesized from the same RTL without it (30,490 cells). Bench case next_glyph, generated from the model with the other cases, alternates a one-pixel hairline with a 24-pixel tile over pixels 0 to 349 of a line that reads rows 12 and 13, so that the tile is the next glyph at every hairline, and rewrites the tile's rows 12 to 31 in mid-run. The RTL passes it with no mismatch at depths 64 and 128. The copy without the next-glyph term stops on the assertion at its first write at the edge that reads it (bank 0, address 326). With the stop lifted it makes five such writes, which the kit's SRAM model also reports, and 540 mismatches. In the sign-off bench that copy passes the other eleven runs and fails next_glyph on the assertion.
     - Bench runs loads (fifth field) and next_glyph, and the glyph bank assertion in every bench run. The tracking bench, which is at the sign-off command's limit of twelve runs, does not run next_glyph. A bench check of same-edge writes and reads bound to the SRAMs is refused by the sign-off command's design check (bench/inside), which the assertion inside the wrapper avoids.
   * - R3-3
     - Core reset with a tile word in the write register, one to be written at the next edge and one waiting for the walker. Pixel reset with a waiting word.
     - none
     - A core reset clears the register's valid flag at once, and neither word reaches its bank, as section 4.3 of the TXC Interface Specification states. A pixel reset keeps the register, stops the walker two cycles later through its synchronizer, and the waiting word is written in the next cycle (three cycles after its transfer, not thirty). The line is lost to the reset, so no read returns the new word early. The model refuses a pixel reset while a word waits, since it does not place the end of the hold.
     - Bench run loads (core reset right after a tile's last word, shown in the next field). The waiting-word resets have only directed runs of the loads stimulus.
   * - R3-4
     - The wait mark's release with the write register's added cycle. A marked tile header waits until the queued lists are drawn, and its last word is written one cycle after it transfers.
     - none
     - The header is taken in the first cycle with the walker idle, the list empty and no descriptor in hand, and each of its 96 words is written one cycle after it transfers. In the loads run the old tile's last read is 13 cycles before the first write and the next read 182 cycles after the last write. The first descriptor behind the tile transfers one cycle after the last data word at the earliest and enters the list a cycle later, so no line can read the tile before its last word is written. The stream is not slowed, so the 250-cycle limit on marked loads in section 4.5 of the TXC Interface Specification stands.
     - Bench run loads (marked tile replacement with queued lists)
   * - R3-5
     - Density of the glyph channel, now 336.52 um high, against the 60% room bar. The fetch box is 2,209.38 x 331.84 um (733,161 um2), with the walker, the aligner and the capture registers (20,585 um2 after scan replacement) and taps (1.7%).
     - none
     - On CI's untimed placement of this floorplan the box is 4.6% full and its densest 50 um window is 44.8%, the walker's at its west end (x 600 to 650 um, y 750 to 800 um). On a timing-driven placement with the larger descriptor box (row R3-7) the walker's densest window is 48.2% (x 650 to 700 um) and the aligner's 40.9%. The bar holds at placement, with about 300 um2 free in the walker's densest window and more in its neighbours for the ECO's cells.
     - Floorplan check on CI's placement (check-global-place), and on each run's later databases
   * - R3-6
     - The density check lays its 50 um windows from the die's origin and divides each by 2,500 um2. The fetch box runs from y 478.72 to 810.56 um, so its bottom and top windows hold only 1,064 and 528 um2 of it and can never read over 42.6% and 21.1%, however full. That is where the capture registers sit, beside the banks' read ports. On CI's placement the top windows at x 1,650 to 1,750 um read 9.9% while their part of the box is 46.7% full. On the timing-driven placement one at x 1,350 to 1,400 um reads 11.1% while its part of the box is 52.6% full. The descriptor box's edge windows are cut the same way.
     - low (check gap)
     - Each window should be measured against its area inside the region, or the windows laid from the region's corner. Open, in the floorplan check.
     - Floorplan check
   * - R3-7
     - The descriptor list's area against its box and the west zone. At this change the box is 409.86 x 538.56 um (220,734 um2). The floorplan reports 43.1% from the netlist before scan replacement. The scan flops make u_desc 110,186 um2 (49.9%) and taps add 1.7%. On CI's untimed placement the box is 51.9% full and its densest window 60.7% (x 500 to 550 um, y 400 to 450 um), so the floorplan check that CI runs fails. In run 19 u_desc grew 12.7% from scan replacement to the final database, which projects about 58% on average at the end and no room under the bar.
     - high
     - Fixed after this change in the flow settings. The box is now 449.88 x 696.32 um (313,260 um2), 35.2% after scan replacement with 1.7% of taps and about 41% projected at the end, and the room step after the clock trees covers it. With the register region (134,567 um2) it takes 61% of the west zone (734,767 um2). A timing-driven placement of it passes the floorplan check, but the placer packs the list to its 50% target density rather than to the box's average, so the densest descriptor window is already 55.6% (x 350 to 400 um, y 350 to 400 um) before repair and the clock tree, and only the room step keeps it under the bar. The floorplan script still checks the bar on the areas before scan replacement (30.3%), and section 7.2 of the specification still gives 43%. Both should count the scan flops. Open.
     - Floorplan check on CI's placement of the new floorplan (check-global-place), and on the clock tree stage's database of the next run
   * - R4-1
     - Walker change after the freeze. An underrun at pixel 0 whose list arrives in its own line period and is longer than the list, with the next line's list and a LINE_CYCLES_MAX clear right behind it. Section 5.3 of the TXC Interface Specification removes the late list during the rest of the line, so the stream is not held and the next line is drawn. The walker before the change kept the late entries until the line ended.
     - medium
     - The change adds the line's list to the discard count at the underrun and keeps the prefetch slots empty until the line ends. In a directed simulation of the walker and the descriptor list, late lists of 200 glyphs at depth 64 and 300 at depth 128 are discarded as they arrive and the stream is never held, where the walker before the change held it for 1,494 and 1,366 cycles. In the bench the walker before the change also fails at depth 128 with a late list of 321 glyphs, more than the 256 entries of the list, because the held tail of that list reaches the list after the next line has started, so that line underruns as well. The changed RTL passes at both depths.
     - Directed bench case rv_late_long (late lists of 321 and 199 glyphs), generated from the model and not in the bench's case list. It passes on the changed RTL at depths 64 and 128 and fails on the walker before the change with 2,880 and 2,879 mismatches. The axi case at depth 64 fails on the walker before the change (LINE_CYCLES_MAX read 0, expected 0x78F) and passes on the change, as do all eleven bench cases at depth 64.
   * - R4-2
     - An underrun in mid-line while the prefetch slots hold entries, and with the line's EOL already fetched. A list stops after 40 glyphs and its rest (40 glyphs and the EOL, one glyph and the EOL, or the EOL alone) resumes 955 to 979 cycles after the line start, or 1,050 to 1,074 with one cycle in ten held, across the cycle in which the walker needs glyph 41.
     - low (specification wording)
     - At the boundary the underrun meets the next two entries in the second and fetch slots, then one, then none. The flush drops them and the discards remove the rest through the EOL (2 and 39, 1 and 40, 0 and 41 of 41 entries), and the next line draws its own list in every case. With the EOL in the second or fetch slot the walker adds no discard, which is the only outcome that keeps the next line's list, but section 5.3 says that an underrun adds one EOL to the discard count in every case. It should say that a line which underruns or ends before the walker has fetched its EOL adds one. Section 5.3 now says that an underrun adds none once the walker has taken the line's EOL into its look-ahead. These cases lie inside the model's race window, which refuses a descriptor that arrives as the walker needs it.
     - Directed simulation of the walker and the descriptor list, 150 runs at depth 64, the same outcome on the walker before the change. No bench case can place them, so there is no bench test.
   * - R4-3
     - An underrun on the last drawn line of a field (line N + 1), with the next field's first list right behind its late list of 321 glyphs, and in a second field a late list of the last line that arrives only in line period N + 2, which draws nothing.
     - none
     - Every line removes its own list and line periods after N + 1 consume none (section 5.3). The changed walker removes the late list during the rest of the line, or between lines when it arrives after the line, and the next field's first line is drawn from its own list. The walker before the change fails the case at both depths in the LINE_CYCLES_MAX read behind the late list (0, expected 0x78F).
     - Directed bench case rv_last_line (18 lines, 40,600 pixels compared) at depths 64 and 128, not in the bench's case list, and the directed simulation of the walker.
   * - R4-4
     - A core reset and, in a later field, a pixel reset, each 80 ns, in the rest of a line that underran at pixel 0, so that the walker's underrun flag is set.
     - low (test gap)
     - Both resets clear the walker, the discard count and the list (section 3.2), and the line reset clears the flag with the rest of the walker, so the first drawn field after the field mark is correct. In the directed simulation, resets at 15 offsets from 302 to 1,930 cycles after the line start, the line's end included, all leave the flag and the count at 0. A copy of the changed walker whose flag ignores the line reset passed the eleven bench cases of that time at depth 64 and failed only the directed case (2,422 mismatches), since no bench case reset a line that underran. The long_lines case now resets two such lines, with a core reset in the rest of line 53 and a pixel reset in the rest of line 65, each followed by a drawn field. The copy fails it at depths 64 and 128 with 2,831 mismatches, the first in the STATUS read of the next field's second line period (UNDERRUN set), and passes the other eleven bench runs. Variants of the case with only one of the two resets fail on the copy with 1,415 (core reset) and 1,416 (pixel reset) mismatches.
     - Bench run long_lines, which the RTL passes at depths 64, 96 and 128 and in the tracking bench, the directed bench case rv_reset_underran at depths 64 and 128, and the directed simulation.
   * - R4-5
     - Two lines in a row underrun. Lines 1 and 2 take their lists (199 and 321 glyphs) in their own line periods. Line 5's list stops after 40 glyphs and its other 281 come in line period 6, with line 6's 321 glyphs right behind them.
     - none
     - Line 6 starts with a discard pending, underruns at pixel 0 and adds its own list at its start, and both late lists are removed during line 6 without holding the stream, so line 7 is drawn. Only the late line and a next line whose entries are still missing at its start are damaged, as section 5.3 states. The walker before the change fails the case at both depths (6,277 mismatches). A copy without the discard at a line's start fails this case (4,812 mismatches) and the long_lines case, and a copy that adds a second discard at the end of a line that underran fails five of the six runs it was given.
     - Directed bench case rv_two_late at depths 64 and 128, not in the bench's case list, bench run long_lines, and the directed simulation of the walker.
   * - R4-6
     - The prefetch slots in the rest of a line that underran. The changed walker fetches nothing there. Without that condition the slots take the next line's first glyphs once the discards end, and the tile write hold of section 4.3, which compares the current and next glyphs' tiles, then holds a rewrite of the next line's first tile to the line's end, although the line has no current or next glyph.
     - low (test gap)
     - As specified with the condition. A copy without it passed the eleven bench cases of that time at depth 64 and failed only a directed case in which a rewrite of the next line's first tile follows the late list, so that the held write moves the LINE_CYCLES_MAX clear behind it past the line's end (1 mismatch). The long_lines case now holds the same sequence. Line 51 underruns at pixel 0, its late list arrives in its own line period with line 52's list right behind it, and line 52's first tile is rewritten in the rest of line 51. The copy fails long_lines at depths 64 and 128 in the LINE_CYCLES_MAX read of line period 52 (0, expected 0x78F, 1 mismatch) and passes the other eleven bench runs.
     - Bench run long_lines, which the RTL passes at depths 64, 96 and 128 and in the tracking bench, and the directed bench case rv_hold_after_underrun at depths 64 and 128.
   * - R4-7
     - The style color table's box against its cells, on run 28's floorplan. The box is 359.26 x 282.88 um (101,627 um2) at the east end of the line store's channel and takes 1,898 cells, 512 of them flops, with 22,156 um2 at the floorplan and 25,359 um2 after scan replacement. Utilization is 46% at the floorplan and the placement density target 40%.
     - none
     - The cells fill 25.0% of the box, or 34.9% with the blockages' 28,937 um2 taken off as the placer counts, under the 40% target and the 60% region limit. In run 25, with the same box and members, the box is 33.7% full at detailed placement, 36.2% after the tree stage and 37.9% at global routing, the rest being 441 to 806 repair buffers. Its densest window, laid as the floorplan check lays them (51.3 x 56.6 um), reaches 63.1%, 65.8% and 67.8%, with 1, 3 and 3 windows over 60%. The check holds only the walker and fetch region to that bar, so this is no miss, and run 27's routing had 1% of its written violations in this box. The line store's channel west of the box is 7.5% to 8.7% full, so the box does not crowd the line store's logic. The floorplan check found every listed member of the five regions inside its region on run 25's databases.
     - Run 28's floorplan and scan databases, run 25's detailed placement, tree and global route databases, and the floorplan check on the latter three
   * - R4-8
     - The descriptor box of 1,100 um against the west zone and the list, on run 28's floorplan. The box is 449.88 x 1,098.88 um (494,364 um2), 67.3% of the west zone (600.3 x 1,224 um, 734,767 um2) and 75.3% with the register box (109.94 x 533.12 um, 58,611 um2). The list is 7,857 cells, 2,409 of them flops, 110,186 um2 after scan replacement.
     - none
     - The list fills 22.3% of the box (23.7% as the placer counts), where it filled 38.2% of run 25's 700 um box at the tree stage. Packed to the 40% target it would take about 275,000 um2, 56% of the box, so it fits with room to spare. What placement makes of it is open, since run 28 was in global placement when it was measured. Run 25's 700 um box reached a 98.1% window at detailed placement (20 of 104 windows over 60%), where the floorplan check fails.
     - Run 28's floorplan and scan databases and region member list, run 25's databases. Run 28's placed figures are open.
   * - R4-9
     - The register file's paths that the specification times in one clk_axi cycle from the port, with the table about 3.5 mm east of the AXI pins. A write takes its bytes at the accept edge, from s_axi_awaddr, s_axi_wdata and s_axi_wstrb to the table's flops. A read returns the register's value at its accept edge, from s_axi_araddr through the table's read selection back to the s_axi_rdata flops in the west zone (section 8.1 of the TXC Interface Specification). Both start from the 50% input budget.
     - low (margin)
     - No miss, but most of the margin is gone. On the tree stage's database with placement estimates at ss, the read path (s_axi_araddr[2] to s_axi_rdata[28]) has +0.083 ns of setup slack in run 25, where it is the block's worst path, against +3.632 ns in run 22b with the table beside the pins. The write path has +0.527 ns against +3.902 ns. On run 25's route stage database with global routing estimates they are +0.849 ns and +0.256 ns. Sign-off on extracted parasitics has not run on this floorplan. Placing the s_axi_rdata flops beside the table would take the return crossing off the read path and give it to the output budget. The write path's crossing follows from the table's place.
     - Timing of runs 22b and 25 measured on their tree stage databases and on run 25's route stage database. Sign-off: -0.836 ns at ss in run 38 and -0.309 ns on 18 endpoints in run 42 (s_axi_araddr[2] to s_axi_rdata[30]), the block's only setup misses there, after the ECO round had reached +0.098 ns before routing its changed nets; -0.472 ns on 28 endpoints in run 45, whose worst path spends 3.97 ns going 3.6 mm east, 3.66 ns in two mux4_4 of the read selection and 2.55 ns coming back, of a 10.42 ns window (Burn-down Runs, section 3.12), so that no repeater repair closes it; the register stage at the table, or the s_axi_rdata flops beside it, has not been run. The tracking revision's read-back splice takes it to -0.660 ns (run 53). With the read register stage of row RF-2 (run 57) the read path misses no more, and the write path has +0.213 ns at ss.
   * - R4-10
     - The write strips blocked from design repair to the route stage, and whether a write pin's net can be left without room for its repeaters.
     - none
     - In run 25 the strips hold no cell at detailed placement and after the tree stage, and the write buses run along them from buffers in the gaps or the channel. 114 write data pins (112 of glyph banks, most of them of banks 1, 2, 4 and 5) stand over the 0.50 ns slew limit at detailed placement and 111 after the tree stage, up to 0.61 ns, for example din0[5] of banks 4 and 5, driven over 1,290 um from a buffer in the gap at x 1,347 um. The route stage opens the strips and its repair puts 185 cells there (135 on their macro's nets, up to 11.0% of a strip). din0[5] is then driven from bank 4's strip over 781 um, and the stage's own slew report lists no SRAM write pin. Every strip keeps room. Banks 0 and 3 keep 31 and 22 of their 47 write pins driven from the channel across the macro.
     - Run 25's detailed placement, tree and global route databases with slew on placement estimates, and the route stage's slew report
   * - R4-11
     - The two-pass slew repair, and whether the first pass, against the library's 1.5 ns, can leave anything that the second, against the SDC's 0.50 ns, cannot fix.
     - low
     - Not on slew. On run 25's design repair database, timed on the same placement estimates, 9 pins stay over 0.50 ns after both passes (at most 0.54 ns, csb1 of glyph bank 3), and the tree stage's passes found 9 and 316 violations and left none by their own count. The misses seen later come from moves after the passes (rows R4-10 and R4-12) and from clock nets, which neither pass touches (172 of the 310 pins in the route stage's slew report). The first pass does leave buffers that no later pass removes. The AXI write path of row R4-9 crosses 3.17 mm through 20 buf_6 repeaters 172 um apart, numbered among the first pass's buffers, which stay to the route stage at 0.27 ns each with 0.13 ns of slew and take 5.7 ns of the path.
     - Run 25's design repair, tree and global route databases and stage logs. No test. Run 57's final database: 35 chains of 4 to 18 buf_1 repeaters, each within about 40 um of an a222oi_1, which comes in one size and whose slew at ss exceeds the repairs' margined aim (0.40 ns) with almost no load, so every repair pass, not the first alone, added repeaters beside it; 14 of them took 2.9 ns of the descriptor read's setup miss (-0.153 ns). Commit 6001423 keeps a222oi out of mapping (Burn-down Runs, section 3.16).
   * - R4-12
     - No spread before the clock tree (CLOCK_SPREAD=0), with the room step after the tree's repair.
     - medium
     - In run 25 the legalized placement reaches the tree stage with a 98.1% window in the descriptor box, and the room step then moves 768 descriptor cells after the stage's last slew repair (777 cells move over 100 um in the stage, up to 691 um). Half-perimeter wire length rises from 2,686,550 to 3,123,245 um, and the stage's database has 4,549 pins over the 0.50 ns limit (853 at detailed placement), up to 3.58 ns at u_desc.advances[220]_reg/D, 676 um from its driver. The stage's closing timing is taken on those slews. The route stage's repair then adds 2,654 repeaters (run 25's record), 4,495 cells that belong to no region stand in the descriptor box, and the floorplan check fails on the route stage's database with a 74.8% window. The tree stage needs a slew and load repair after its room step. How much the route stage's repair then packs into run 28's sparser box is open, since run 28 has not yet reached the tree stage. The spread cannot simply return either, because at that stage the write strips' 151,111 um2 of hard blockage and the gap mouths' 28,937 um2 exceed the register box (58,611 um2) and the table box (101,627 um2), which the floorplan's rule for the placer rejects. Open.
     - Run 25's scan stitch, tree and global route databases and tree stage log, and the floorplan check on its detailed placement (98.1%), tree (57.3%) and global route (74.8%) databases. Run 42's sign-off: the step had taken flops of descriptor leaves up to 270 um from their clock buffers (u_desc.entries[7][7]_reg from (330, 671) to (152, 864) um in run 35), the source of 151 clock slew misses at tt and of the core skew's latest sink (0.983 ns at ss). Commit f911d3a leaves flops and latches in place (run 45).
   * - RF-2
     - RTL change after the freeze. Run 50's sign-off report: setup -0.472 ns at ss on 28 s_axi_rdata registers, the block's only setup misses. The read path started at the s_axi_araddr port with half the clk_axi period as its input budget, went 3.6 mm east to the style table's read selection and 3.6 mm back to the read data registers beside the AXI pins (row R4-9).
     - high
     - The accepted read address is a register beside the AXI pins and the read data registers load at the next edge from it, so the read path starts and ends at a register. rvalid rises one edge later than before, and arready stays low from the acceptance until the data is taken (TXC Interface Specification, section 8.1). The cases that the tests hold: a read of each register class (ID, CONTROL, the offsets, STATUS, the counters, a style color, an unmapped address), a read whose address changes in the cycle after acceptance, a read in the first cycles after an AXI reset, and the tracking revision's read-back of TRACKING. No reviewer outside the change has worked these cases; this row is not an independent review.
     - Bench assertions on every AXI read of every run: rvalid and arready low in the cycle after acceptance and rvalid high in the cycle after that, arready high whenever no read is accepted and unanswered. The bench's read task now changes s_axi_araddr after acceptance. Bench runs axi (every register class and unmapped addresses), resets (a read in the first cycle after the AXI reset) and tracking_axi (read-back of TRACKING in the tracking revision). A copy with the former one-cycle read fails all 12 runs on the new assertions, and a copy that reads the register file through the port's address after acceptance fails all 12 runs with read mismatches (run 57's records). Sign-off timing of run 57: no AXI path misses at ss, where the worst clk_axi path is the write to the style table (+0.213 ns).

3 Deviations
============

The tile write hold of the specification is wider than the plan's. A tile data
word waits in the write register while its tile is the current or the next
glyph's and its row is one the line reads, not only in the one cycle in which
port 1 reads the same address. This keeps the hold comparison off the walker loop. The outcome for
the read is the same, and the hold can last longer than one cycle.
