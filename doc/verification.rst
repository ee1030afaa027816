.. ----------------------------------------------------------------------------
.. verification.rst
.. TXC reference model, bench cases and case format
.. ----------------------------------------------------------------------------

==========================
TXC Verification Plan
==========================

1 Description
=============

TXC is verified against a reference model written from the TXC Interface
Specification alone. The model reads the command list of a bench case and
predicts every word that the block sends to the mixer, the value of every AXI
read and the figure ``line_cycles``. A generator turns each case description
into two files, a stimulus and an expected output, which the self-checking
testbench runs against the RTL and the netlists. The testbench is written from
the same specification and this document, not from the RTL.

2 Reference Model
=================

2.1 Scope
---------

The model is ``model/txc_model.py`` (Python 3.11, standard library and numpy).
It works at line granularity. It computes, for every line strobe, either the
1,920 output words of the line, or that the line is not output, or that a reset
touches it and it is not checked. It covers the load stream parser, the
descriptor list with underrun and discard, field sync after resets, the AXI
registers with their byte strobes, shadowing at field strobes, the glyph walk,
the sample window and resampler, the coverage window, the four layers with the
winning-column style rule, the keyer and the 4:2:2 output word, as given in
sections 3 to 8 of the specification.

2.2 Structure
-------------

The model is divided into the classes listed below.

.. table:: Model classes

   ==================  ============================================================
   Class               Function
   ==================  ============================================================
   ``Timing``          line strobe edges, walker position bounds, line start and
                       end in clk_pix cycles
   ``RegisterFile``    AXI registers, field masks and the shadowed configuration
   ``StatusLog``       timed events behind STATUS, LINE_CYCLES, LINE_CYCLES_MAX
                       and FIELD_COUNT, evaluated for each AXI read
   ``GlyphCache``      tile samples, per-word load state and the write history
   ``AdvanceTable``    advances with the clamp to 16, and their prefetch times
   ``Resampler``       sample window and polyphase filter of one walker line
   ``Compositor``      edge, outline and shadow layers, winning column, keyer
   ``OutputWord``      key and 4:2:2 fill packing
   ``TxcModel``        command thread, load parser, descriptor list, field and
                       line sequencing, resets
   ==================  ============================================================

2.3 Timing
----------

The model does not simulate clock cycles. It keeps the time of every command
and event as an interval of clk_pix cycles, from the earliest to the latest
time that a block meeting the specification allows. A LOAD takes one clk_core
cycle, an AXI access two to three clk_axi cycles, and a WAIT sets the time
exactly. A tile data word is written one clk_core cycle after it is taken, or
when the walker's conflicting read ends, and the next data word is taken no
earlier than that write. The walker reaches pixel ``x`` of a line no earlier
than its free-running rate allows and no later than the output FIFO needs that
pixel. The descriptor
list is taken to hold between 128 and 256 entries, which covers
``DESCRIPTOR_DEPTH`` from 64 to 128.

Wherever the outcome depends on an order that these intervals do not settle, the
model refuses the stimulus with ``CaseError``. This covers a descriptor that
arrives as the walker needs it, a shadowed register written at a field strobe,
a tile word written as the walker starts to read it, a reset near the write of a
tile word, an AXI read racing with a status event and a reset overlapping a
line strobe. A tile word whose write falls after the line's last read of its
tile has begun is no race, because it is written when that read ends or later
and the line never sees it. Every generated case therefore has exactly one
expected outcome for any descriptor depth in range.

A case whose clk_pix runs faster than its clk_core lets the pixel side outrun
the core, so the output FIFO can run empty near the end of a line (section 7.3
of the specification). The edges at which this happens depend on the
synchronizers and are not predicted. The model then marks every output line as
lagging, and the testbench checks the order of the words instead of their edges.

2.4 Self-checks
---------------

