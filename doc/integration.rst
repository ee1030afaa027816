.. ----------------------------------------------------------------------------
.. integration.rst
.. TXC hard macro data for chip integration
.. ----------------------------------------------------------------------------

===========================
TXC Integration Notes
===========================

1 Description
=============

TXC is delivered as a hard macro, cell ``txc``, in sky130 (sky130_fd_sc_hd)
with ten of the kit's SRAM macros inside. The chip carries two instances, one
for each program output. Both are placed from the same views, and the
ports of each instance are connected separately.

The block is not signed off. Its latest layout is run 73 (``make signoff``
of commit c7ff171), whose base revision ends with setup, hold, clock slew,
the project's clock skew check, port skew, load, DRC, LVS and IR drop
passing, and with 4 slew pins at ss, 2 antenna nets and the project's
floorplan check (a density window inside the block) as listed misses
(the TXC README's status); its tracking revision, laid out by the ECO on
that base in the same run, passes the same checks and keeps the 2
antenna nets and the 4 slew pins. The hand-off views below are built
from run 73's final databases, one for each revision. Every figure below
names the run that made it.
Figures that rest on the SRAMs' typical-only Liberty views are estimates
(section 9).

2 Views
=======

``make handoff`` builds the views of both revisions, each from its own
final database into a folder of its own: ``build/txc/handoff/base/`` and
``build/txc/handoff/tracking/``. A final database that is missing is built
first by the flow or by the layout ECO. ``make handoff-revision`` builds
one revision from any final database, named by ``HANDOFF_REVISION`` and
``HANDOFF_ODB``. The views of each revision are listed below.

.. table:: Hand-off views

   ============================  ==================================================
   File                          Contents
   ============================  ==================================================
   txc.gds                       layout, with the kit's cells and SRAM layouts
   txc.lef                       abstract, pins and obstructions
   txc_<corner>.lib              timing model at ss_100C_1v60, tt_025C_1v80 and
                                 ff_n40C_1v95, functional mode
   txc.v                         netlist of the final database
   txc_<corner>.spef             parasitics extracted with the kit's rules (max,
                                 nom and min) at the three corners
   txc_func.sdc, txc_shift.sdc   constraints of the functional and scan shift modes,
                                 resolved on the final database
   pin_order.txt                 edge, order, layer and centre of every signal pin,
                                 read from the database
   ============================  ==================================================

The abstract obstructs met1 to met5 over the whole block, so the chip routes
nothing across it. Each timing model is written in a run of its own and
carries the clock insertion delays as clock tree paths. It is written from
the functional constraints without their ``set_driving_cell`` lines, so no
arc counts a port's own driver (``sky130_fd_sc_hd__buf_4``, or
``clkbuf_4`` at a clock port): the chip times its real drivers once, in
its own paths. The models hold no
scan shift timing, and the constant outputs (``mix_fill[0]``, ``[1]``,
``[10]``, ``[11]``, ``s_axi_bresp``, ``s_axi_rresp``) and the unread address
bits (``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``) have no arcs. The models
list VPWR and VGND as plain input pins. The netlist keeps the filler, tap and
diode instances and has no supply connections.

Each SDC file is written by OpenSTA after it has read the project's
constraints of that mode on the final database with the parasitics of all
three corners. It sources no other file and holds values in place of
expressions. Every port budget names its reference register
(``-reference_pin``), the one whose clock arrival lies nearest the mean at
all three corners at once (section 5). The files are read with
``read_sdc`` once the hand-off netlist is linked against the kit's Liberty
views, whose typical SRAM libraries the SRAM derates name. On run 19's
final database the reference register of ``clk_core`` lies within 5 ps of
the mean at each corner, and the worst port slack read with the hand-off
SDC at ss (``ld_data[3]``, -0.942 ns) is 5 ps below the one read with the
project's constraints at ss alone (-0.937 ns).

3 Outline and Pins
==================

The die is 5,045.74 by 1,281.64 um. Every signal pin is a met3 shape of
0.30 by 1.00 um at the west or east edge of the die, on a pitch of 2.72 um
within a group and with 8.16 um between groups. No pin lies on the north or
south edge. The groups are listed below, each edge counted from its north
end, as read from run 70's final database (the same as run 19's and run
72's).

.. table:: Pin groups, run 70

   ============  ====  =====  ====  ================
   Group         Edge  Order  Pins  y (um)
   ============  ====  =====  ====  ================
   s_axi_*       west  0      98    929.22 to 665.38
   clk_axi       west  98     1     654.50
   rst_axi_n     west  99     1     651.78
   clk_core      west  100    1     640.90
   rst_core_n    west  101    1     630.02
   ld_*          west  102    34    619.14 to 529.38
   scan_en       west  136    1     518.50
   scan_in       west  137    8     515.78 to 496.74
   scan_out      west  145    8     494.02 to 474.98
   test_mode     west  153    1     472.26
   mix_key       east  0      10    738.82 to 714.34
   mix_fill      east  10     20    703.46 to 651.78
   clk_pix       east  30     1     640.90
   rst_pix_n     east  31     1     630.02
   vid_*         east  32     2     619.14 to 616.42
   ============  ====  =====  ====  ================

