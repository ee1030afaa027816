.. ----------------------------------------------------------------------------
.. closure.rst
.. Closure runs of txc after run 8s
.. ----------------------------------------------------------------------------

==============
Closure Runs
==============

1 Starting Point
================

Run 8s ended its whole sign-off run open on four checks (``routing.rst``,
section 9). Setup missed by 1.689 ns at ss on 32 endpoints, 2,809 pins were
over the SDC's slew limit of 0.5 ns, 19 clock pins were over 150 ps at tt,
and 114 nets broke the antenna rule. The fetch region's densest 50 um window
was 73.3% against the 60% that the ECO room needs, and 429 walker and fetch
cells lay outside the region.

Three causes were read from run 8s's databases.

- The clock tree stage spread the placement after the placement's timing
  repair, and nothing repaired timing or slew after global routing.
- In the densest window, 31 of the 73 points were repeaters named ``wire``
  and ``load_slew``, mostly buf_16 in columns on parallel buses. Of these,
  19 points came from the design repair inside the clock tree stage, after
  the spread, and 12 from the placement's repair.
- The worst path, ``ld_valid`` into glyph bank 0's ``csb0``, crossed a chain
  of 18 repeaters from the load port's logic at x = 1,700 um back to the
  bank. The chain's buffers had been bunched together by the spread, each
  driving a few microns, with one 308 fF wire left to carry the distance.

Every run below starts from run 8's design repair. ``flow/repair_design.tcl``
of the present flow rebuilt that database exactly: all 89,113 instances of
``build/txc_r11/repair_design.odb`` match run 8's in master, location and
connection. Run 8's detailed placement and run 8s's stitched database
therefore stand for the present flow's, whose placement and stitching
scripts are unchanged since commit f1829ff.

2 Spread Before the Timing Repair
=================================

The first remedy moved the spread ahead of the placement's timing repair.
Its trials are listed below. Densities are the fetch region's densest 50 um
window after legalization, and slack is the placed setup slack at ss with
ideal clocks.

.. table:: Spread trials on run 8's design repair

   =====  ==================================  ========  =========  ===========  ===========
   Trial  Change                              Buffers   WNS (ns)   Density (%)  Area (um2)
   =====  ==================================  ========  =========  ===========  ===========
   S1     spread inside the repair stage      10,189    stopped
   S2     spread stage, one round             +2,764    -0.278     68.3         3,171,162
   S3     spread stage, three rounds          +6,591    -2.874     58.8         3,264,646
   =====  ==================================  ========  =========  ===========  ===========

Trial S1 diverged (``GPL-0307``). The top level's overflow stayed at 0.78
while its wire length grew from 4.5 m to 26 m over 1,500 iterations. Each
region's placer keeps other cells out of its box, and the repair buffers in
the fetch box belonged to no group. Trials S2 and S3 ran the spread as a
stage of its own, each repair buffer joining the group of the box that held
it, and converged in 330 to 400 iterations.

After one spread the repair of the lengthened nets added 2,764 buffers, and
30 of the 35 buffer points in the densest window came from that repair. Three
rounds of spread and repair brought the window under 60% but each round added
about 1,900 buffers, 877 of them in round 3 for wires that the spread had
stretched past the 1 mm limit. Each spread also bunched the repeater chains
again, and the ``ld_valid`` path lost 2.6 ns. The spread went back to the
clock tree stage.

3 Room in the Fetch Region
==========================

The clock tree stage now spreads at 40% density instead of the placement's
50%, and ends with a step that keeps room in the fetch region
(``region_room`` in ``flow/common.tcl``). Any 50 um window over 55% gives
up cells to the nearest window of the region that stays 5 points below that,
up to six windows away. Clock cells, fixed cells and cells with less than
0.5 ns of setup slack stay. The legalizer then places the moved cells, and a
second pass follows.

On run 8s's clock tree database the step took the densest window from 73.3%
to 61.1% in 12 s, with setup from -0.95 to -1.03 ns, when cells could move
two windows. With the 5 point margin and four windows the result was 66.9%:
the descriptor list fills every window within 200 um to about 55%, so the
step alone cannot make the room, and the lower spread density was added.

4 Clock Tree Runs
=================

