.. ----------------------------------------------------------------------------
.. route_repair.rst
.. Scripted repair of the routed run 8s database
.. ----------------------------------------------------------------------------

===================
Route Repair Runs
===================

1 Stage
=======

``flow/route_repair.tcl`` reads ``detail_route.odb`` of a build folder and
writes ``route_repair.odb`` in the same folder, routed and without filler.
``flow/finish.tcl`` is meant to read it in place of ``detail_route.odb``. The
stage reads both corners and the functional SDC with the clock trees built,
leaves the test inputs free and allows the delay cells for hold repair, as
the global routing stage does. Its steps are listed below in the order in
which they run.

.. table:: Steps of the stage

   ====  ==========================================================================
   Step  Work
   ====  ==========================================================================
   1     Each SRAM clock pin that hangs far from its clkbuf on a shared leaf gets a
         copy of that clkbuf beside the original, on the same input net.
   2     A clock port far from its root buffer gets a clkbuf_16 at the port.
   3     Placement estimates, then extraction with the platform's rcx rules and
         the extracted SPEF read over them.
   4     repair_design with slew and load margins, then setup and hold repair,
         with every clkbuf held by dont_touch.
   5     New cells that lie on an SRAM are moved beside it, and only new and
         resized cells are legalized. Every other cell is locked meanwhile.
   6     Every signal wire is removed and the block is routed globally again.
   7     Antenna repair on the global routes. Nets on SRAM pins and nets that
         already carry diodes get four diodes beside each violating pin first.
   8     Detailed routing as in the detailed routing stage, then the database
         is written.
   9     Antenna rounds on the routed database, as many as a setting allows.
   10    Checks of routing, placement and antennas, a fresh extraction, slack and
         limit figures, and the database written again.
   ====  ==========================================================================

The settings that the stage adds are listed below. The stage also reads
``MAX_WIRE_LENGTH_UM``, ``MAX_DISPLACEMENT_UM``, ``CLOCK_MAX_UTILIZATION``,
``CLOCK_REPAIR_DONT_USE``, ``DIODE_CELL``, ``ANTENNA_ITERATIONS``,
``ANTENNA_MARGIN``, ``ROUTE_LAYER_ADJUSTMENTS``, ``ROUTE_CONGESTION_ITERATIONS``
and ``DETAIL_ROUTE_ITERATIONS`` from ``flow/config.mk``, ``flow/clock.mk`` and
``flow/route.mk``.

.. table:: Settings of the stage

   ========================  ==========================  ==================================================
   Setting                   Value in the runs           Use
   ========================  ==========================  ==================================================
   ECO_SLEW_MARGIN           20                          slew margin of repair_design, in percent
   ECO_CAP_MARGIN            20                          load margin of repair_design, in percent
   ECO_SETUP_MARGIN_NS       0.10                        setup margin of repair_timing
   ECO_HOLD_MARGIN_NS        0.05                        hold margin of repair_timing
   ECO_CLOCK_SPLIT_UM        150                         Manhattan distance above which a clock pin is split
   ECO_CLOCK_SPLIT_CELL      sky130_fd_sc_hd__clkbuf_16  buffer at a far clock port
   ECO_PIN_DIODES            4                           diodes placed beside a pin that repair_antennas skips
   ECO_ANTENNA_ROUNDS        0                           antenna rounds after detailed routing
   ========================  ==========================  ==================================================

The margins are there because sign-off extracts with the kit's worst-case
rules, about 11% above the platform's rcx rules. The rule that runs the
stage belongs in ``flow/route.mk``. It was run from a scratch makefile,
which is not part of the flow.

2 Database and Commands
=======================

Every run started from a copy of run 8s (``build/txc_p8s/detail_route.odb``,
commit 466b034 of the flow, netlist of commit d9d9a63) in
``build/txc_eco``, with its views and synthesized netlist. Each stage run
used 6 threads on a machine shared with another routing run of 8 threads.
The commands were the following::

   make -f eco.mk -o build/txc_eco/detail_route.odb build/txc_eco/route_repair.odb \
       BUILD_DIR=build/txc_eco THREADS=6
   openroad -threads 6 flow/finish.tcl     (a copy that reads route_repair.odb)
   signoff run signoff/txc.toml -D build=build/txc_eco \
       --only slack,electrical,clocks,antenna --out build/signoff/eco_test -j 4
   make check-skew BUILD_DIR=build/txc_eco SKEW_DATABASE=build/txc_eco/final/txc.odb \
       SKEW_SPEF_DIR=build/signoff/eco_test/parasitics

Every timing figure rests on the typical-only SRAM views and is an estimate.

3 Diagnosis
===========

3.1 Clock slew
--------------