The order of every pin is in ``pin_order.txt``. An instance placed R0 or MX
keeps the load stream and AXI4-Lite on the west.

4 Clocks
========

The clocks are listed below. Each clock pin is timed as driven by
sky130_fd_sc_hd__clkbuf_4.

.. table:: Clocks

   ========  =========  =========  ====  =================================
   Clock     Frequency  Period     Edge  Relation
   ========  =========  =========  ====  =================================
   clk_core  82.5 MHz   12.121 ns  west
   clk_axi   41.25 MHz  24.242 ns  west  clk_core divided by 2, synchronous
   clk_pix   74.25 MHz  13.468 ns  east  asynchronous to both
   shift     20 MHz     50 ns            on all three clock pins, aligned
   ========  =========  =========  ====  =================================

``clk_axi`` is divided from ``clk_core`` outside the block, and its rising
edges must arrive at the block's pin aligned with those of ``clk_core``. The
block times every path between the two as synchronous, with no offset
between the pins beyond the 3% setup uncertainty, so the chip should declare
``clk_axi`` as a generated clock of ``clk_core`` and hold the two pins to
that alignment. Every path between ``clk_pix`` and the other clocks passes a
synchronizer inside the block.

The insertion delays from each clock pin to the block's registers are listed
below, from the timing models of run 73's final database, which count no
driver at the clock pin. The AXI tree's root is delayed so that its
insertion delay tracks the core tree's. The spread of each tree is within
the specification's skew of 0.6 ns at every corner in run 73's skew check,
which times the clock pins as driven by clkbuf_4: core 0.446, 0.307 and
0.198 ns, AXI 0.355, 0.168 and 0.089 ns at ss, tt and ff on sign-off's
extraction.

.. table:: Clock insertion delay, run 73 (ns, least to greatest)

   ========  ==============  ==============  ==============
   Clock     ss_100C_1v60    tt_025C_1v80    ff_n40C_1v95
   ========  ==============  ==============  ==============
   clk_core  7.495 to 7.920  4.143 to 4.436  2.717 to 2.905
   clk_axi   7.523 to 7.862  4.187 to 4.347  2.766 to 2.851
   clk_pix   0.858 to 0.906  0.488 to 0.518  0.333 to 0.354
   ========  ==============  ==============  ==============

5 Port Budgets
==============

A budget is the part of the clock period that the chip may use outside the
block. It is counted from the mean arrival of the clock at the block's
registers, so the block's insertion delay belongs to neither side. Every
input is timed as driven by sky130_fd_sc_hd__buf_4 and every output as
loading 20 fF, so a port's far driver or load should sit close to its pin.
The functional budgets are listed below. The minimum input and output
delay is 0 ns on every port.

.. table:: Port budgets, functional mode

   ==================================  ========  ===============  ================
   Ports                               Clock     Input delay      Output delay
   ==================================  ========  ===============  ================
   ld_data, ld_valid, ld_ready         clk_core  45% (5.454 ns)   45% (5.454 ns)
   s_axi_*                             clk_axi   50% (12.121 ns)  50% (12.121 ns)
   vid_line_strobe, vid_field_strobe   clk_pix   40% (5.387 ns)
   mix_key, mix_fill                   clk_pix                    40% (5.387 ns)
   scan_in[0:5], scan_out[0:5]         clk_core  40% (4.848 ns)   40% (4.848 ns)
   scan_in[6], scan_out[6]             clk_axi   40% (9.697 ns)   40% (9.697 ns)
   scan_in[7], scan_out[7]             clk_pix   40% (5.387 ns)   40% (5.387 ns)
   ==================================  ========  ===============  ================

In functional mode ``scan_en`` and ``test_mode`` are held at 0, so no path
from them is timed. In scan shift every scan port has 40% of the 50 ns period
(20 ns) against its chain's clock, as listed below, and so does every other
port against its own clock. ``test_mode`` is held at 1 in shift and is timed
in neither mode, so the tester must set it before the test and keep it.

.. table:: Port budgets, scan shift mode

   ==================================  ========  ===============  ================
   Ports                               Clock     Input delay      Output delay
   ==================================  ========  ===============  ================
   scan_in[0:5], scan_out[0:5]         clk_core  40% (20 ns)      40% (20 ns)
   scan_en                             clk_core  40% (20 ns)
   scan_in[6], scan_out[6]             clk_axi   40% (20 ns)      40% (20 ns)
   scan_in[7], scan_out[7]             clk_pix   40% (20 ns)      40% (20 ns)
   ==================================  ========  ===============  ================

``scan_en`` is timed in shift from its pin through the scan enable tree to
the scan enable of every flip-flop and clock gate, in all three domains, so
it must settle at the pin within 20 ns of a rising edge, and its setting
then holds for the next edge. In run 70 the tree takes at most 4.66 ns at ss from the pin to a scan
enable, so setup holds with 16.76 ns to spare at ss and hold with 0.284 ns
at ff. Its hold check into the pixel
domain is cut with the crossings between clk_core and clk_pix.