``tests/test_model.py`` holds hand-computed checks of the model and runs under
pytest. It checks ``m(a, b)`` on hand values and identities, the tap table sums
and symmetry, single-column resampling at phases 0 and 8, rows and columns
outside the tile, the walk recurrence with a clamped advance against a
pixel-by-pixel form of section 6.2, the winning-column order and its tie rule,
the output word packing and clamps, the byte strobe field and the lanes that it
selects, a STATUS clear that leaves out lane 0, lagging lines under a pixel
clock faster than the core clock, a tile word written one clk_core cycle after
it is taken, a core reset right after a tile that drops or keeps its last word
by the reset's delay, and that every file in
``tests/cases`` matches the model. Negative checks confirm that a corrupted
expected word is reported and that racing stimuli are refused.

3 Case Format
=============

3.1 Files
---------

Each case is a folder ``tests/cases/NAME`` holding ``stimulus.hex`` and
``expect.hex``. Both files are generated by ``model/make_cases.py``, or by
``model/make_tracking_cases.py`` for the runs of the tracking revision
(section 4.1), and begin with comment lines, which ``$readmemh`` skips. The
case name is the name of its bench run.

3.2 Stimulus
------------

``stimulus.hex`` holds one command per line as 16 hex digits, with the command
code in bits [63:56]. The testbench runs the commands in order in one thread,
after its initial reset, in which all three resets are held for 200 ns from time
0 and released together. A command starts at the first clock edge of its
interface after the previous command finished, with no idle cycle between them.
A command that follows a RESET is therefore presented in the first cycle after
the reset ends. Edges are counted from the end of the initial reset, and the
first line strobe is sampled at clk_pix edge ``T0`` = 1,000.

The commands are listed below.

.. table:: Stimulus commands

   ====  ==========  ==========================================  =========================================
   Code  Name        Fields                                      Testbench action
   ====  ==========  ==========================================  =========================================
   0x10  VIDEO       [15:0] line period in clk_pix cycles,       First command. Strobe ``k`` (0 to S - 1)
                     [31:16] line strobes per field,             is sampled at clk_pix edge
                     [47:32] total line strobes S                ``T0 + k * period``, with
                                                                 ``vid_field_strobe`` high when
                                                                 ``k`` is a multiple of the strobes
                                                                 per field.
   0x11  CLOCKS      [31:16] clk_pix period in ps (0 is 13468),  Optional, second command only. clk_axi
                     [15:0] clk_core period in ps (0 is 12121)   is clk_core / 2 with rising edges
                                                                 aligned.
   0x01  LOAD        [31:0] word                                 Drives ``ld_data`` and ``ld_valid`` until
                                                                 the word transfers, then drops
                                                                 ``ld_valid`` unless a LOAD follows.
   0x02  AXI_WRITE   [43:40] byte strobes (0 is 0xF),            One write with those strobes on
                     [39:32] byte address, [31:0] data           ``wstrb``, ``awvalid`` and ``wvalid``
                                                                 together, waits for ``bvalid``,
                                                                 checks OKAY.
   0x03  AXI_READ    [39:32] byte address, [31:0] expected       One read, compares the data and the
                                                                 expected value under the mask, checks
                                                                 OKAY.
   0x04  MASK        [31:0] mask                                 Mask for later reads, initially
                                                                 0xFFFF_FFFF.
   0x05  WAIT        [47:32] strobe ``k``, [31:0] offset         Waits until clk_pix edge
                                                                 ``T0 + k * period + offset``, at once
                                                                 if that edge has passed.
   0x06  FIGURE      [31:0] expected (0 is not checked)          Reads LINE_CYCLES_MAX, prints
                                                                 ``FIGURE line_cycles N``, fails if N
                                                                 is above 1,940 or differs from a
                                                                 non-zero expected value.
   0x07  RESET       [2:0] domains {pix, axi, core},             Asserts the selected resets
                     [31:8] length in ns,                        asynchronously after the delay, holds
                     [47:32] delay in ps                         them for the length and releases them
                                                                 together.
   0x08  IDLE        [31:0] clk_core cycles                      Keeps ``ld_valid`` low for that many
                                                                 cycles.
   0x00  END                                                     Waits until the output window of strobe
                                                                 S - 1 has passed, then finishes.
   ====  ==========  ==========================================  =========================================

3.3 Expected Output
-------------------

``expect.hex`` holds one 32-bit word per line as 8 hex digits. For each line
strobe ``k`` from 0 to S - 1 in order it holds one of the headers listed below,
and it ends with the word 0xF000_0000.

