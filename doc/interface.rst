.. ----------------------------------------------------------------------------
.. interface.rst
.. TXC ports, registers, load stream and pixel arithmetic
.. ----------------------------------------------------------------------------

===============================
TXC Interface Specification
===============================

1 Description
=============

TXC composites one crawl or roll of anti-aliased text over video for one program
output. The font DMA loads glyph tiles, per-tile advances and per-line descriptor
lists over a 32-bit valid/ready stream. A host programs colors and offsets over
AXI4-Lite. For every video line the block walks that line's descriptor list,
resamples each glyph at its subpixel offset, derives edge, outline and shadow
coverage, and sends premultiplied key and 4:2:2 fill to the mixer at a fixed
delay from the line strobe.

The block is delivered in two revisions. The tracking revision adds a signed
tracking value to the advance of every glyph (section 10). Sections 2 to 9
define the base revision, and they hold for the tracking revision wherever
section 10 does not change them.

Everything that can be observed at the ports is defined here. The reference
model (``model/txc_model.py``) follows this document exactly, and the testbench
compares the block against the model.

2 Ports
=======

The ports are listed below. Inputs are sampled and outputs change on the rising
edge of the clock given.

.. table:: Ports

   ======================  =====  =====  ==========  =========================================
   Port                    Dir    Width  Clock       Function
   ======================  =====  =====  ==========  =========================================
   clk_core                in     1                  core clock, 82.5 MHz
   clk_axi                 in     1                  register clock, 41.25 MHz, clk_core / 2
   clk_pix                 in     1                  pixel clock, 74.25 MHz, asynchronous
   rst_core_n              in     1      async       core reset, active low
   rst_axi_n               in     1      async       register reset, active low
   rst_pix_n               in     1      async       pixel reset, active low
   ld_data                 in     32     clk_core    load stream word
   ld_valid                in     1      clk_core    load stream word valid
   ld_ready                out    1      clk_core    load stream ready
   s_axi_awaddr            in     8      clk_axi     write address (byte)
   s_axi_awvalid           in     1      clk_axi     write address valid
   s_axi_awready           out    1      clk_axi     write address ready
   s_axi_wdata             in     32     clk_axi     write data
   s_axi_wstrb             in     4      clk_axi     write byte strobes
   s_axi_wvalid            in     1      clk_axi     write data valid
   s_axi_wready            out    1      clk_axi     write data ready
   s_axi_bresp             out    2      clk_axi     write response, always OKAY
   s_axi_bvalid            out    1      clk_axi     write response valid
   s_axi_bready            in     1      clk_axi     write response ready
   s_axi_araddr            in     8      clk_axi     read address (byte)
   s_axi_arvalid           in     1      clk_axi     read address valid
   s_axi_arready           out    1      clk_axi     read address ready
   s_axi_rdata             out    32     clk_axi     read data
   s_axi_rresp             out    2      clk_axi     read response, always OKAY
   s_axi_rvalid            out    1      clk_axi     read data valid
   s_axi_rready            in     1      clk_axi     read data ready
   vid_line_strobe         in     1      clk_pix     start of a video line, one cycle
   vid_field_strobe        in     1      clk_pix     start of a field, with the line strobe
   mix_key                 out    10     clk_pix     key to the mixer
   mix_fill                out    20     clk_pix     premultiplied fill, Y in [19:10], C in [9:0]
   scan_in                 in     8      shift       scan chain inputs
   scan_out                out    8      shift       scan chain outputs
   scan_en                 in     1      shift       scan shift enable
   test_mode               in     1      static      test mode (reset bypass, clock gates open)
   ======================  =====  =====  ==========  =========================================

``scan_en`` and ``test_mode`` are 0 in functional operation. ``test_mode`` is
held at 1 through a test, while ``scan_en`` changes between shift and capture
and is timed against clk_core at the shift period. Scan chains 0 to 5 are
clocked by clk_core, chain 6 by clk_axi and chain 7 by clk_pix.

3 Clocks and Resets
===================

3.1 Clocks
----------

``clk_axi`` is divided by two from ``clk_core`` outside the block, with rising
edges aligned, so every rising edge of clk_axi coincides with a rising edge of
clk_core. ``clk_pix`` is asynchronous to both.