The resets have no input delay. Each is bounded inside the block by one
period of its own clock from its pin, 50 ns in shift.

The AXI read is registered inside the block (TXC Interface Specification,
section 8.1), so ``s_axi_araddr`` ends at the read address register beside
the pins. In run 73 no path misses at any corner: the worst setup slack
at ss is +0.108 ns, and the worst hold slack over both modes and corners
is +0.051 ns. The timing models of section 2 carry these
paths.

6 Resets
========

Each domain has its own active-low reset. Each is asserted asynchronously and
released inside the block through a two-stage synchronizer, so the chip need
not time its release. The clocks must run while a reset is asserted. The
minimum lengths are listed below.

.. table:: Minimum reset lengths

   ==========  ===================  ==============
   Reset       Slowest clock        Minimum length
   ==========  ===================  ==============
   rst_core_n  clk_pix (13.468 ns)  80 ns
   rst_pix_n   clk_pix (13.468 ns)  80 ns
   rst_axi_n   clk_axi (24.242 ns)  150 ns
   ==========  ===================  ==============

The resets need no order among themselves, and each may be asserted alone
at any time. A core reset restarts the load stream parser, so the font DMA
must be reset with the core and resume at a word boundary. After
``rst_core_n`` rises, the load stream accepts no word at the first three
rising edges of clk_core. After ``rst_axi_n`` rises, the AXI4-Lite port
accepts no transfer at the first three rising edges of clk_axi, and its
ready outputs are high from the fourth. After a core or pixel reset the
outputs carry the transparent pixel until the first field that starts after
a descriptor with the field mark. The full effect of each reset is given in
the TXC Interface Specification, section 3.2. In scan shift the tester holds
every reset inactive, and ``test_mode`` bypasses the synchronizers.

7 Supplies
==========

The block has one supply, VPWR and VGND at the corner's voltage (1.80 V at
tt), which also feeds the SRAMs. Its supply pins are its met5 straps, which
run east to west over the core from x = 10.12 to 5,035.62 um. The grid's
layers are listed below.

.. table:: Power grid

   =====  =========  ==========  =========  ============================================
   Layer  Direction  Width (um)  Pitch      Use
   =====  =========  ==========  =========  ============================================
   met1   level      0.48        2.72 um    cell rails
   met4   upright    1.60        27.14 um   straps, stopped at the macros
   met5   level      1.60        27.20 um   straps over the whole core, joined to each
                                            macro's met4 ring; the supply pins
                                            (45 VPWR, 45 VGND)
   =====  =========  ==========  =========  ============================================

Since met5 is the kit's top metal, the chip's grid joins the straps on met5.
The block draws 128.0 mW at tt on the workload of run 73. The second
instance draws as much from the chip's grid.

8 Sign-off Coverage
===================

The checks of run 73 on the layout are listed below with what they left out.

.. table:: Layout checks, run 73

   =============  ======  ==================================================  =============================================
   Check          Result  Covered                                             Left out
   =============  ======  ==================================================  =============================================
   DRC            pass    the kit's KLayout deck (front end, back end,        the SRAMs' insides, checked as abstracts
                          grid) on the GDS                                    (pins, spacing and shorts to their metal);
                                                                              the density rules, left to the chip after
                                                                              its fill; Magic's rules
   LVS            pass    extraction compared with the database               the SRAMs' insides (abstracts)
   Antenna        open    the technology LEF's rules                          2 nets over the ratio
   IR drop        pass    0.04% on VPWR and 0.03% on VGND at tt, workload     dynamic drop; current density; the SRAMs'
                          activity plus 4 mW a glyph bank and 2 mW a line     inner grids; the chip's drop to the met5
                          buffer, every met5 strap held at the supply         straps
   =============  ======  ==================================================  =============================================

The block's drop and the chip's drop to its met5 straps add, and together
must stay within the specification's 3% on each rail.

9 Estimates
===========

The SRAMs have a typical Liberty view only. It stands for ss and ff with a
10% derate of the SRAM arcs, late and early, so the following figures rest
on it and are estimates:

- setup and hold at ss and ff of every path through an SRAM
- the arcs of the ss and ff timing models that pass through an SRAM
- slew and load at the SRAM pins
- the power of section 7 and the IR drop of section 8

10 The Tracking Revision
========================

The tracking revision is the base's layout with the functional ECO of the
TXC Interface Specification, section 10: the TRACKING field of the
AXI4-Lite register map, its shadow copy at field start, and the tracked
glyph advance. It keeps the base's outline, pins, pin order and clock
tree (the sign-off command's frozen check), so one floorplan slot serves
either revision, and its views replace the base's one for one
(``build/txc/handoff/tracking/``). Run 73's ECO added 124 cells to the
base's final database by the sign-off command's count and moved none. Its
timing models give the same clock insertion delays as the base's within
15 ps at every corner, its pin order and abstract (LEF) are the base's,
and sign-off reads its worst setup at ss as +0.106 ns against the base's
+0.108 ns and its worst hold at ff as +0.014 ns against +0.051 ns.