.. table:: Line headers

   ===============  =================================================================
   Header           Meaning
   ===============  =================================================================
   0xC000_0000 | k  Line ``k`` is output. Exactly 1,920 words
                    ``{2'b00, mix_key[9:0], mix_fill[19:0]}`` follow. After edge
                    ``E_k + 64 + x`` the outputs equal word ``x``, and after every
                    other edge of the line period they carry the transparent pixel.
   0xB000_0000 | k  Line ``k`` is output and lagging. Exactly 1,920 words follow.
                    After edges ``E_k + 64`` to ``E_k + 1,983`` the outputs carry
                    the words of the lagging lines in order, each either the next
                    word or, where the FIFO was empty, the transparent pixel. Words
                    left in the FIFO when a window closes lead the next window,
                    since only a reset clears the FIFO. Every other edge of the line
                    period carries the transparent pixel.
   0xA000_0000 | k  Line ``k`` is not output. Every edge of its period shows the
                    transparent pixel.
   0xE000_0000 | k  Line ``k`` is not checked, because a reset touches its period.
   ===============  =================================================================

The line period of strobe ``k`` covers edges ``E_k + 1`` to ``E_(k+1)``, and the
period of the last strobe ends 2,200 edges after it. The outputs must carry the
transparent pixel from the end of the initial reset to strobe 0.

3.4 Pass Rule
-------------

A run prints ``BENCH PASS`` as its last line only if every command and every
compared cycle matched, no port assertion failed and the watchdog did not fire.
Otherwise it prints ``BENCH FAIL`` with the first mismatches (time, line, pixel,
value and expected value). The watchdog fails the run when simulated time passes
``T0 + (S + 2) * period`` clk_pix cycles, or when one command waits for more
than 100 us.

The port assertions run in every case. Besides the handshake rules they check
the reset release of the specification. As it asserts ``rst_core_n`` or
``rst_axi_n``, the testbench records the time of the coming release, and it
counts the rising edges of that domain's clock from then on. A load word
accepted at one of the first three clk_core edges, or an AXI transfer accepted
at one of the first three clk_axi edges, fails the run. An edge at the release
instant counts as the first.

The AXI read's register stage (TXC Interface Specification, section 8.1) has
assertions of its own: ``s_axi_rvalid`` and ``s_axi_arready`` are low in the
cycle after a read's acceptance and ``s_axi_rvalid`` is high in the cycle after
that. The read task changes ``s_axi_araddr`` once its read is accepted, so a
register file that read through the port's address would return the wrong
register. A copy of the RTL with the former one-cycle read fails all 12 runs
on the assertions, and a copy that reads through the port's address after
acceptance fails all 12 with read mismatches (``signoff run --only
lock,design,bench``, the first with commit 02e6aa6's bench, the second with
the changed read task).

3.5 Timing Rules
----------------

Cases follow the rules below, so that the model and the RTL agree without the
model counting core cycles. The model checks each of them.

* Every time-sensitive command is anchored with a WAIT. Offsets of 0 to 100
  clk_pix cycles after a strobe race with the core's line start and are not
  used.
* The walk of line period ``k`` runs from about offset 10 to about offset 2,000
  at rated clocks.
* A descriptor anchored inside line period ``k`` is not in time for the line
  drawn in period ``k``. Descriptors of a stream that flows without a WAIT,
  held only while the list is full, are always in time.
* A write to a shadowed register is taken at the next field strobe after its
  anchor.
* A RESET is never placed inside the 96 data words of a TILE, and a line period
  that a reset touches is not checked.
* A core RESET right after the last data word of a TILE drops that word when its
  delay is more than 0.5 ns short of one clk_core period and keeps it when the
  delay is more than 0.5 ns longer. Any other reset is placed clear of a tile
  word's write, and no pixel reset comes while a tile word waits.

4 Cases
=======

4.1 Coverage
------------

The cases are listed below with their line strobes and the design review
findings and review cases that each covers. Findings DR-09 to DR-12 concern the
floorplan, the clock tree and the cell count and are covered by flow runs.

.. table:: Bench cases

   ============  =====  ==============================================================  ======================
   Case          Lines  Function covered                                                Review
   ============  =====  ==============================================================  ======================
   workload      14     Sustained crawl and roll at rated clocks over two fields of     DR-01, DR-06
                        five lines, with H_OFFSET, V_OFFSET, CONTROL and colors
                        changed every field, lists streamed one line ahead during
                        lines, tiles loaded during lines, AXI reads in every line and
                        every layer on. Ends with FIGURE 1935.
   backpressure  8      The workload scene with clk_pix at 20 ns, so that the output    DR-01
                        FIFO holds the pipeline through most of each line. Ends with
                        FIGURE 1935.
   narrow        6      Advances of 1, 4, 6, 8 and 10 pixels, a line of full stops and  DR-02
                        spaces, narrow glyphs between probe glyphs that fill their
                        tile to every border, H_OFFSET larger than the first advance
                        and end-of-line descriptors with stray style and tile bits.
                        Ends with FIGURE 1935.
   roll          48     Two stacked text rows in different styles rolled through all    DR-03, DR-04, last two
                        16 vertical phases, one phase a field with ACTIVE_LINES 1.      lines
                        Rows 31 and 0 are read with probe glyphs and tile 31, outline
                        and shadow are at their largest with a SHADOW_DX field value
                        of 3 in some fields, and text fills the last two lines of each
                        field.
   strobes       16     Four fields of two lines with a line period of 2,184 cycles,    DR-05
                        which places the 16 line strobes and the 4 field strobes at 16
                        different clk_core phases.
   long_lines    80     A list of 243 entries of 8 pixel glyphs with one spare glyph    DR-06, late lists,
                        past pixel 1,919, a list stopped after 40 entries and resumed   R4-4, R4-6
                        in the middle of the next line period, a late list of 24
                        glyphs in its own line period, and UNDERRUN read and cleared.
                        Then 34 lines without lists, whose EOLs arrive as empty
                        lists. Eight are removed around the end of a line that adds
                        its own EOL, and 28 in a burst that ends just before the
                        next line starts. That line's list follows at once and the
                        line is drawn. Three more fields follow. Line 51 underruns
                        at pixel 0 with its late list and line 52's list arriving
                        in its own period, and line 52's first tile is rewritten in
                        the rest of line 51. No word of the rewrite may wait, so the
                        LINE_CYCLES_MAX clear behind it comes before line 51 ends.
                        Lines 53 and 65 underrun at pixel 0 as well. A core reset in
                        the rest of line 53 and a pixel reset in the rest of line 65
                        are each followed by a field whose first line is drawn.
   resets        48     Core, pixel and AXI resets alone in mid-traffic and all three   DR-07, resets and
                        together, each at its minimum length, with a LOAD in the first  field sync
                        cycle after the core reset and an AXI read in the first cycle
                        after the AXI reset. A field drawn with the reset advance
                        table, descriptors dropped until the field mark, and correct
                        lines after each resync. A sweep of 24 core and pixel resets
                        at start offsets 1.7 ns apart, eight of them in the FIFO
                        transfer of a keyed line and the others during the recovery
                        that follows.
   loads         30     A zero advance drawn as one pixel, tile and advance loads       DR-08, tile loads
                        during lines to tiles not in use, a marked replacement of a     overtaking descriptors,
                        tile and its advance used by queued lists, and a tile that      RF-1,
                        every glyph of a line uses rewritten while that line reads it.  R3-1 to R3-4
                        After a line has reached its EOL early, the rows that it
                        reads of the first tile of the waiting next list are
                        rewritten, which must not be held. FIELD_COUNT, read behind
                        those loads, shows that none was held to the end of the line.
                        A sweep of ten tile rewrites whose first word in the line's
                        rows, which the last pixels of the tile's run read, is taken
                        from seven cycles before to two cycles after the end of that
                        read, so that its write waits from six cycles down to none.
                        A tile's last word that waits in the write register while
                        the next list passes behind it. A core reset asserted right
                        after the last word of a tile drops that word, which the next
                        field shows. In a fifth field a line reads rows 12 and 13 of a
                        480-pixel run of one tile, which is rewritten from row 13 on
                        in mid-run, so that the write waits for the lower row alone.
   axi           10     Reset values, read-back of every RW register, bits outside the
                        fields, read-only and unmapped addresses, address bits [1:0],
                        W1C on STATUS, LINE_CYCLES_MAX clear, TRACKING, and
                        configuration written in mid-line and mid-field, which takes
                        effect with the next field. Byte strobes on every lane of
                        CONTROL, ACTIVE_LINES, H_OFFSET, V_OFFSET and every style
                        color, each write read back, a W1C write without lane 0 and
                        a LINE_CYCLES_MAX clear by lane 3 alone.
   styles        12     Solid cells in alternating styles with one pixel gaps, which    DR-03, edge and shadow
                        tie the columns either side, cells of 22.5 pixels, mixed        colors
                        glyphs and a shadow of two pixels, so that edge, outline and
                        shadow reach into cells of other styles. A second field reads
                        solid cells 40 pixels apart from row 26 to row 29, so that the
                        shadow alone keys the pixel two to the right of and below each
                        cell's last ink pixel, in shadow colors of alpha 128, 64, 213
                        and 71 with Cb and Cr bytes of 0x7F, 0x7E, 0x7D and 0x77. In
                        the row below each cell the edge lies at full coverage with no
                        face over it, in edge colors of alpha 8, 58, 143 and 251 with
                        Y bytes of 0xFF, 0x05, 0x5A and 0x30.
   fifo_empty    3      One field of solid cells with clk_pix at 12.03 ns, faster than  FIFO empty in mid-line
                        clk_core, so that the output FIFO runs empty near the end of
                        every line and keyed words are left in it when the last window
                        closes. They must not be output after that window. STATUS,
                        read in the keyed line, shows no late line. Ends with FIGURE
                        1935.
   next_glyph    6      A line that reads rows 12 and 13 draws 14 pairs of a one-pixel  R3-2
                        hairline and a 24-pixel tile over pixels 0 to 349, so that the
                        tile is the next glyph at every hairline, while the tile's
                        rows 12 to 31 are rewritten. The first write to those rows
                        must wait until pixel 350. A hold on the current glyph's tile
                        alone writes words at the edge that reads them, which the
                        glyph bank assertion reports. Ends with FIGURE 1935.
   ============  =====  ==============================================================  ======================

The cases hold 281 line strobes in all.

The bench of the tracking revision (``eco/design.json``) runs on the patched
RTL. It runs eight of the cases above unchanged, which leave ``TRACKING`` at 0,
and the four runs listed below, which are runs of the tracking revision alone.
tracking_workload, tracking_resets and tracking_axi take the place of workload,
resets and axi. The expected outputs of the four runs come from the model's
tracking revision. The sign-off command allows at most twelve runs in a bench,
so next_glyph is not among them. The patch leaves the load unit and the glyph
banks as they are, and the patched RTL passes next_glyph when it is added to
the tracking bench as a thirteenth run.

.. table:: Bench cases of the tracking revision

   =================  =====  ==========================================================  ==================
   Case               Lines  Function covered                                            Review
   =================  =====  ==========================================================  ==================
   tracking           76     Every tracking value from -8 to +7, one a field, over 19    ECO-1 to ECO-8,
                             fields of four lines with two output lines each, on narrow  ECO-13
                             and wide glyphs. On output lines, sums at or below 0, sums
                             of exactly 16 and sums of 17 to 31, an ADVANCE word of 0,
                             and stored advances of 399, 400, 415, 496 and 499 at the
                             upper clamp. Each field's tracking is written in the
                             previous field, in mid-line (odd fields) or after its last
                             line once the field's first glyphs are prefetched (even
                             fields), and read back. Ends with FIGURE 1935.
   tracking_workload  14     Sustained crawl and roll at rated clocks over two fields    ECO-7
                             of five lines with tracking -1 and then +2. The second
                             field's TRACKING, H_OFFSET, V_OFFSET and CONTROL are
                             written in mid-line, its colors in the next line, and its
                             glyphs are loaded during lines. STATUS, FIELD_COUNT and
                             LINE_CYCLES are read in every line. Ends with FIGURE 1935.
   tracking_resets    48     The resets case with TRACKING at +3. A core reset and a     ECO-10 to ECO-13
                             pixel reset each keep the register, and the next drawn
                             field uses +3. An AXI reset in mid-line clears it while
                             the line in progress keeps +3, and -2 written after it
                             draws the next field. After all three resets together, +7
                             written after them draws the next field. TRACKING is also
                             written in every field of the reset sweep, but only the
                             last value, +2, reaches a keyed line that is checked.
   tracking_axi       10     The axi case with TRACKING as a register: reset value 0,    tracking register
                             bits [31:4] that read 0, each byte lane alone and then the
                             other three with each write read back, and -1 written in
                             mid-field, which takes effect with the second field.
   =================  =====  ==========================================================  ==================