3.2 Resets
----------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own clock domain. ``rst_core_n`` and ``rst_pix_n`` are
also synchronized into each other's domain. The effect of each reset is
listed below.

.. table:: Reset effects

   ============  =============================================================  ==============================
   Reset         Cleared                                                        Kept
   ============  =============================================================  ==============================
   rst_core_n    descriptor list, walker, prefetch, discard count, load parser  glyph cache contents,
                 and held word, tile write register (section 4.3), field sync,  AXI configuration registers
                 advance table (every entry 16), status and counters
                 (UNDERRUN, LATE_LINE and LINE_CYCLES_MAX included), FIFO
                 write side, line sequencing. The pixel side clears its FIFO
                 read side and sends the transparent pixel.
   rst_pix_n     strobe capture, FIFO read side, output registers (transparent  load parser, tile write
                 pixel). In the core: descriptor list, walker, prefetch,        register, advance table,
                 discard count, field sync, FIFO write side, line sequencing,   other status and counters,
                 RUNNING.                                                       glyph cache, AXI registers
   rst_axi_n     every AXI register to its reset value, AXI handshake state.    everything in the core and
                                                                                pixel domains
   ============  =============================================================  ==============================

While a domain is in reset its ports accept no transfer: ``ld_ready``,
``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low, and
``mix_key`` and ``mix_fill`` carry the transparent pixel (section 7.3).
ld_ready is also low while the pixel reset is seen in the core. The release of
each reset passes its two-stage synchronizer. The AXI4-Lite port accepts no
transfer at the first three rising edges of clk_axi after ``rst_axi_n`` rises,
and ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are high from the
fourth. The load stream accepts no word at the first three rising edges of
clk_core after ``rst_core_n`` rises. After ``rst_core_n`` rises with no pixel
reset seen in the core, ``ld_ready`` is low up to and including the fifth
rising edge of clk_core and high from the sixth, unless a word is held.

After a core reset or a pixel reset the core sends nothing to the pixel side
until the next field strobe. Every descriptor that reaches the block is
dropped until one with the field mark arrives (section 4.4), and only a field
that starts after that descriptor was accepted is drawn (section 5.1). A core
reset restarts the load stream parser, so the font DMA must be reset with the
core and resume at a word boundary. A pixel reset leaves the parser alone.

The minimum length of each reset is three cycles of the slowest clock that it
reaches plus that clock's two-stage synchronizer.

.. table:: Minimum reset lengths

   ============  ======================  ================
   Reset         Slowest clock reached   Minimum length
   ============  ======================  ================
   rst_core_n    clk_pix (13.468 ns)     80 ns
   rst_pix_n     clk_pix (13.468 ns)     80 ns
   rst_axi_n     clk_axi (24.242 ns)     150 ns
   ============  ======================  ================

4 Load Stream
=============

4.1 Handshake
-------------

A word transfers on a rising edge of clk_core at which ``ld_valid`` and
``ld_ready`` are both high. ``ld_ready`` does not depend on ``ld_valid`` or
``ld_data`` in the same cycle. It is low during reset and while the load unit
holds a word that it cannot yet take (sections 4.3 and 4.5). At most one word
is taken per cycle, and a word that is not held is taken in the cycle it
transfers.

4.2 Word formats
----------------

Bits [31:28] of every word that is not a tile data word give the opcode, as
listed below. Unlisted opcodes are accepted and ignored.

.. table:: Load stream words

   ======  ===========  ==================================================================
   Opcode  Word         Fields
   ======  ===========  ==================================================================
   0x1     TILE         [27] WAIT, [4:0] tile. The next 96 words are the tile's data.
   0x2     ADVANCE      [27] WAIT, [20:16] tile, [8:0] advance in 1/16 pixel
   0x3     DESCRIPTOR   [27] FIELD, [8] EOL, [6:5] style, [4:0] tile
   ======  ===========  ==================================================================

The 96 data words of a tile follow row by row from row 0 to row 31, with words
0, 1 and 2 of each row in turn. Word ``w`` of row ``r`` holds columns ``8w`` to
``8w + 7``, with column ``8w + i`` in bits ``[4i+3:4i]``. A sample is a 4-bit
coverage from 0 (empty) to 15 (full). Data words carry no opcode.