Runs 11 to 13 build the trees on run 8s's stitched database with the flow of
the commit named. Setup and hold are the stage's own figures after its
repair, by placement estimates, both corners loaded. Skew is the project's
check on the stage's database at ss.

.. table:: Clock tree runs

   ===  =======  ========================================  ========  ========  =========  =========  =======
   Run  Commit   Change                                    WNS (ns)  TNS (ns)  Hold (ns)  Skew (ns)  Window
   ===  =======  ========================================  ========  ========  =========  =========  =======
   8s   3cc68f3  spread at 50%                             -0.951    -6.21     +0.054     0.541      73.3%
   11   2b94d28  spread at 40%, room step                  -0.129    -0.13     +0.030     0.752      54.9%
   12   90413b6  trim of late gated branches               -0.129    -0.13     +0.016     0.468      55.7%
   13   0bfb9a8  region groups kept in the spread          -2.434    -37.31    +0.022
   ===  =======  ========================================  ========  ========  =========  =========  =======

Run 11's setup repair took 50 s against 314 s in run 8s. Its core skew at ss
was 0.752 ns, over the 0.6 ns limit. The latest registers were five output
FIFO entries, each behind a clock gate with nine pads ahead of it. They
arrived at 8.115 ns, 0.4 ns later than the balance's own latest arrival
(7.717 ns) once the stage had legalized and repaired. Run 12 ends the stage
with a trim that removes the pad nearest to a branch ending more than 0.5 ns
after the earliest register, as long as the earliest register below that pad
stays clear of the earliest overall. It removed 8 pads, and the skew at the
three corners became 0.468, 0.234 and 0.167 ns.

Run 12 still spreads without the region groups, and 282 walker and fetch
cells ended outside the fetch region's box by more than the check's 20 um
(226 of the descriptor list, 42 of the glyph cache, 14 of the walker; median
144 um, largest 367 um). Run 13 formed the groups again for the spread and
kept the cells in, but its setup after repair fell to -2.434 ns, worst on the
glyph banks' chip selects, and it was stopped after the tree. Run 12's flow
stands, and the cells outside the region stay open.

5 Global Route
==============

Run 11 added a design and timing repair on global route parasitics to the
global route stage. Design repair in that mode legalizes its own buffers, and
it stopped on repeaters that it had put over SRAMs::

   [INFO DPL-0034] Detailed placement failed on the following 6 instances:
   [ERROR DPL-0036] Detailed placement failed.

Run 12 stopped the same way on eight repeaters, before any step of the stage
could move them, and the repair moved to the stage after detailed routing.
Run 12's global route (commit 762dbdf, 8 threads, 114 s) then ended with no
overflow and 4.04 m of wire, at a setup slack of -0.55 ns (TNS -3.87 ns)
before diodes and -0.67 ns (TNS -5.68 ns) after them, and hold +0.03 ns. Antenna repair found 1,090
violations, inserted 1,516 diodes and 1,046 jumpers, and left 4.

6 Repair After Routing
======================

The stage ``flow/route_repair.tcl`` was developed on run 8s's route
(``route_repair.rst``) and runs after detailed routing. It buffers SRAM
clock pins far from their clock buffer and a far clock port, repairs slew,
load, setup and hold on extracted parasitics with the clock trees held,
keeps room in the fetch region, then routes every signal net again, with
antenna diodes put in on the new global routes. Its figures on run 12,
with the platform's extraction and both corners loaded, are listed below.

.. table:: Repair stage on run 12 (commit 57dfc79, 8 threads)

   ========================  ========  ========  =========  ============  ============
   Step                      WNS (ns)  TNS (ns)  Hold (ns)  Slew ss / ff  Load ss / ff
   ========================  ========  ========  =========  ============  ============
   Routed, clocks buffered   -0.992    -5.877    -0.033     2,145 / 196   10 / 7
   After design repair       -1.418    -20.261   -0.030     44 / 6        1 / 1
   After timing repair       -0.032    -0.032    +0.050     49 / 7        1 / 1
   Routed again              -0.505    -2.848    +0.035     742 / 156     4 / 2
   ========================  ========  ========  =========  ============  ============