The tracking runs hold 148 line strobes.

4.2 Font
--------

The generator draws its own font of 32 tiles from anti-aliased vector shapes,
sampled four by four in each pixel. Every glyph keeps its ink within columns 1
to 22 of its cell and tile rows 2 to 27, as the font package does. Tile 0 is a
probe glyph that fills its tile to every border and is exempt from that rule,
so that a sample read from a wrong row, column or tile shows in the output.
Tile 28 is a hairline drawn at an advance of one pixel, tile 30 is loaded with
an advance of 0 and tile 31 is a capital M.

4.3 Generation
--------------

``python3 model/make_cases.py`` regenerates every case, and ``--case NAME``
regenerates one. The generator is deterministic. It checks the expected values
that a case states for its AXI reads against the model and prints one line for
each case with the measured counts that show what the case exercises. The whole
set is generated in a few seconds. ``python3 model/make_tracking_cases.py``
(``make eco-cases``) does the same for the runs of the tracking revision.

5 Findings
==========

5.1 Descriptor Depth 64
-----------------------

The bench at ``DESCRIPTOR_DEPTH`` 64 (``make bench-depths``) failed one read in
the ``axi`` case until the walker change described below. ``LINE_CYCLES_MAX``,
read near offset 1,030 of line period 2, was 0 where the model gives 1,935. The
cause lay in the walker, not in the case or the model. Line 1 of the case
underruns at pixel 0, because its list of 147 entries arrives in its own line
period. Section 5.3 of the TXC Interface Specification then adds that list to
the discard count and removes its entries during the rest of the line. The
walker added the discard only at the end of the line and kept the late entries
in the list until then. At depth 64 they filled the list's 128 entries, so the
load stream was held from offset 420 of line period 1 to the end of line 1. The
AXI commands behind the held LOAD started late with it, and the write that
clears ``LINE_CYCLES_MAX`` came after line 1 was counted instead of before. At
depth 128 the late list fitted and the read passed, but the stream was still
held from offset 1,103 to offset 1,959 of that period, which no case checks.