An advance is stored as ``max(advance, 16)``, so every glyph is at least one
pixel wide. Values above 384 (24 pixels) are allowed and give columns that read
as zero.

A descriptor with EOL set closes the line's list. Its style and tile are
ignored. A descriptor with FIELD set is the first descriptor of a field.

4.3 Glyph cache writes
----------------------

Tile data word ``w`` of row ``r`` of tile ``t`` is written to glyph bank
``3 * (r mod 2) + w`` at address ``16 * t + r / 2``. The word is taken in the
cycle it transfers and enters a write register, which writes it to the bank in
the next cycle. The walker conflicts with the word in any cycle in which it is
drawing a line (section 4.5) whose two source rows (section 6.1) include ``r``
and whose current glyph or next glyph uses tile ``t``, and the write waits
while the conflict lasts. The outcomes for a word that transfers at rising
edge ``E`` of clk_core are listed below.

.. table:: Tile data word against the walker's reads

   ==============================  ======================================================
   Cycle ending at edge ``E + 1``  Outcome
   ==============================  ======================================================
   No conflict                     Written at ``E + 1``. A glyph of tile ``t`` that
                                   becomes current after that edge reads the new word.
   Conflict                        Written at the first later edge whose cycle has no
                                   conflict. Every read up to that edge, including those
                                   in the cycle of the transfer and in the cycle that
                                   ends at ``E + 1``, returns the old word.
   ==============================  ======================================================

A word being read is therefore never corrupted. While the write waits, the
next tile data word is held in the load unit and ``ld_ready`` falls, so the
stream stops one word after the waiting one. The held word is taken in the
cycle of the write, and its own write follows one cycle later at the earliest.
Words that are not tile data words are not held by a waiting write.

A core reset clears the write register. A word whose write edge comes after
``rst_core_n`` is asserted is dropped, and the bank keeps its old word. This
holds for the last data word of a tile too, although the tile's transfer has
completed, so a tile whose last word may be in flight at a core reset must be
sent again. A pixel reset leaves the register alone, and a waiting write is
made once the reset has stopped the walker.

An ADVANCE word without WAIT is written in the cycle it is taken. A glyph whose
advance was fetched before the write keeps the old advance.

4.4 Descriptors and field sync
------------------------------

Descriptors enter the descriptor list, which holds ``2 * DESCRIPTOR_DEPTH``
entries in two buffers used in turn. A descriptor is held while the list is
full. The walker frees entries as it fetches them. Besides the list, the walker
holds up to three descriptors that it has fetched ahead (its fetch, second and
next slots). It fetches none past the EOL of the line in progress or, between
lines, past the EOL of the next line. With no line drawn the block therefore
accepts ``2 * DESCRIPTOR_DEPTH`` descriptors plus up to three before it holds
the next.

After a core reset or a pixel reset the load unit drops every descriptor until
one with FIELD set. That descriptor and all after it enter the list. The
dropped descriptors still transfer on the stream. ``STATUS.SYNCED`` is 1 from
the cycle after the FIELD descriptor enters the list until the next reset. In
normal operation FIELD is ignored.

A descriptor that is held because the list is full when a pixel reset comes is
treated as one that arrives after the reset. A held FIELD descriptor enters the
list and sets ``STATUS.SYNCED``, and any other held descriptor is dropped.

4.5 Wait mark
-------------

A TILE or ADVANCE word with WAIT set is held until every descriptor accepted
before it has been drawn. That is the first cycle in which the descriptor list
is empty, the walker holds no prefetched descriptor and no line is being drawn.
A held TILE header also holds its 96 data words. Because the stream is in
order, nothing behind a held word is accepted, so a marked load that replaces a
tile still in use never changes a line whose list came before it.

A drawn line is being drawn from its line start up to and including the
walker's last cycle of the line. That is the 1,922nd advancing cycle counted
from the one in which the walker forms the address of pixel 0, because the walk
covers pixels 0 to 1,919 and the two look-ahead slots of section 5.3. This
holds also after the line has reached its EOL or has underrun, so a marked word
behind a short list is released only at the end of the walk.