Sixteen SRAM clock pins were 196 to 824 um from their clock buffer and got
a buffer of their own, and the ``clk_pix`` port one at the port. Design
repair and the room step moved 53 cells in the fetch region. The route
again ended with no violation after 13 iterations, and 112 nets broke the
antenna rule: repair on the global routes had left one, and the detailed
router's detours made the rest. Most slew misses after the route lie on
diode pins added after the repair and on the write pins of the north glyph
banks, which sit flush with the core's top edge with no row between them
and the edge for a repeater.

Closing rounds were tried next. Each read the SPEF of the stage before it,
repaired again and routed only the nets that it changed, keeping every other
wire. The repair took run 12 to +0.102 ns of setup, +0.055 ns of hold and
236 slew misses, but the route with kept wires never ran. First it stopped on
wires that extraction had rewritten in the same session::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.46, 491.3) end=(934.26, 491.98), layer met3 on net scan_out[1]

The repair stage's database had been written after its final extraction,
whose wire order the router misreads. The stage now writes the database
first. The round then stopped on a pin without access point, a new
``RESET_B`` pin on the rebuffered reset tree in each attempt, although the
nets of every cell within 3 um of a changed cell (9,612 nets) had lost their
wires as well::

   [ERROR DRT-1231] Pin u_axi.style_color\[449\]_reg/RESET_B does not have access point
   [ERROR DRT-1231] Pin u_walker.prime_done_reg/RESET_B does not have access point

The rounds were taken out of the flow (commit 753ac1a), and the final stage
reads the repair stage's database.

7 Sign-off Run of Run 12
========================