The walker now adds the line's own list to the discard count at the underrun,
empties its prefetch slots and fetches nothing until the line ends, so the late
entries are removed as they arrive. The bench runs of the changed RTL are
listed below. Every run passed and printed ``FIGURE line_cycles 1935``.

.. table:: Bench runs of the changed walker

   =====  =====================================  ===========
   Depth  Run                                    Runs passed
   =====  =====================================  ===========
   64     ``make bench-depths``                  12 of 12
   96     ``make bench-depths``                  11 of 11
   128    sign-off bench (``make bench``)        12 of 12
   =====  =====================================  ===========

The runs at depths 64 and 128 include next_glyph. The run at depth 96 was made
before that case was added. A copy of the RTL without the write hold's
next-glyph term passes the other eleven runs of the sign-off bench and fails
next_glyph, which the glyph bank assertion stops at bank 0, address 326.

A probe of ``ld_valid`` and ``ld_ready`` outside the bench shows that at depth
128 the stream is no longer held in line period 1. At depth 64 it is held from
offset 1,117 to 1,959 of that period, but by line 2's list of 147 entries, which
is sent from offset 1,000 one line ahead and fills the 128 entries before line 2
starts. Every later line of the case shows the same hold of a full list at this
depth, and the model allows for it. Coverage with all twelve cases (99.58% of
lines, 96.76% of branches, the same as without next_glyph) and the mutant run
with the first eleven (29 of 30, and 19 of 20 in control logic) pass on the
changed RTL.