The lists behind a marked load arrive only after it. A marked load that is
longer than the gap between the end of one line and the start of the next
(about 250 core cycles at 1080i timing) therefore makes the next line
underrun. The font DMA sends larger marked loads during blanking lines.

5 Lines and Fields
==================

5.1 Line sequencing
-------------------

Each line strobe starts a line period. A line strobe with the field strobe
starts line period 0 of a field, and each later line strobe adds one. Once the
core has seen its first field strobe after a reset, every line period produces
exactly 1,920 output words, and the words of line period ``p`` are the
composited output line ``y = p - 2``.

At each field strobe the core copies the configuration registers (section 8)
into its shadow registers, and the field is drawn only if ``STATUS.SYNCED`` is
1 at that moment. ``N`` below is the shadowed ``ACTIVE_LINES``.

In a drawn field the walker draws one descriptor list in each line period ``p``
from 0 to ``N + 1``, so a field consumes ``N + 2`` lists. The last two lists
belong to lines ``N`` and ``N + 1``, which are never output but feed the
dilation window of lines ``N - 2`` and ``N - 1``. Line periods after ``N + 1``
draw nothing and consume no list. In a field that is not drawn every line
period draws nothing and no list is consumed.

A field must have at least ``N + 2`` line periods. Otherwise the lists that
were not drawn stay queued and displace the following fields until a reset.

5.2 The descriptor list of a line
---------------------------------

A line's list is its glyph descriptors, left to right, followed by its EOL
descriptor. A list may hold any number of glyphs, since the list is refilled
while the line is drawn. A line's list may not start before the previous line's
EOL has been accepted.

5.3 Underrun and discard
------------------------

The walker never waits for a descriptor. If it needs the next descriptor for
one of pixels 0 to 1,919 and the list holds none, the line underruns. The two
look-ahead slots after pixel 1,919 need no descriptor. The rest of the line is transparent, and
``STATUS.UNDERRUN`` is set. A line also underruns from pixel 0 when its list
has not started to arrive at the line's start, or when discards are pending then.

Every line removes its own list from the stream, through its EOL, even if
entries arrive late. When a line underruns, or when it ends before the walker
has fetched its EOL (for example because the glyphs reach past pixel 1,919),
one EOL is added to the discard count. An underrun adds none if the walker has
already taken the line's EOL from the list into its look-ahead, since the
line's list is then out of the stream and the walker drops the entries that it
holds. While the walker is not drawing from the
list (between lines, and for the rest of a line after it underran) and the
discard count is not zero, it removes one entry per cycle and
lowers the count at each EOL. Only the late line and, if its entries are still
missing when the next line starts, that next line are damaged.

6 Pixel Arithmetic
==================

6.1 Line position
-----------------

Output pixel ``x`` (0 to 1,919) of walker line ``p`` has a horizontal source
position and a vertical source position, both in 1/16 pixel. All values below
are integers, ``>>`` is an arithmetic shift (floor division by a power of two)
and ``&`` a bitwise AND.

The vertical position is ``v = (V_OFFSET + 16 * p) mod 512``. The line reads
source rows ``r = v >> 4`` and ``r + 1`` of each glyph's tile, with vertical
phase ``pv = v & 15``.

6.2 Glyph walk
--------------

Let ``g(x)`` be the glyph of pixel ``x`` and ``u(x)`` its position inside that
glyph's cell, in 1/16 pixel. The first entry of the list is ``g(0)`` and
``u(0) = H_OFFSET``. For each following pixel, with ``t = u(x) + 16``::

   if t >= advance(g(x)):  g(x+1) = next entry,  u(x+1) = t - advance(g(x))
   else:                   g(x+1) = g(x),        u(x+1) = t

Because every advance is at least 16, one step passes at most one glyph end.
When ``g(x)`` is the EOL entry, pixel ``x`` and every later pixel of the line
are transparent and the walk stops. ``H_OFFSET`` should be less than the first
glyph's advance. Larger values still follow the rule above. In the tracking
revision the walk uses the tracked advance of section 10.3 as ``advance(g)``.

6.3 Sample window
-----------------