``make signoff`` on run 12 (commit 753ac1a, the repair stage of commit
57dfc79) was stopped once its netlist checks had failed. Its floorplan check
read the fetch region's densest window at 55.1% and failed on the 282 cells
outside the region. The scan chain check and the latency check passed. The
sign-off command's Yosys could not read the final netlist, in which the
``clk_pix`` port buffer of the repair stage and its net had the same name::

   ERROR: Cannot add cell `\clock_port_clk_pix58411' because a signal with the same name was already created

so rtl, structure, crossings, equiv, power, ir and the gate-level bench
stopped, and so did the project's scan shift and reset simulations. The
parasitics check found the 17 new clock nets without parasitics. The checks
that ran gave the figures below.

.. table:: Sign-off figures of run 12

   ============================  ======================================
   Check                         Run 12
   ============================  ======================================
   Setup, ss                     -0.900 ns on 20 endpoints, 6.27 ns in all
   Slew over, ss / tt / ff       835 / 198 / 69
   Load over, ss                 2
   Antenna nets                  112
   ============================  ======================================

The worst setup path runs from ``ld_data[22]`` to ``din0[22]`` of glyph bank
2, a north bank, and the worst slew is 3.36 ns on ``din0[6]`` of glyph bank 0.
The repair stage now names each new clock net apart from its buffer.

8 Run 14
========

Run 14 runs the repair stage as committed (commit 65474d8, 12 threads,
1,319 s) on run 12's detailed route, and then ``make signoff``. Two trials of
larger margins came first on the same route. Run 14a, with 40% slew and load
margins, crashed in design repair (make's error 139, a segmentation fault).
Run 14b, with a setup margin of 0.5 ns, left setup at -1.007 ns after its
timing repair: the repair spent its 512 iterations on 182 endpoints and
stopped on ``din0[24]`` of glyph bank 2, where the margin of 0.1 ns had
reached -0.032 ns. It was stopped, and the margins of run 12 stand.

The stage buffered eleven glyph bank clock pins 196 to 635 um from their
clock buffer and the ``clk_pix`` port, and left the line buffers' gates as
they are. Its figures, with the platform's extraction and both corners
loaded, are listed below.

.. table:: Repair stage on run 14

   ========================  ========  ========  =========  ============  ============
   Step                      WNS (ns)  TNS (ns)  Hold (ns)  Slew ss / ff  Load ss / ff
   ========================  ========  ========  =========  ============  ============
   Routed, clocks buffered   -0.992    -5.878    -0.033     2,246 / 258   10 / 7
   After design repair       -1.418    -20.262   -0.030     144 / 68      1 / 1
   After timing repair       -0.032    -0.032    +0.050     149 / 69      1 / 1
   Routed again              -0.758    -3.047    +0.018     767 / 254     6 / 3
   ========================  ========  ========  =========  ============  ============

Design repair resized 3,834 cells and inserted 1,045 buffers, timing repair
inserted 9 buffers and 31 hold buffers, and the room step moved 53 cells.
Antenna repair on the new global routes ended with no violation, and the
detailed route ended with none after 13 iterations, leaving 114 nets over
the antenna ratio. The route after the repair cost 0.73 ns of setup here
against 0.47 ns in run 12, whose stage also buffered the line buffers' far
clock pins behind their gates.

9 Sign-off Run of Run 14
========================

``make signoff`` on run 14 (commit 65474d8, 12 threads) built the final
database (115 s, with fill), the GDS (49 s), ran the project's own checks
and the whole sign-off run (33 minutes), and then the skew check on the
sign-off run's parasitics. The own checks are listed below.

.. table:: Own checks of run 14's final layout and netlist

   ========================  ======  ==================================================================
   Check                     Result  Figures
   ========================  ======  ==================================================================
   Floorplan and pin sides   fail    46.00% at the floorplan, 52.15% placed; densest fetch window 55.1%;
                                     282 walker and fetch cells outside the region
   Scan chains               pass    8 chains of 924, 924, 924, 924, 924, 923, 640 and 70 flops
   Latency                   pass    16 advancing cycles for every pixel
   Scan shift simulation     pass    8 chains, 988 bits each, at 50 ns
   Reset four-state check    pass    5 resets, 11 control outputs known after each
   Skew, ss                  fail    core 0.855 ns, AXI 0.276 ns, pixel 0.034 ns
   Skew, tt                  pass    core 0.421 ns, AXI 0.160 ns, pixel 0.021 ns
   Skew, ff                  pass    core 0.251 ns, AXI 0.106 ns, pixel 0.017 ns
   ========================  ======  ==================================================================

The sign-off run ended as follows::

   OPEN  antenna      0 of 1 items passed, 245 s
         fail nets: 114 nets break an antenna rule: _00033_ on met4 at u_cache.g_bank[1].u_bank.u_sram/wmask0[3] (ratio 404.13, at most 400.00), ...
   OPEN  electrical   11 of 19 items passed, 316 s
         fail slew/func/ss_100C_1v60: 779 pins over; worst u_cache.g_bank[0].u_bank.u_sram/addr0[0] 3.471 ns (at most 0.5), ...
   OPEN  slack        44 of 45 items passed, 316 s
         fail setup/func/ss_100C_1v60: -1.3577 ns (at least 0), ld_data[27] to u_cache.g_bank[2].u_bank.u_sram/din0[27]; 20 of 12978 endpoints miss, by 6.489 ns in all
   OPEN  clocks       20 of 22 items passed, 406 s
         fail slew/func/tt_025C_1v80: 188.87 ps (at most 150), u_cache.g_bank[0].u_bank.read_data[30]_reg/CLK; 7 of 6253 pins over
   PASS  drc          3 of 3 items passed, 1959 s
   PASS  lvs          11 of 11 items passed, 1054 s
   figures: ... cell_area_um2=6.272e+05 wire_length_um=3.3285e+06 power_mw=120.21 period_ns=12.121 setup_slack_ns=-1.3577 hold_slack_ns=0.021549 ...
   SIGNOFF OPEN txc (not signed off): 25 passed; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The pending list of that run still carried run 8s's texts; it now carries
run 14's figures. Against run 8s, setup improved from -1.689 to -1.358 ns,
slew misses at ss from 2,809 to 779, load misses from 15 to 3, and clock
slew misses from 19 pins to 7; antennas stayed at 114 nets. Hold fell from
+0.045 to +0.022 ns. IR drop was 0.041% on VPWR and 0.028% on VGND, and
power 120.2 mW on the workload.

The worst setup paths and slews lie on the write pins of the north glyph
banks (``din0`` and ``addr0`` of banks 0 and 2). Sign-off's extraction read
setup 0.6 ns worse than the flow's (-1.358 against -0.758 ns). The latest
clock pins at ss, and the worst clock slews at tt, are the capture registers
of glyph bank 0, which the placement estimates of the tree stage did not
show.

The prefetch of the next advance, the path that the tracking add will join,
had +4.11 ns of setup slack at ss on the final layout with sign-off's
parasitics (``u_walker.walking_reg`` to ``u_walker.second_extra[6]_reg``),
read in a separate timing session of the final database.

10 Run 17: make signoff from a Clean Clone
==========================================

Run 17 is ``make signoff`` from a clean clone of commit 46bd488 with 8
threads, every stage from synthesis on. It took 10,284 s (2 h 51 min):
global placement 3,203 s, design repair 1,159 s, the tree stage 201 s,
global route 139 s, detailed route 1,280 s, the repair stage 1,577 s, the
final stage 114 s and the GDS 57 s, then the project's own checks and the
sign-off run. Its detailed route and repair stage databases are
byte-for-byte those of run 14, which had begun from run 8's design repair
and run 8s's stitched database, and its sign-off run wrote the same figures
to ``signoff.csv``: SIGNOFF OPEN with the same 25 checks passed and the
same four open. The floorplan check failed on the same 282 cells outside
the fetch region and the skew check at ss (0.855 ns), so ``make signoff``
ended with an error, as it should.

11 ECO Rounds
=============

The repair stage judges its repair on the flow's extraction and then routes
every net again; sign-off read run 14 0.6 ns worse than the flow had. ECO
rounds now follow the repair stage. Each round has three steps:

- ``flow/eco_edit.tcl`` splits a clock leaf whose six or more sinks spread
  over 500 um, giving the half away from the buffer a copy of it, and gives
  a macro clock pin more than 150 um from its clock buffer or gate a copy of
  that driver on the same inputs, beside the macro. The line buffers' gates
  drive both SRAM clock pins, at opposite corners, and their registers.
- ``flow/eco_extract.tcl`` extracts the result with the kit's OpenRCX rules
  (max, nom and min for ss, tt and ff) and the kit's resistance of each cut,
  one process a corner (17 to 27 s each).
- ``flow/eco_repair.tcl`` reads the three extractions, repairs slew and load
  with margins of 20%, setup with 0.1 ns and hold with 0.05 ns, puts two
  diodes beside every pin of the input that broke the antenna rule, routes
  every net globally, gives the routed nets that the round left as they were
  their former guides back, and routes every net in detail.

A fourth step, taken out after run 19 (below), put diodes beside the pins
that the new route broke and routed only those nets again beside the kept
wires (``flow/eco_antenna.tcl`` of commit 65c98b9).

Incremental global routing around the repairs stopped repair_timing on a
route that missed a moved pin (GRT-0703), so the round routes every net
globally and restores the guides. Extraction in the same session had
already been ruled out (DRT-1010, section 6).

Run 18 was the first round on run 14's route, and it also buffered every
SRAM data pin whose driver lay more than 200 um farther than the nearest
row beside or below its macro: 154 buffers, 105 of them at the north glyph
banks. The repair took setup from -0.915 to -0.122 ns, but the buffers
filled the top rows of the channels between the north banks, global routing
overflowed at 412 points on 77 nets by routing them over the SRAMs, and the
detailed route left 30 shorts on one net across glyph bank 1. Sign-off's
timing of that route read setup -5.255 ns, hold -2.194 ns and a clock slew
of 2,437 ps, on nets of 0.8 to 1.0 pF, and the buffers were taken out. A
trial of the antenna step on run 18's route took its 112 antenna nets to 17
in 7 minutes with no pin without access point.

Run 19 is one round on run 14's route without those buffers, with the
diodes for the input's antenna violations put in by the edit step. The
edit step split two clock leaves (7 sinks over 628 and 618 um) and copied
the four line buffer gates for their far clock pins (350 to 818 um). The
repair step took 2,299 s, most of it in the route of every net, which
ended with no violation after 11 iterations.

.. table:: Repair step of run 19, kit extraction, three corners

   ======================  ========  =========  ==============
   Step                    WNS (ns)  Hold (ns)  Slew ss / ff
   ======================  ========  =========  ==============
   Start                   -0.992    -0.060     642 / 103
   After design repair     -1.079    -0.057     156 / 43
   After timing repair     +0.033    +0.050     181 / 42
   ======================  ========  =========  ==============

Design repair resized 839 cells and inserted 350 buffers, and timing repair
inserted 41 buffers. The route of every net then broke the antenna rule on
108 nets. The antenna step stopped on a pin without access point::

   [ERROR DRT-1231] Pin u_control.style_color\[210\]_reg/RESET_B does not have access point

and a second try in the same session, with that cell's nets unrouted, left
1,500 shorts, so the step now keeps the full route when its route stops or
leaves a violation. Sign-off's timing, antenna, equivalence and structure
checks on run 19's route, against run 14:

.. table:: Sign-off checks of run 19's first round against run 14

   ============================  ==========================  ==========================
   Figure                        Run 14                      Run 19, round 1
   ============================  ==========================  ==========================
   Setup, ss                     -1.358 ns, 20 endpoints     -1.232 ns, 21 endpoints
   Setup TNS, ss                 -6.489 ns                   -4.874 ns
   Hold                          +0.022 ns                   +0.049 ns
   Slew over 0.5 ns, ss/tt/ff    779 / 290 / 114             630 / 250 / 95
   Worst slew, ss                3.471 ns, bank 0 addr0[0]   4.198 ns, bank 0 addr0[1]
   Load over, ss                 3                           1 (bank 4 dout1[31])
   Clock slew over 150 ps, tt    7 pins, 188.9 ps            7 pins, 176.3 ps
   Antenna nets                  114                         108
   Equivalence, structure        pass                        pass
   ============================  ==========================  ==========================

The flow's timing of that route, at the start of a second round, read
-0.633 ns where sign-off read -1.232 ns. The edit step's diodes had taken
the 108 violating nets, among them the longest write buses, out of the
extraction, and the repair had judged them on placement estimates. The
diodes now go in after the repairs.

Run 19's second round ran with the committed order (commit 65c98b9). Its
edit step changed nothing: no leaf was left with six sinks over 500 um, and
every macro clock pin had its driver near.

.. table:: Repair step of run 19's second round, kit extraction, three corners

   ======================  ========  ========  =========  ==============
   Step                    WNS (ns)  TNS (ns)  Hold (ns)  Slew ss / ff
   ======================  ========  ========  =========  ==============
   Start                   -1.075    -2.988    +0.049     630 / 95
   After design repair     -0.956    -3.422    +0.049     263 / 53
   After timing repair     +0.077    0         +0.054     267 / 53
   ======================  ========  ========  =========  ==============

Design repair resized 179 cells and inserted 218 buffers, timing repair
inserted 18 buffers and one hold buffer, and 108 antenna nets got diodes.
The round changed 1,125 nets and kept the guides of 44,963. Its route of
every net ended with no violation after 12 iterations (2,808 s for the
step), with 75 antenna nets. The antenna step routed those 75 nets again
beside the kept wires, with no pin without access point this time, and
ended with no violation after 4 iterations and 7 antenna nets by the
flow's check (518 s). Sign-off's run on that route (stopped once its
timing was read) found 7 antenna nets, but the rerouted nets had detoured:
848 slew misses at ss, the worst 6.191 ns on ``wire47523/A`` beside one of
the step's diodes, 5 load misses, setup -3.636 ns on 32 endpoints and a
recovery miss of -0.779 ns on the reset of ``u_control.cycle_count``. The
antenna step was taken out, and the round ends with its route of every net.

The 267 slew misses left at ss after design repair lie on nets whose
extracted wire is far longer than their pins' spread: the write buses of
the north banks in the write strip, and nets through the channels between
the north banks, such as ``_08928_`` into ``u_desc.cell_3329/S`` (325 um
between its pins, 441 fF of wire at ss). Design repair buffers a net by its
Steiner estimate, which sees no detour, so it leaves them; the route of
every net then detours again in the same crowded strip and channel mouths.

12 Sign-off Run of Run 19
=========================

``make signoff`` on run 19 (commit e7fd67d, 8 threads, 2,523 s) built the
final database and the GDS from the second round's route of every net, ran
the project's own checks and the whole sign-off run, and then the skew
check on the sign-off run's parasitics.

.. table:: Own checks of run 19's final layout and netlist

   ========================  ======  ==================================================================
   Check                     Result  Figures
   ========================  ======  ==================================================================
   Floorplan and pin sides   fail    46.00% at the floorplan, 52.40% placed; densest fetch window 59.2%;
                                     282 walker and fetch cells outside the region
   Scan chains               pass    8 chains of 924, 924, 924, 924, 924, 923, 640 and 70 flops
   Latency                   pass    16 advancing cycles for every pixel
   Scan shift simulation     pass    8 chains, 988 bits each, at 50 ns
   Reset four-state check    pass    5 resets, 11 control outputs known after each
   Skew, ss                  fail    core 1.028 ns, AXI 0.281 ns, pixel 0.034 ns
   Skew, tt                  pass    core 0.536 ns, AXI 0.163 ns, pixel 0.021 ns
   Skew, ff                  pass    core 0.339 ns, AXI 0.108 ns, pixel 0.016 ns
   ========================  ======  ==================================================================

.. table:: Sign-off figures of run 19 against run 14

   ============================  ==========================  ==========================
   Figure                        Run 14                      Run 19
   ============================  ==========================  ==========================
   Verdict                       OPEN, 25 passed             OPEN, 25 passed
   Setup, ss                     -1.358 ns, 20 endpoints     -0.937 ns, 27 endpoints
   Setup TNS, ss                 -6.489 ns                   -5.645 ns
   Hold                          +0.022 ns                   +0.053 ns
   Slew over 0.5 ns, ss/tt/ff    779 / 290 / 114             608 / 190 / 70
   Worst slew, ss                3.471 ns, bank 0 addr0[0]   2.663 ns, bank 0 din0[3]
   Load over, ss                 3                           1 (bank 4 dout1[30])
   Clock slew over 150 ps, tt    7 pins, 188.9 ps            7 pins, 172.5 ps
   Antenna nets                  114                         75
   Power, tt workload            120.2 mW                    120.7 mW
   IR drop, VPWR / VGND          0.041% / 0.028%             0.041% / 0.028%
   Core skew at ss (own check)   0.855 ns                    1.028 ns
   ============================  ==========================  ==========================

The sign-off run ended::

   OPEN  antenna      0 of 1 items passed, 203 s
         fail nets: 75 nets break an antenna rule: _00018_ on met4 at u_cache.g_bank[0].u_bank.u_sram/wmask0[0] (ratio 476.13, at most 400.00), ...
   OPEN  electrical   11 of 19 items passed, 319 s
         fail slew/func/ss_100C_1v60: 608 pins over; worst u_cache.g_bank[0].u_bank.u_sram/din0[3] 2.663 ns (at most 0.5), ...
   OPEN  slack        44 of 45 items passed, 321 s
         fail setup/func/ss_100C_1v60: -0.93739 ns (at least 0), ld_data[3] to u_cache.g_bank[0].u_bank.u_sram/din0[3]; 27 of 12982 endpoints miss, by 5.645 ns in all
   OPEN  clocks       20 of 22 items passed, 421 s
         fail slew/func/tt_025C_1v80: 172.48 ps (at most 150), u_cache.g_bank[0].u_bank.read_data[1]_reg/CLK; 7 of 6253 pins over
   PASS  drc          3 of 3 items passed, 1969 s
   PASS  lvs          11 of 11 items passed, 1135 s
   figures: ... cell_area_um2=6.4196e+05 wire_length_um=3.3361e+06 power_mw=120.65 period_ns=12.121 setup_slack_ns=-0.93739 hold_slack_ns=0.052949 ...
   SIGNOFF OPEN txc (not signed off): 25 passed; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every open figure moved the right way, and none closed: the worst setup
path, the worst slews and the worst antenna ratio (20,137 on the net into
glyph bank 0's ``din0[3]``) are still the north banks' write buses. The
core skew at ss grew: the latest pin is now line buffer 3's ``clk1``
(8.171 ns), which stayed on its gate when the gate's copy took ``clk0``,
and the copied pins are the earliest at tt and ff. The fetch region's
densest window rose from 55.1% to 59.2%, under the 60% bar, since the
rounds' buffers and diodes go in without the room step.