5.2 Mutant Survivors
--------------------

The mutant run with all twelve bench runs catches 30 of 30 mutants drawn over
all modules, with 3 more proved equivalent and redrawn, and 19 of 20 in control
logic, with 1 more set aside. The three mutants listed below survived earlier
runs. The first keyer mutant survived until the styles case had its second
field, and the second until that field had edge colors of its own. Both keyer
mutants are now caught by that field, and the aligner mutant is the one
survivor.

.. table:: Mutant survivors

   =======  ===========================================  =================================
   Draw     Mutant                                       Outcome
   =======  ===========================================  =================================
   control  ``u_align.read_first`` with its reset        Survives, since no output can
            removed (``rtl/txc_aligner.sv`` line 53)     differ in functional operation
   all      One inverted group propagate in the keyer's  Caught by the styles case
            carry tree (``rtl/txc_keyer.sv`` line 232),
            in the sum that gives
            ``chroma_after_shadow``
   all      The generate of bit 5 inverted where the     Caught by the styles case
            first stage of the keyer's carry tree forms
            the group generate of bit 6
            (``rtl/txc_keyer.sv`` line 232), in the sum
            that gives ``edge_luma_term``
   =======  ===========================================  =================================

No output can differ under the aligner mutant in functional operation
(``test_mode`` and ``scan_en`` at 0), so no test can catch it.