Pixel ``x`` of glyph ``g`` with tile ``T`` uses column ``c = u >> 4`` and
horizontal phase ``ph = u & 15``. Its window is columns ``c - 1`` to ``c + 2``
of rows ``r`` and ``r + 1`` of tile ``T`` alone. A sample whose column lies
outside 0 to 23 or whose row lies outside 0 to 31 reads as 0. It never reads
another tile.

6.4 Resampler
-------------

Each row of the window is filtered with the horizontal taps of phase ``ph``
from the table below, and the two row sums are blended by ``pv``::

   h(row) = sum over k = 0..3 of H[ph][k] * s(row, c - 1 + k)
   v      = (16 - pv) * h(r) + pv * h(r + 1)
   cov    = clamp((v + 512) >> 10, 0, 15)

The horizontal taps are a Catmull-Rom cubic scaled to a sum of 64. They are
listed below.

.. table:: Horizontal taps H[ph][0..3]

   ====  ====  ====  ====  ====
   ph    k=0   k=1   k=2   k=3
   ====  ====  ====  ====  ====
   0       0    64     0     0
   1      -2    63     3     0
   2      -3    62     6    -1
   3      -4    59    10    -1
   4      -4    56    14    -2
   5      -5    51    20    -2
   6      -5    47    25    -3
   7      -4    41    30    -3
   8      -4    36    36    -4
   9      -3    30    41    -4
   10     -3    25    47    -5
   11     -2    20    51    -5
   12     -2    14    56    -4
   13     -1    10    59    -4
   14     -1     6    62    -3
   15      0     3    63    -2
   ====  ====  ====  ====  ====

A transparent pixel (EOL reached, underrun, a line that draws nothing) has
coverage 0 and style 0.

6.5 Coverage window
-------------------

Output line ``y`` (line period ``y + 2``) is formed from the coverage of walker
lines ``y - 2`` to ``y + 2``. ``C(dx, dy)`` is the coverage at column ``x + dx``
of walker line ``y + dy``. It is 0 for a column outside 0 to 1,919, for a line
before line 0 of the current field, and for a line that drew nothing.
``S(dx)`` is the style of column ``x + dx`` of walker line ``y + 2``, and is 0
outside 0 to 1,919.

6.6 Layers
----------

Four layers are formed for each output pixel, as listed below. ``SHADOW_DX``
and ``SHADOW_DY`` are 0, 1 or 2 (a field value of 3 acts as 2).

.. table:: Layers

   ========  ==============================================================  ====================
   Layer     Coverage                                                        Style
   ========  ==============================================================  ====================
   face      ``C(0, 0)``                                                     ``S(0)``
   edge      maximum of ``C(dx, dy)`` over ``|dx| <= 1`` and ``|dy| <= 1``   winning column
   outline   maximum over ``|dx| <= 2``, ``|dy| <= 2``, less the four        winning column
             corners ``|dx| = |dy| = 2``
   shadow    ``C(-SHADOW_DX, -SHADOW_DY)``                                   ``S(-SHADOW_DX)``
   ========  ==============================================================  ====================

The winning column of a maximum is the column ``dx`` whose samples reach the
maximum. Among several, the nearest to ``dx = 0`` wins, and of two equally near
the left one (the order of preference is 0, -1, +1, -2, +2). A layer with
coverage 0 contributes nothing, whatever its style.

6.7 Keyer
---------

Each style ``s`` (0 to 3) has one color register per layer ``l`` with alpha
``A``, and ``Y``, ``Cb``, ``Cr`` (section 8). The layers are composited back to
front, shadow, outline, edge and face, in premultiplied form. With
``m(a, b) = (t + (t >> 8)) >> 8`` and ``t = a * b + 128`` (``a`` unsigned,
``b`` signed). For ``b >= 0`` this is ``a * b / 255`` rounded, and for negative
``b`` it can differ from that by one. The formula as written is the
definition::

   K = 0;  PY = 0;  PB = 0;  PR = 0
   for layer in shadow, outline, edge, face:
       a  = m(A, 17 * coverage)
       K  = a + m(255 - a, K)
       PY = m(a, Y - 16)  + m(255 - a, PY)
       PB = m(a, Cb - 128) + m(255 - a, PB)
       PR = m(a, Cr - 128) + m(255 - a, PR)