Sign-off found 19 register clock pins over 150 ps at tt. Each of them sits on
one of two leaf nets whose clkbuf_16 also drives write clocks of glyph banks
far away across the channel. ``clkbuf_4_1_0_clock_core_registers_4_out``
drove 13 flip-flops of ``u_control`` within 170 um and the ``clk0`` pins of
glyph banks 2 and 5, 644 and 503 um away. Its net carried 165 fF of wire,
and its flip-flops saw 226 ps. ``clkbuf_2_0__f_clock_core_registers_3_out``
drove seven flip-flops and the ``clk0`` pin of glyph bank 4, 461 um away, for
161 ps. The tree builder clusters sinks by position, and an SRAM clock pin on
the macro's far edge joins the cluster of the flip-flops nearest to the
macro's centre.

The stage gives each SRAM clock pin that lies more than 150 um from its
clkbuf a copy of that clkbuf, placed beside it on the same input, so that the
pin keeps its stage count and the leaf keeps only its near sinks. Eleven pins
were split so in every run. The copies are made ahead of any parasitics,
because an instance made through the database after the SPEF was read
stopped the next buffer insertion (EST-0104).

After the split, the 12 flip-flops of the first leaf still measured 155 ps at
tt. Their clkbuf is now lightly loaded. Its input comes from
``clkbuf_0_clock_core_registers_4_out``, which drives 16 clkbufs over 289 fF
(0.44 ns of slew at ss, 0.29 ns at tt). A copy of that root buffer taking the
far half of its loads is the next fix, and no run has tried it.

3.2 Electrical
--------------

Run 8s held the slews of placement estimates, so 2,809 pins were over
0.5 ns at ss. The worst lie on the write buses of glyph bank 0. The north
glyph banks sit flush with the core's top edge, so ``din0`` and ``addr0``
are reached only by wires along the die edge, with no row to hold a
repeater. ``net56309``, for example, runs 920 um from a buf_16 in the gap
between banks 1 and 2 to ``din0[9]`` of bank 0 (653 fF of wire).

The line buffers' clock gates (sdlclkp_4) drive both macro clock pins over
up to 820 um, with 0.85 to 1.47 ns of slew at ss. Repair does not touch
clock nets.

3.3 Antennas
------------

Run 8s's antenna round stopped in ``repair_antennas`` itself, which
legalizes its own diodes. Its 22 diodes that failed (DPL-0036) belong to
nets whose violating pin lies on an SRAM edge flush with the core edge,
hundreds of um from any row. The same command skips every net that already
carries diodes (GRT-0243), and it crashed in ``RepairAntennas::setDiodeLoc``
once the diodes of such a net had been removed ahead of it.

The stage therefore places the diodes of those nets itself, before
``repair_antennas``: four beside each violating pin, moved beside the macro
when the pin is on one, and legalized with only new cells free to move. If
``repair_antennas`` still fails to legalize its own diodes, the stage moves
them off the macros and legalizes them with the wider displacement of
``MAX_DISPLACEMENT_UM``, as a smoke run on run 8s's database showed for 22
such diodes (largest move 316 um).

3.4 Incremental routing
-----------------------

The stage was meant to reroute only the changed nets. Four runs stopped on
that path, listed below, and the stage now removes every signal wire and
routes the block globally and in detail again.

.. table:: Runs that stopped

   ===  ===========================================================================
   Run  Stopped on
   ===  ===========================================================================
   E1   EST-0104 at the first insert_buffer after the clock copies, made through
        the database once the SPEF was read. The copies now come first.
   E2   GRT-0703 in repair_timing inside the incremental global route. The
        incremental route now opens only after the repairs.
   E3   The incremental route left 995 of 9,782 changed nets without guides,
        and a full global route then overflowed (GRT-0116) along the macro
        edges. The full route now accepts overflow.
   E4   Detailed routing with the kept wires stopped on DRT-1010
        (non-orthogonal wire segments on nets whose buffers repair had
        removed) and reported DRT-1231 on new cells under kept wires.
   ===  ===========================================================================

4 Results
=========

4.1 Run E5
----------

Run E5 is the stage with the line buffers' clock gates also buffered (a
clkbuf_16 behind the gate for each macro pin over 150 um away). It took
1,968 s, 1,505 s of them in detailed routing, which ended with no
violation. Its own figures, with the platform's rcx rules and both corners
in one session, are listed below by step.

.. table:: Run E5 figures by step

   =======================  ========  ========  =========  ============  ===========
   Step                     WNS (ns)  TNS (ns)  Hold (ns)  Slew ss / ff  Load ss / ff
   =======================  ========  ========  =========  ============  ===========
   Run 8s as read           -1.357    -8.481    -0.041     2,168 / 234   19 / 14
   After the clock split    -1.476    -10.739   -0.042     2,049 / 158   16 / 11
   After repair_design      -1.610    -112.935  -0.041     11 / 1        3 / 3
   After timing repair      0.048     0         0.053      15 / 1        3 / 3
   After detailed routing   -0.260    -0.889    0.028      423 / 198     3 / 1
   =======================  ========  ========  =========  ============  ===========