The mutated flag differs from the original only from an assertion of the line
side's reset (the core or the pixel reset) until the next rising edge of the
aligner's gated clock. That reset sets every copy of the advance register to 1,
which opens the aligner's clock gate from the next low phase of clk_core. The
line side's reset is released only by clk_core flip-flops, the core reset's
two-stage synchronizer and the pixel reset's synchronizer into the core, so it
always spans at least one rising clk_core edge after that low phase. At that
edge the flag takes ``pixel_first``, which the walker holds at 0 in reset, and
from then on it equals the original. Until that edge its only load,
``window_first``, is held in reset as well, so the difference never reaches a
flip-flop out of reset.

A simulation outside the bench asserted the core reset 10 times and the pixel
reset 10 times while the flag was 1, in the roll, strobes, workload and
backpressure cases. The outputs were the same at every clk_pix edge with and
without the mutant.

The first keyer mutant acts in ``prefix_sum``, where the stage of distance 4
forms the group generate of bit 8 of the sum that resolves the shadow's
premultiplied chroma. That stage takes the inverse of the group propagate of
bits 8 to 5, so a carry generated in bits 4 to 1 passes into the group generate
of bit 8 when bits 8 to 5 do not all propagate it, and is stopped when they do.
The sum's inputs are the carry-save rows of ``m(a, c)``, for the shadow chroma
alpha ``a`` and the offset chroma ``c``, eight bits each. A bit-level model of
the keyer's product and sum functions, evaluated outside the bench for all
65,536 pairs, gives a different ``chroma_after_shadow`` for 19 of them, each by
2, for example ``a`` = 128 with ``c`` = 0xFF (a Cb or Cr byte of 0x7F) and
``a`` = 1 with ``c`` = 0x80. A shadow pixel at full coverage has the color's
alpha as ``a``, so every such pair is reachable. Where the shadow has no
outline, edge or face over it, each later layer passes the value unchanged,
since ``m(255, x)`` is ``x``, and the output chroma differs by 2. No shadow
color of the two palettes that the other cases use gives one of those pairs at
any coverage.

The second field of the styles case sets the shadow colors of the four styles
to four of those pairs, alphas of 128, 64, 213 and 71 with Cb and Cr bytes of
0x7F, 0x7E, 0x7D and 0x77. Its solid cells are read down to two rows below
their last ink row, so its last keyed line has 48 pixels at which the shadow
alone is keyed at full coverage, and the case generator checks their keys.
Under the mutant the styles run fails with 744 mismatched words, all in the
last two keyed lines of that field. They are the chroma words of the 48 corner
pixels and of the odd pixels after them, which carry their Cr, 528 words at
which the outline lies over the shadow at a weight that leaves the difference
in the output, and 120 words at which the edge of style 2 (alpha 143) lies
over both. The bit-level model, carried through the later layers of the
reference model, predicts the same 744 words. Before the field had edge colors
of its own, the run failed with the first 624 of these.