If ``KEY_ENABLE`` is 0, or the output line is outside 0 to ``N - 1``, the pixel
is transparent (``K = PY = PB = PR = 0``).

6.8 Output word
---------------

The output is 10-bit 4:2:2 with co-sited chroma. Even pixel ``x`` carries the Cb
of pixel ``x``, and odd pixel ``x`` carries the Cr of pixel ``x - 1``::

   mix_key        = 4 * K + (K >> 6)
   mix_fill[19:10] = clamp(64 + 4 * PY, 0, 1023)
   mix_fill[9:0]   = clamp(512 + 4 * PB, 0, 1023)     (even x)
                   = clamp(512 + 4 * PR(x - 1), 0, 1023)   (odd x)

The transparent pixel is ``mix_key = 0``, ``mix_fill = {10'd64, 10'd512}``.

7 Video Timing
==============

7.1 Strobes
-----------

``vid_line_strobe`` is high for one clk_pix cycle at the start of each line.
``vid_field_strobe`` is high in the same cycle as the line strobe of line
period 0 of a field. A field strobe without a line strobe is ignored. Line
strobes must be at least 2,100 clk_pix cycles apart (1080i has 2,200). Each
line strobe crosses to the core as one toggle, with the field flag held stable
beside it until the next line strobe, so the two strobes can never be seen
apart.

7.2 Key timing
--------------

Let ``E`` be the clk_pix edge at which ``vid_line_strobe`` is sampled high. At
edge ``E + 64``, if the output FIFO holds at least one word as seen by the
pixel side, the line is output, and after edge ``E + 64 + x`` (``x`` = 0 to
1,919) ``mix_key`` and ``mix_fill`` carry output pixel ``x`` of the line. At all
other times, and for a line that is not output, they carry the transparent
pixel. In supported operation the FIFO is never empty at ``E + 64`` once the
core runs.

7.3 Output FIFO
---------------

The FIFO holds 16 words. The core pipeline advances only while the FIFO is not
almost full, and every stage holds while it waits, so no word is ever dropped.
An empty FIFO in the middle of a line gives the transparent pixel and the read
side does not advance. This does not happen in supported operation.

7.4 Latency and throughput
--------------------------

The core pipeline is 16 advancing core cycles long, from the cycle in which the
walker forms pixel ``x``'s glyph bank address to the cycle that writes output
pixel ``x`` into the FIFO, for the output line two lines earlier. A line takes
1,935 advancing core cycles from the walker's address of pixel 0 to the FIFO
write of pixel 1,919. ``LINE_CYCLES`` reports this count for each line, less
the cycles in which the pipeline held for the FIFO. It is updated in the cycle
of that FIFO write, for every line period, drawn or not.

8 Registers
===========

8.1 Access
----------

Once the AXI reset has been released (section 3.2), ``s_axi_awready`` is high
while no write response is waiting and no write address is held, and
``s_axi_wready`` while no write response is waiting and no write data are
held. The address and data handshakes complete independently, each at a rising
edge of clk_axi at which its valid and ready are both high. The half that
arrives first is held. The write takes effect at the edge at which the other
half arrives, or at which both arrive together. At that edge the register takes
the bytes that ``s_axi_wstrb`` selects and ``s_axi_bvalid`` rises. It falls at
the edge at which ``s_axi_bready`` is high.

A read is accepted at a rising edge at which ``s_axi_arvalid`` and
``s_axi_arready`` are high. At that edge the block registers the read address
and ``s_axi_arready`` falls. ``s_axi_rvalid`` rises at the next rising edge
with ``s_axi_rdata`` holding the register's value as it stood just after the
edge that accepted the read. ``s_axi_rvalid`` falls at the edge at which
``s_axi_rready`` is high, and ``s_axi_arready`` is high again from then on.
``s_axi_arready`` is high whenever no read is accepted and unanswered.

Address bits [1:0] are ignored. Writes to read-only or unmapped addresses are
accepted and change nothing, and reads of unmapped addresses return 0. Both
responses are always OKAY.

8.2 Register map
----------------

The registers are listed below. Fields marked shadowed are copied into the core
at each field strobe and take effect with the next field. A write in mid-line
or mid-field therefore changes nothing until the next field.