repair_design resized 3,644 cells and inserted 936 buffers, timing repair
removed 40 buffers, inserted 21 and 19 hold buffers. Antenna repair on the
global routes inserted 492 diodes and 584 jumpers and ended with no
violation, but detailed routing's detours left 112 nets over the ratio. Most
of the slew violators after routing are diode pins on the clock gates' nets
and the write pins of the north glyph banks.

Sign-off's figures for run E5 are compared with run 8s's below. Clock slew
is at tt, slack at ss for setup and over the corners for hold.

.. table:: Sign-off figures of run 8s and run E5

   ============================  ================  ================
   Figure                        Run 8s            Run E5
   ============================  ================  ================
   Setup WNS, ss (ns)            -1.689            -0.727
   Setup TNS, ss (ns)            -16.12            -5.789
   Failing endpoints, ss         32                27
   Hold, worst corner (ns)       0.045             0.056
   Slew over, ss / tt / ff       2,809 / 293 / 87  466 / 244 / 87
   Load over, ss / tt / ff       15 / 7 / 2        2 / 1 / 0
   Clock slew, tt (ps)           225.6 (19 pins)   154.9 (12 pins)
   Antenna nets                  114               112
   DRC after detailed routing    0                 0
   ============================  ================  ================

Its verdict lines were the following::

   OPEN  antenna      0 of 1 items passed, 129 s
   OPEN  electrical   9 of 19 items passed, 160 s
   OPEN  slack        44 of 45 items passed, 160 s
   OPEN  clocks       20 of 22 items passed, 237 s
   SIGNOFF PARTIAL txc (not signed off): 0 passed; open: antenna, slack, clocks, electrical

The worst setup paths are write paths from the load stream into glyph banks
0 and 2 (``ld_data[3]`` to ``din0[3]`` at -0.727 ns), then the walker's list
read (``advance_walker_reg`` to ``u_desc.next_entry[0]_reg`` at -0.515 ns).

Run E5 broke the skew limit. ``make check-skew`` on its final database
with sign-off's SPEF gave 1.330 ns at ss and 0.696 ns at tt, against 0.764
and 0.537 ns for run 8s with the same SPEF and with placement estimates. The
buffers behind the line buffers' clock gates set both ends:
``u_lines.g_bank[0]`` ``clk0`` and ``clk1`` at 7.705 ns, against 6.376 ns for
``u_lines.g_bank[3]`` ``clk1``, whose gate had lost its long wire. The stage
no longer buffers behind clock gates.

4.2 Run E6
----------

Run E6 is the stage as it stands, without buffers behind the clock gates.
It took 2,182 s, 1,742 s of them in detailed routing, which ended with no
violation. repair_design resized 3,646 cells and inserted 934 buffers, and
antenna repair on the global routes inserted 510 diodes and 581 jumpers.
After routing, its own extraction gave -0.321 ns of setup slack (TNS
-1.121 ns), 0.021 ns of hold, 461 and 213 slew violators and 4 and 2 load
violators at ss and ff, and check_antennas 122 nets. Sign-off's figures
are listed below.

.. table:: Sign-off figures of run E6

   ============================  ================
   Figure                        Run E6
   ============================  ================
   Setup WNS, ss (ns)            -0.692
   Setup TNS, ss (ns)            -5.306
   Failing endpoints, ss         26
   Hold, worst corner (ns)       0.056
   Slew over, ss / tt / ff       496 / 283 / 91
   Load over, ss / tt / ff       2 / 1 / 0
   Clock slew, tt (ps)           150.06 (1 pin)
   Antenna nets                  122
   DRC after detailed routing    0
   ============================  ================

Its verdict lines were the following::

   OPEN  antenna      0 of 1 items passed, 124 s
   OPEN  electrical   9 of 19 items passed, 155 s
   OPEN  slack        44 of 45 items passed, 155 s
   OPEN  clocks       20 of 22 items passed, 236 s
   SIGNOFF PARTIAL txc (not signed off): 0 passed; open: antenna, slack, clocks, electrical

The one clock pin over the limit is ``u_control.period[3]_reg/CLK`` at
150.06 ps, on the leaf of section 3.1. ``make check-skew`` with sign-off's
SPEF gave 0.790 ns at ss and 0.437 ns at tt, against 0.764 ns for run 8s
with its own SPEF, so the stage moved the skew by 26 ps. The limit of
0.6 ns was already missed at ss with extracted parasitics.

5 Open Items
============

Antenna rounds after detailed routing were not run (``ECO_ANTENNA_ROUNDS``
was 0), since each runs the detailed router over the whole block and the
routing with kept wires stopped in run E4. The write pins of the north
glyph banks cannot meet the slew limit or the antenna ratio while the banks
sit flush with the core edge, and a write strip between them and the edge,
as the plan has it, is a floorplan change. The clock slew needs the root
buffer copy of section 3.1. The skew figures of run 8s differ by 0.23 ns
between placement estimates and extracted parasitics, so ``make check-skew``
should read the SPEF at sign-off.