The second keyer mutant acts in the same function, in the sum that resolves the
edge's premultiplied luma ``edge_luma_term``. Its first stage forms the group
generate of bits 6 and 5 from the inverse of the generate of bit 5. Where bit 6
propagates, the carry out of bit 6 is then inverted, unless bit 5 propagates a
carry that reaches it, and so is the carry out of each higher even bit ``k``
for which bits 7 to ``k`` all propagate. The carries out of the odd bits are
formed without that group generate and are not changed. The sum's inputs are
the carry-save rows of ``m(a, y)``, for the edge alpha ``a`` and the edge luma
``y`` (the Y byte less 16, in nine bits). The bit-level model, evaluated for
all 65,536 pairs of alpha and Y byte, gives a different ``edge_luma_term`` for
54 of them, which are listed below with the mutant's value less the original.

.. table:: Edge luma term differences

   ==========  =====  ==================================================================
   Difference  Pairs  Alpha and Y byte
   ==========  =====  ==================================================================
   +2          12     2 0xCF, 14 0xBD, 23 0xD2, 46 0x71, 74 0x9F, 82 0x02, 97 0x3E,
                      143 0x5A, 164 0x09, 173 0x1E, 191 0x12, 194 0x27
   -2          21     4 0xEF, 22 0xF2, 44 0x81, 47 0xFC, 58 0x05, 59 0xCC, 62 0xA2,
                      67 0xD4, 73 0x8C, 94 0x86, 98 0x96, 113 0x3C, 118 0x6E, 124 0x59,
                      134 0x72, 146 0x4E, 188 0x4B, 196 0x53, 223 0x14, 226 0x26,
                      236 0x3F
   +6          11     8 0xFF, 28 0xE6, 56 0x7B, 61 0xF8, 107 0x48, 116 0x8A, 122 0x84,
                      214 0x2C, 232 0x4D, 239 0x18, 244 0x4A
   -10         9      19 0xE0, 26 0xA8, 38 0x78, 52 0x5C, 76 0x44, 104 0x36, 152 0x2A,
                      208 0x23, 247 0x20
   +22         1      251 0x30
   ==========  =====  ==================================================================

An edge pixel at full coverage has the color's alpha as ``a``, so every such
pair is reachable. The term is added to the layers below the edge, so the
difference reaches ``luma_after_edge`` unchanged. It reaches the output luma
wherever the face's alpha is 0, and at some pixels under a face of alpha below
255. No edge color of the two palettes that the other cases use gives one of
those pairs at any coverage.

The second field of the styles case now also sets the edge colors of the four
styles to four of those pairs, alphas of 8, 58, 143 and 251 with Y bytes of
0xFF, 0x05, 0x5A and 0x30, whose terms differ by +6, -2, +2 and +22. In the
row below its cells the edge lies at full coverage over the outline and the
shadow with no face, in columns 0 to 23 of each of the 48 cells, and the case
generator checks the keys of those 1,152 pixels. Under the mutant the styles
run fails with 1,872 mismatched luma words, all in the first three keyed lines
of that field. They are the 1,152 pixels of that row, the first and last
column of every cell in the two rows above it (96 words in each line), and
264 face pixels in each of those two lines in the cells of style 3, whose face
alpha of 240 leaves part of the difference. The bit-level model, carried
through the later layers of the reference model, predicts the same 1,872
words, and none in the other eleven cases.

The runs with the changed case are listed below.

.. table:: Runs with the edge colors

   ========================================  ===========================================
   Run                                       Result
   ========================================  ===========================================
   ``signoff run --only lock,design,bench``  PASS, bench 17 of 17 items,
                                             ``bench_line_cycles`` 1935
   The same on a copy of the RTL with the    FAIL, bench 16 of 17 items, the styles run
   mutant in ``edge_luma_term`` alone        with 1,872 mismatches. The copy passes the
                                             styles case without the edge colors.
   ``signoff run --only mutants``            PASS, 30 of 30 (100 %) in all with 3 proved
                                             equivalent, 19 of 20 (95 %) in control with
                                             1 set aside
   ========================================  ===========================================