.. table:: Register map

   =======  =================  ======  ==============  ===============================================
   Offset   Name               Access  Reset           Fields
   =======  =================  ======  ==============  ===============================================
   0x00     ID                 RO      0x5458_4301     block identifier and revision
   0x04     CONTROL            RW      0x0000_0000     [0] KEY_ENABLE, [5:4] SHADOW_DX, [9:8]
                                                       SHADOW_DY; shadowed
   0x08     ACTIVE_LINES       RW      0x0000_021C     [9:0] output lines per field (540); shadowed
   0x0C     H_OFFSET           RW      0x0000_0000     [8:0] crawl position, 1/16 pixel; shadowed
   0x10     V_OFFSET           RW      0x0000_0000     [8:0] roll position, 1/16 line; shadowed
   0x14     TRACKING           RO      0x0000_0000     reserved in the base revision, reads 0. RW in
                                                       the tracking revision (section 10.1)
   0x18     STATUS             mixed   0x0000_0000     [0] UNDERRUN (W1C), [1] LATE_LINE (W1C),
                                                       [8] SYNCED (RO), [9] RUNNING (RO)
   0x1C     LINE_CYCLES        RO      0x0000_0000     [11:0] count of the last completed line
   0x20     LINE_CYCLES_MAX    RW      0x0000_0000     [11:0] largest count; any write clears it,
                                                       whatever ``s_axi_wstrb``
   0x24     FIELD_COUNT        RO      0x0000_0000     [15:0] field strobes seen by the core
   0x40     STYLE_COLOR        RW      0x0000_0000     16 registers at 0x40 + 16 s + 4 l, for style
                                                       s and layer l (0 face, 1 edge, 2 outline,
                                                       3 shadow): [31:24] A, [23:16] Y, [15:8] Cb,
                                                       [7:0] Cr; shadowed
   =======  =================  ======  ==============  ===============================================

Bits not listed read as 0. ``UNDERRUN`` is set when a line underruns
(section 5.3). ``LATE_LINE`` is set when a line strobe reaches the core while
the previous line is still in the pipeline. That strobe is ignored. A W1C bit is
cleared by writing 1 to it, and an event in the same clk_axi cycle as the clear
keeps the bit set. ``RUNNING`` is 1 from the first field strobe after a core or pixel reset and
is cleared by either reset. ``UNDERRUN``, ``LATE_LINE`` and ``LINE_CYCLES_MAX``
are held in the register block, so an AXI reset clears them as well.
``LINE_CYCLES``, ``FIELD_COUNT``, ``SYNCED`` and ``RUNNING`` live in the core
and an AXI reset leaves them as they are.
``LINE_CYCLES``, ``LINE_CYCLES_MAX`` and ``FIELD_COUNT`` are cleared by a core
reset, and a line that completes in the same clk_axi cycle as a write to
``LINE_CYCLES_MAX`` is counted after the clear.

9 Concurrent Requests
=====================

The outcome wherever two requests can meet on one address or resource is
listed below.

.. table:: Concurrent requests

   ==========================================  ==========================================================
   Requests                                    Outcome
   ==========================================  ==========================================================
   AXI read and write of one register at one   The read returns every write that took effect up to and
   edge                                        including the edge that accepted the read, and none
                                               after it (section 8.1).
   Tile data write to a word that the walker   The write waits while the conflict lasts, and the next
   reads                                       data word waits behind it (section 4.3). The read returns
                                               the old word.
   Core reset before a tile word is written    The word is dropped, and the bank keeps the old word
                                               (section 4.3).
   ADVANCE write and prefetch of that tile's   The prefetch takes the old advance.
   advance in one cycle
   Descriptor refill and walker fetch          Independent. The list frees an entry in the cycle the
                                               walker fetches it, and a held descriptor enters in the
                                               next cycle.
   Descriptor missing when needed              Underrun (section 5.3). The walker never stalls.
   Marked TILE or ADVANCE with queued lists    Held until the queued lists are drawn (section 4.5).
   Configuration write during a line or field  Taken at the next field strobe.
   Configuration write and field strobe in     The order is free. The write takes effect in this field
   the same cycle                              or the next.
   Line strobe and field strobe together       One event, line period 0 of a new field.
   Line strobe while the previous line is      Ignored, and ``LATE_LINE`` is set.
   still in the core pipeline
   W1C clear and a new status event            The bit stays set.
   FIFO almost full                            The core pipeline holds, nothing is lost.
   FIFO empty at a pop                         Transparent pixel, the read side does not advance.
   Core or pixel reset during a line           The line is lost. Lines are transparent until the first
                                               drawn field after the reset (section 3.2).
   AXI reset during a transfer                 The transfer is dropped with no response.
   ==========================================  ==========================================================

10 Tracking Revision
====================

The tracking revision adds a signed tracking value, in whole pixels, to the
advance of every glyph in the glyph walk. It differs from the base revision in
register 0x14 and in the advance that the walk uses, both given in this
section. With ``TRACKING`` at 0 every output of the tracking revision equals
that of the base revision.

10.1 Register
-------------

In the tracking revision register 0x14 holds the field listed below.

.. table:: Tracking register

   =======  ========  ======  ===========  ==============================================
   Offset   Name      Access  Reset        Fields
   =======  ========  ======  ===========  ==============================================
   0x14     TRACKING  RW      0x0000_0000  [3:0] tracking in whole pixels, two's
                                           complement (-8 to +7); shadowed
   =======  ========  ======  ===========  ==============================================

The field lies in byte lane 0, so only a write with ``s_axi_wstrb[0]`` high
changes it. A read returns the field in bits [3:0] and 0 in bits [31:4], so a
tracking of -1 reads back as 0x0000_000F. ``ID`` is the same in both revisions.
A non-zero value written to 0x14 reads back in the tracking revision and reads
as 0 in the base revision.

10.2 Shadowing
--------------

``TRACKING`` is shadowed (section 8.2). The core copies the register at each
field strobe, and the walk uses that copy for every glyph of the field. A write
in mid-line or mid-field therefore changes nothing until the next field strobe.
For a write in the same cycle as a field strobe the order is free, and the
value takes effect in this field or the next (section 9). The copy also applies
to glyphs that the walker fetched before the strobe. This happens to the first
glyphs of a field's first line whenever that list arrives before the strobe.

10.3 Tracked advance
--------------------

The walk of section 6.2 uses the tracked advance in place of ``advance(g)``.
``A`` is the stored advance of the glyph's tile, which is at least 16
(section 4.2), and ``T`` is the core's copy of the tracking in whole pixels.
Both advances are in 1/16 pixel::

   tracked(g) = min(max(A + 16 * T, 16), 511)

A sum at or below 16, zero and negative sums included, gives 16, so every glyph
is still at least one pixel wide and one step of the walk passes at most one
glyph end. The upper limit keeps the tracked advance within nine bits. It acts
only on stored advances of 400 and above, since 399 with +7 gives 511 exactly.
``H_OFFSET`` should be less than the first glyph's tracked advance.

Some tracked advances are listed below.

.. table:: Tracked advances

   ====================  ===============  ========  ===============
   ADVANCE word          Stored advance   Tracking  Tracked advance
   ====================  ===============  ========  ===============
   0                     16               +7        128
   16                    16               -8        16 (sum -112)
   80                    80               -4        16
   104                   104              -5        24
   399                   399              +7        511
   400                   400              +7        511 (sum 512)
   496                   496              +1        511 (sum 512)
   ====================  ===============  ========  ===============

10.4 Resets
-----------

The effect of each reset on ``TRACKING`` and on the core's copy is listed
below.

.. table:: Tracking resets

   ============  ==================  =====================================================
   Reset         TRACKING            Core's copy
   ============  ==================  =====================================================
   rst_axi_n     cleared to 0        Kept. The field in progress keeps its tracking, and
                                     the next field strobe copies the register.
   rst_core_n    kept                Cleared, and copied again at the next field strobe.
   rst_pix_n     kept                Cleared, and copied again at the next field strobe.
   ============  ==================  =====================================================

The cleared copy of a core or pixel reset is never used, because no field is
drawn until the next field strobe after the reset (section 3.2), and that strobe
copies the register again.
