.. ----------------------------------------------------------------------------
.. burn_down.rst
.. Closure of the base revision after run 19, by cause
.. ----------------------------------------------------------------------------

==============
Burn-down Runs
==============

1 Starting Point
================

Run 19 ended SIGNOFF OPEN with 25 checks passing (``closure.rst``, section
12). The open figures are listed below, with the cause that run 19's
databases showed for each.

.. table:: Open figures of run 19

   ==============================  ==========================  =============================================
   Figure                          Run 19                      Cause read from the run
   ==============================  ==========================  =============================================
   Setup, ss                       -0.937 ns, 27 endpoints     ``ld_data`` reaches the six banks' ``din0``
                                                               through logic alone
   Slew over 0.5 ns, ss            608, worst 2.663 ns         north banks' write buses with no rows beside
                                                               their pins
   Antenna nets                    75, worst ratio 20,137      the same buses, routed in one long strip
   Clock slew over 150 ps, tt      7 pins, 172.5 ps            a leaf over the channel mouth at bank 0
   Core skew, ss (own check)       1.028 ns                    SRAM clock copies made after the balance
   Region cells outside (own)      282                         spread before the tree ran without the groups
   ==============================  ==========================  =============================================

2 Load Stream Registered
========================

The load unit now holds each tile data word, its address and its bank in a
write register beside the load pins (commit 2fa1b20, an RTL change after
freeze, review rows RF-1 and R3-1 to R3-4). The walker's read hold applies
to the registered word, so a write waits in the register while the walker
reads its tile row. The bench passes all 11 runs, with the loads case grown
to 30 lines, coverage is 99.58% of lines, and the mutant run catches 29 of
30. The synthesized netlist has 30,464 cells.

3 Rows Beside the Macros and the Descriptor Region
==================================================

The glyph banks stand 27.20 um and the line buffers 21.76 um in from the
core's long edges, so that 9 and 7 whole rows with taps lie between each
write port and the edge (commit 645785a). The outline is the frozen one.
The descriptor list has a region of its own in the west zone, 450 by
700 um after a first box of 410 by 540 um, in which the placer raised the
density to 59% (GPL-0302). The region groups now fence the spread before
the clock tree as well: without them that spread had moved the AXI
register file 2,400 um east and 282 walker and fetch cells into the bank
gaps in runs 14 to 19.

The floorplan check holds the new rules. On run 19's final database it
fails with 14 faults (every macro flush with the long edge, 56 fetch cells
outside the region, the descriptor region missing, and every AXI register
and 769 shadow style colors outside their regions). On run 22b's global
placement it passes, with the walker and fetch region's densest window at
54.2%.

The rows also drew logic, and placing the load unit took four tree-stage
runs of run 22b, each from the same placement, with the region groups
fencing the spread before the tree. The figures are the tree stage's own,
on placement estimates at ss.

.. table:: Place of the load unit in run 22b

   ================================  ==============================================  ==================
   Load unit                         Outcome                                         Setup after repair
   ================================  ==============================================  ==================
   free                              write register in the strip above glyph bank    -0.037 ns
                                     0; global routing needed 7.0 m of wire against
                                     4.0 m, with 18,846 overflow (14,128 over the
                                     north banks) after five congestion iterations
   with the register file, west      write enables 2.7 mm from the walker            -6.773 ns
   edge
   in the descriptor box             write enables through long repeater chains      -6.095 ns
   in the fetch box, with the        hold logic beside the walker                    -0.008 ns
   walker (committed)
   ================================  ==============================================  ==================

Soft blockages over the strips, tried first, made the spread diverge
(GPL-0305): the placer takes every blockage's area off every region's area,
and the register region's free area came out negative. The strips still
hold 1,500 cells after the committed tree stage (1,002 long-wire repeaters
and 436 resampler cells beside the line buffers' write pins).

Global routing of the committed tree stage's database is no better. Five
congestion iterations left 23,389 overflow and 7.27 m of wire::

   met1   1002803   364841   36.38%   7 /  2 /  7949
   met2    889133   265421   29.85%   1 / 10 / 13531
   Total  3194845   892138   27.92%  11 / 17 / 23389

Of it, 15,819 lie over the north banks and 6,550 over the south banks,
13,585 of them between x = 1,000 and 1,500 um (glyph banks 0 and 1). The
nets most often named there are two-pin nets between a repeater in the
channel and a repeater in the rows above the bank, at the same x: a read
address of bank 1 (driver at y = 721 um, its next repeater at y = 1,235
um), and repeaters that design repair put on Steiner points over the
macros, which the legalizer then moved to the nearest row, now the strip
beyond the macro rather than the channel. The rows beside the macros thus
draw repair buffers across the SRAMs. A fix is to keep the strips free of
rows or blocked during the placement stages and open them to the route
stage's repair only; the placer's region bug rules out blockages while
the regions fence a global placement. Moving the 1,221 cells of the strips that reach no pin of their macro to
the channel side, behind hard blockages, made it worse (31,063 overflow,
7.93 m), so the strips were not the main cause.

The spread before the tree is one cause. Half-perimeter wire length,
summed over the signal nets, shows it:

.. table:: Wire length by stage (half-perimeter, m)

   ================  ======  =======
   Database          Run 17  Run 22b
   ================  ======  =======
   global place      3.353   3.447
   detail place      3.831   3.993
   clock tree        2.887   5.191
   ================  ======  =======

With the region groups in force, the placer starts their cells from the
region's centre (GPL-0051: 25,652 of 25,979 region cells in run 22b) and
the spread undoes the placement. Without the groups, in runs 14 to 19, it
shortened the wire but moved the register file 2,400 um east and 282
walker and fetch cells out of their region. It is not the only cause: a
tree stage of run 22b with the spread switched off (CLOCK_SPREAD=0) ended
at 5.00 m, with setup at -2.375 ns against -0.297 ns, and five congestion
iterations of global routing left 16,362 overflow and 7.29 m of wire. The
spread stays on, and the cause of the rest is open: the placement's wire
length is close to run 17's (3.99 m against 3.83 m at detail place), yet
global routing detours far more on the new floorplan.

The picture ``txc_r22b_tree.png`` shows run 22b after the tree stage with
the spread and the load unit in the fetch box, without fill, taps or wires.
Against run 19's (``txc_place.png``) the channel is nearly empty, the west
zone holds the descriptor list and the register file, and the gaps between
the banks are full of cells from end to end (run 19's were partly filled),
with more in the rows beyond the macros.

The floorplan check passes on the committed tree stage's database: every
region's cells inside it, and the walker and fetch region's densest window
at 54.4%. The room step moved 10 and 39 cells in the fetch and descriptor
boxes.

3.1 The Style Color Table
-------------------------

The cause of run 22b's overflow is one bus. Half-perimeter wire length by
net class at global placement shows the register file's 512 style color
outputs, from the table in the west zone to the shadow copies in the east,
as most of the block's wire:

.. table:: Style color nets at global placement (half-perimeter)

   =======  ==============  ================  ======================
   Run      All nets (m)    Style nets (m)    Style nets' share
   =======  ==============  ================  ======================
   17       3.353           1.677             50%
   22b      3.447           1.882             55%
   24       2.095           0.092             4%
   =======  ==============  ================  ======================

Run 17 routed it through the channel, which was 391 um then. In run 22b
the channel is 337 um, the rows above and below the banks took the
repeaters that design repair put on the bus's Steiner points over the
macros, and the nets between those rows and the channel crossed the banks.

Run 24 (flow of commit 80cc176) put the table's 512 flops with their byte
enables, holds and read selection (1,898 cells, chosen by connectivity)
into the east region, so that the write word, strobes and address and the
selected read word cross the block instead (about 130 nets). The stage
figures:

.. table:: Run 24 against run 22b

   ==============================  ==========  ==========
   Figure                          Run 22b     Run 24
   ==============================  ==========  ==========
   Wire at global placement (m)    3.447       2.095
   Wire at detail placement (m)    3.993       2.515
   Wire after the tree stage (m)   5.191       3.778
   Routing overflow, 5 iterations  23,389      9,772
   Routed wire, 5 iterations (m)   7.27        5.44
   ==============================  ==========  ==========

Three causes remain, each read off run 24's reports:

- Of the 9,772 overflow, 8,246 lie in routing cells of no capacity, over
  the macros: mostly vertical, over the south banks between y = 338 and
  469 um, on nets between the channel and the rows beyond the banks
  (glyph write data, bank data, the aligner's window selects). At the tree
  stage 1,495 cells stood in those rows: 836 long-wire repeaters and 584
  resampler cells.
- Design repair cut long nets into chains of small repeaters. The write
  path from ``s_axi_awaddr[4]`` to the table crossed 3.8 mm through 86
  repeaters 43 um apart, 0.21 ns each at ss (18 ns against half a clk_axi
  period), and the aligner's window select was a daisy chain of 21
  repeaters over 1.3 mm. The timer gave each stage of the first chain
  0.05 ns of slew against the SDC's 0.50 ns; the repair's own estimate of
  a long wire's slew runs far above the timer's. A trial repair of that
  one net placed 86 repeaters against 0.50 ns, 49 against 0.75 ns, 34
  against 1.0 ns and 21 against 5.0 ns (0.19 ns the largest stage slew).
  At the tree stage setup stood at -5.284 ns at ss (1,017 endpoints before
  repair): the table's write (464 endpoints, -2.95 ns) and read
  (``s_axi_rdata``, -4.56 ns) paths, whose nets ran through the rows above
  the north banks, and the aligner's window samples (-4.45 ns).
- The spread before the tree started 25,980 region cells from their
  regions' centres (GPL-0051) and took the wire from 2.52 m to 3.78 m.

The picture ``txc_r24_tree.png`` shows run 24 after the tree stage: the
channel nearly empty again, the gaps between the banks full, and a line
of cells along every strip.

The fixes, in commit 24597ed, are one for each: the write strips are
blocked from design repair until the route stage opens them for its
repair; design repair runs first against the library's slew limit of
1.5 ns and then against the SDC's; the spread is off; and the table and
the register file stand in the channels' band at each end of the block
(the table in a 360 um box at the east end of the line store's channel),
so that the nets between them run along the channels.

3.2 Run 25
----------

Run 25 took the fixes through the tree stage and global routing, in a
checked-out copy of commits 24597ed to c6034ef (synthesis of RTL 2fa1b20
taken from run 24). Two first attempts stopped and were repaired in the
flow: global placement on the register region (GPL-0301: the placer took
the gap mouths' 30,216 um2 of soft blockages off the register band's
36,482 um2, so the band now reaches 100 um beyond the channel and the
floorplan counts that area), and the placement check on the taps under
the strips' blockages (DPL-0004, so the check runs with the strips open).

.. table:: Run 25 against run 24, by stage

   ===============================================  ==============  ==============
   Figure                                           Run 24          Run 25
   ===============================================  ==============  ==============
   Wire at global placement (m)                     2.095           2.113
   Design repair's repeaters                        7,517           4,877
   Design repair's run time (s)                     1,285           583
   Cells in the write strips after detail place     798             0
   Wire at detail placement (m)                     2.515           2.473
   Setup at detail placement, ideal clocks (ns)     (not repaired)  +0.132
   Tree stage's run time (s)                        876             237
   Setup after the tree stage at ss (ns)            -5.284          -0.049
   Hold after the tree stage at ss / ff (ns)        0.236 / 0.018   0.188 / 0.010
   Routing overflow, 5 iterations                   9,772           241
   Routed wire, 5 iterations (m)                    5.44            4.37
   ===============================================  ==============  ==============

The route stage's own global routing then converged with no overflow and
4.41 m of wire (2 min 15 s), the first global route of the present
floorplan to do so. On its parasitics setup stood at -1.00 ns (TNS
-43.91 ns) and hold at -0.08 ns. The repair on the global routes
(``ROUTE_REPAIR=1``, margins of 20% on slew and load, 0.10 ns on setup and
0.05 ns on hold) put in 458 repeaters against the library's slew limit and
2,196 against the SDC's, resized 7,162 cells, and brought setup to
+0.110 ns and hold to +0.052 ns; the second pass against the SDC's limit
took 25 minutes on global routing parasitics. The second global route
converged with no overflow and 4.58 m of wire; on it setup stood at
+0.01 ns and hold at -0.52 ns (TNS -71.18 ns), which the ECO rounds take
on extracted parasitics. Antenna repair put in 684 jumpers and 2,079
diodes over five iterations and left no violation.

Detailed routing did not converge in time: 75,289, 62,083, 60,366,
44,219, 39,504 and 36,679 violations after its first six iterations,
about two thirds of them met1 shorts, where run 17 had 40,355 and 23,595
after two and none after 17. It was stopped after 85 minutes. Without
the spread before the tree, run 25's cells stood at 50 to 100% in many 25
um windows after the route stage's repairs (run 17's, spread to 40%,
under 70%). Run 27 repeats run 25 from its design repair, with one free
site kept beside every cell at each legalization (commit ff432fd). The picture ``txc_r25_tree.png`` shows run 25 after
the tree stage: the write strips empty under their blockages (red), the
gaps between the banks clear but for the one between glyph banks 0 and 1,
the table's box at the east end of the line store's channel and the
register file in the west zone's band.

3.3 Run 27
----------

Run 27 repeats run 25 from its design repair with one free site kept
beside every cell at each legalization (commit ff432fd, in a checked-out
copy). Legalization with the padding moved cells 2.6 um on average (336.5
um at most) and lengthened the placement's wire by 8%, to 2.54 m. The
tree stage ended at -0.108 ns of setup at ss and +0.008 ns of hold at ff.
Global routing converged with no overflow and 4.69 m of wire; setup stood
at -0.96 ns on its parasitics. The repair on the global routes put in 570
and 2,430 repeaters in its two slew passes, resized 7,548 cells and
reached +0.102 ns of setup and +0.051 ns of hold; the second global route
converged with no overflow and 5.16 m, and after antenna repair (881
jumpers, 3,229 diodes, no violation left) setup stood at -0.96 ns (TNS
-4.60 ns) and hold at -0.65 ns (TNS -94.37 ns) on the routes' parasitics.

Detailed routing on 14 threads began with 98,848 violations after its
first iteration, against run 25's 75,289, so the padding did not serve.
It was stopped, and one iteration was run again to write its violations
for reading (section 3.4).

3.4 Where Detailed Routing Fails
--------------------------------

One iteration of detailed routing was run again on run 27's route stage
database (14 threads) to write its violations: 98,848 after the first
iteration and 82,881 after the second. The report holds 20,221 of them
(the router writes at most 10,000 of each kind: shorts and metal spacing
filled it), 10,371 on met1 and 7,242 on met2. By place:

.. table:: Run 27's written routing violations by area

   ===============================================  ==========  =====
   Area                                             Violations  Share
   ===============================================  ==========  =====
   West zone, x under 610 um                        17,970      89%
   Descriptor box (x 120 to 570, y 290 to 990 um)   17,029      84%
   Register band (x under 120 um)                   761         4%
   Style table box                                  102         1%
   East zone                                        871         4%
   ===============================================  ==========  =====

The nets most often named are unnamed repair and logic nets, the list's
``u_desc.entries`` bits (3,575) and the supplies at cell pins. The list's
storage, 2,048 entry flops with their write and read selection in a
450 by 700 um box (38.8% full on average once the scan flops and the
blockage area are counted), is the block's densest wiring, and the placer
packs a region to the global density target rather than to its box's
average. Global routing does not see it: its cells of 6.9 um hold the
tracks but not the pin access. Run 17, with the list spread along the
glyph channel in the fetch region (12.7%) and a spread to 40% before the
tree, routed clean.

The fixes for the next run, in the flow settings: the descriptor box takes
1,100 um of the west zone's 1,224 um height (494,364 um2, 23.7% full), the
placement density target is 40% (50% before), and the free site beside
every cell is dropped again (``CELL_PAD_SITES=0``). Run 28 takes them from
the floorplan on.

3.5 Runs 30 and 32: Route Adjustments and the AXI Clock
-------------------------------------------------------

Run 25's global route kept back 15% of met1, 10% of met2 and nothing on
met3 and met4, converged, and left detailed routing 75,289 violations after
its first iteration. Higher adjustments make global routing see the tracks
that pin access and vias take. On run 30's tree database (the descriptor
box of 1,100 um, density 40%), with 30 congestion iterations:

.. table:: Global routing of run 30's tree database

   ========================  ========  =========  ================================
   Kept back, met1 to met4   Overflow  Wire (m)   Note
   ========================  ========  =========  ================================
   45, 35, 15, 10%           887       5.30       descriptor box, table's box
   30, 25, 10, 5%            0         4.26       core trunk detoured (below)
   30, 25, 0, 0%             0         4.14       run 32's tree database, committed
   ========================  ========  =========  ================================

With 30, 25, 10 and 5% the route stage of run 30 read -3.28 ns of setup and
-0.57 ns of hold (TNS -188.9 ns) on the routes' parasitics, against +0.142
and +0.050 ns at the end of its tree stage. Two causes, read from the
paths with the clocks expanded:

- The AXI clock had one tap, at the mean x of its 640 sinks (3,638 um), the
  style table's 512 flops pulling it east. The tree builder cloned the tap
  for the register file's 128 flops in the west zone and built no tree
  below the clone: one net from clone_1_clock_axi_tap drove 128 pad
  buffers over 500 um (0.66 pF), 0.68 ns at ff on placement estimates and
  1.27 ns on global routes, so u_axi.s_axi_bvalid_reg was clocked 1.0 ns
  late (hold -0.574 ns from s_axi_wvalid). Runs 25 and 27 had the same
  clone. Now each group has its own chain of the core path's stages and
  its own tap (clock_axi_tap, clock_axi_west_tap), and both taps' nets get
  trees.
- The core trunk's net from clock_core_split_1_1_2 (x 3,777 um, y 645 um)
  to the splits at 3,146 and 4,403 um detoured to the south edge (guides
  down to y 41 um) around the table's box: 0.525 pF where placement
  estimates gave 0.285 pF, so the capture registers of u_control's
  style copies were clocked 0.43 ns late at ff (hold -0.452 ns from
  u_axi.style_color). Clocks keep to met3 and met4, and met3 is the
  channel's only horizontal clock layer, so met3 and met4 now keep all
  their tracks: the same net is then 0.326 pF.

Run 32's tree stage (commit 4dfa71f) put the west chain's tap at x 327 um
for registers centred at 68 um and gave the west tap a tree of 16 leaves.
The tree stage ended at +0.103 ns of setup at ss and +0.048 ns of hold at
ff; global routing converged with no overflow, and the routes' parasitics
read -0.20 ns of setup (TNS -1.04 ns) and -0.06 ns of hold (TNS -0.09 ns)
before the route stage's repair.

3.6 Where Run 32's Detailed Routing Stalled
-------------------------------------------

Run 32's route stage repaired 7,131 slew violations on the routes'
parasitics (1,700 buffers, 6,325 cells resized), brought setup to +0.112
ns before its second global route, and ended at -0.08 ns of setup (TNS
-0.14 ns), +0.05 ns of hold and one antenna net, with no overflow.
Detailed routing (12 threads) then went, iteration by iteration::

   39,621  20,504  20,086  7,304  3,809  2,310  1,727  1,612
    1,408   1,191     789    531    379    354    253    253

The first 15 iterations took about 55 minutes and the sixteenth 15
minutes with no gain, so the run was stopped. The report written after
the tenth iteration puts all 789 of its violations (561 shorts, 224
spacing; 443 on met1, 289 on met2) in one 200 um square of the descriptor
box, x 200 to 400 um and y 700 to 900 um, on the list's entry nets and
repair nets. In the route stage's database that square's 50 um windows
are 51 to 84% full, where the box's 253 windows average 30% (36 over 60%,
11 over 70%). Of its contents, the list's own cells take 42% of the area:
the placer packs a cluster to its density target (40%), not to the box's
mean. The route stage's repair buffers add 17% (269 wire, 185 slew and 32
load buffers, 400 of them below the list's own gates), clock leaf buffers
2% and taps 2%.

A room step after the route stage's repair (run 33, commit b3887b3) moved
366 cells up to 300 um out of windows over 55%: windows over 60% fell only
from 36 to 26, and setup fell from +0.11 to -6.29 ns on the second global
route, so the step was reverted (commit fffcbf8). The same step runs in
the ECO rounds after their last repair.

3.7 Run 35: Placement Density 35%
---------------------------------

Run 35 repeats run 32 from global placement with the placement density
target at 35% (run 30's scan database, flow of commit 0c0012d, 8 threads).
Global placement took 14 minutes, design repair 5 and the tree stage 2.5;
the tree stage ended at +0.053 ns of setup at ss and -0.031 ns of hold at
ff (one endpoint). The route stage (11 minutes, against 35 in run 32)
repaired 6,955 slew violations on the routes' parasitics with 1,482
buffers, and ended at +0.05 ns of setup, +0.03 ns of hold and no overflow.
Its descriptor box had 13 windows of 50 um over 60% (6 over 70%, the
densest 77%), where run 32's had 36 (11, 84%). Detailed routing (8 threads,
25 minutes, 3.33 m of wire) went::

   33,972  16,560  15,680  4,082  1,828  1,042  773  679  561  368
      213      39      12     12      1      1    1    1    1    1
        1       1       1      1      0

and wrote its database with no violation.

3.8 Run 35's ECO Round and Sign-off
-----------------------------------

Run 35's ECO round read its routed database with the kit's extraction at
three corners: -0.324 ns of setup at ss, -0.012 ns of hold, 659 slew
violators at ss. Design repair left 66, timing repair reached +0.098 ns
of setup and +0.052 ns of hold on that extraction, and 106 antenna nets
got diodes (11 pin names not found). The room step then moved 4 cells in
the fetch box and 258 in the descriptor box. The round routed the 2,837
changed nets again beside the wires of 37,161 kept ones; that route
converged (30,830 violations after the first iteration, none after the
tenth).

Sign-off (``make signoff`` at commit e4abfd6, stopped once the causes
below were read) gave, on the sign-off command's own report:

.. table:: Run 35's sign-off, the checks that did not pass

   ============  ======  ===============================================================
   Check         Result  Figures
   ============  ======  ===============================================================
   slack         FAIL    setup -20.043 ns at ss (539 of 13,057 endpoints), worst
                         u_desc.ahead_group[4]_reg; -5.283 ns at tt; hold -0.035 ns
                         at ff (4 endpoints); pulse width -0.835 ns at
                         u_desc.ahead_index[0]_reg/CLK
   electrical    OPEN    4,432 pins over 0.5 ns at ss (worst 24.07 ns,
                         u_desc.ahead_group[3]_reg/D), 137 over their load limit
                         (u_desc.entries[81][3]_reg/Q 1,097 fF)
   clocks        FAIL    350 of 6,300 clock pins over 150 ps at tt (worst 2,660 ps,
                         u_desc.ahead_index[0]_reg/CLK); port skew 0.577 ns at ss
                         (u_control.field_count[2]_reg)
   antenna       OPEN    285 nets over the ratio (worst 2,415.65 against 400)
   ============  ======  ===============================================================

Design, size, structure, equiv, crossings, bench, gatesim, grid,
placement, coverage, macros, parasitics, corners, power, constrained,
sdc, exceptions, mutants and ir passed; the run was stopped before
routing, DRC and LVS had been read. Of the project's checks, the
floorplan check passed (densest window 58.9%), the latency check, the
shift simulation and the reset check passed, and the scan check failed on
a synchronizer's first stage whose net the round had given eight antenna
diodes (the check now leaves diodes out, commit 9fc1159, and passes on
that database).

The misses lie where the room step moved cells: comparing the round's
output with its input, 270 cells moved more than 20 um, up to 692 um,
among them flops (u_desc.ahead_group[10]_reg 675 um,
u_desc.entries[126][5]_reg 626 um, u_control.field_count[2]_reg 692 um)
whose nets and clock leaves the step stretched after the last repair. The
step is off in the ECO rounds since commit 7381b35 (``ECO_ROOM=0``), and
run 38 repeats run 35's round and sign-off without it.

3.9 Run 38: the ECO Round Without the Room Step
-----------------------------------------------

Run 38 repeats run 35's ECO round, final stage and sign-off at commit
7381b35 (room step off), on run 35's detailed route. The round read the
same extraction (-0.324 ns, 659 slew violators at ss), repaired to +0.098
ns of setup and +0.052 ns of hold, gave 106 antenna nets diodes, changed
2,844 nets and kept the wires of 37,711; its global route reported
congestion, and its detailed route converged (21,631 violations after the
first iteration, none after the ninth).

.. table:: Run 38's sign-off, the checks that did not pass

   ============  ======  ===============================================================
   Check         Result  Figures
   ============  ======  ===============================================================
   slack         FAIL    setup -0.836 ns at ss on 29 of 13,057 endpoints, worst
                         s_axi_araddr[3] to u_axi.s_axi_rdata[10]_reg/D; hold
                         -0.034 ns at ff on 5, worst u_control.line_cycles[7]_reg to
                         u_axi.line_cycles_max[7]_reg
   electrical    OPEN    1,886, 696 and 358 pins over 0.5 ns at ss, tt and ff (worst
                         3.583 ns, u_control.cell_408/A); 10 pins over their load
                         limit at ss (u_axi.style_color[398]_reg/Q, 444.6 fF)
   clocks        OPEN    159 of 6,300 clock pins over 150 ps at tt (worst 978.24 ps,
                         u_resample.row_base[6]_reg/CLK)
   antenna       OPEN    148 nets over the ratio (worst 1,911.28 on
                         u_control.style_color[492]_reg/D, met3)
   ============  ======  ===============================================================

Placement, routing, DRC (the kit's deck, SRAMs as black boxes, density
not checked), LVS, IR drop, power (122.37 mW), equivalence, gate-level
simulation, crossings, bench, coverage, mutants, constraints and the rest
passed: SIGNOFF FAIL, 24 passed, failed slack, open antenna, clocks and
electrical. The skew check on sign-off's parasitics failed at ss (core
0.921 ns, AXI 0.616 ns) and tt (core 0.627 ns) and passed at ff. The project's
floorplan check failed (densest window 77.9% at (233, 723) um, the spot of
section 3.7), the scan check failed on the synchronizer stage's diodes as
in run 35 (the check of commit 9fc1159 leaves diodes out), and the latency
check, the shift simulation and the reset check passed.

Comparing the final database with the round's input, the worst nets were
stretched by the round's route, not by moves: config_style_color[398]
(u_axi.style_color[398]_reg/Q to four loads) went from 113 to 2,309 um,
config_style_color[431] from 193 to 2,229 um, and the clock leaf
clknet_3_4__leaf_u_resample.stage_clk from 490 to 2,580 um. The round
routes its changed nets globally with every other net and gives the kept
nets their former guides back, so the changed nets' new guides assume
room that the kept wires still hold, and that global route reported
congestion. Run 35's own route stage, routing everything, had converged
with none. The setup miss is the AXI read path of review row R4-9: its
margin at the tree stage was +0.083 ns in run 25, and the table's read
selection sits 3.5 mm east of the AXI pins.

3.10 Runs 41 and 42: the ECO Round's Global Route Beside Kept Wires
-------------------------------------------------------------------

The global router counts the wires of routed nets as obstructions and
routes only the nets that have none. Read on run 35's routed database with
every wire in place, ``global_route`` (the route stage's settings) routed
no net and gave met1 618,840 tracks' worth of resource; with every wire
destroyed first it routed 40,000 nets with no overflow on 825,693. Run
38's round routed its 2,287 changed nets so: round the kept wires and with
the route stage's adjustments on top of them, it reported congestion at
567 places, 502 of them in the descriptor box and 59 in the style table's,
and the changed nets' guides detoured (config_style_color[398]'s spanned
3,319 to 3,836 um in x and 607 to 1,263 um in y, for pins within 50 um).

Run 41 (commit 8bf4add, on run 35's route and run 38's extraction) routed
the changed nets with no adjustment, and gave the crossings between
clk_core and clk_axi a hold uncertainty of 0.15 ns in the round (run 38's
round had read +0.052 ns of hold after its repair where sign-off read
-0.034 ns at ff on one such crossing, whose clock paths share no cell).
Its global route reported 6 congested places, all in the descriptor box,
and its detailed route converged (24,366 violations after the first
iteration, none after the thirteenth; 3.49 m of wire against run 38's
3.59 m). Still, 96 nets came out more than twice their pin box plus
200 um long (163 in run 38), the style table's outputs first
(style_color[55] from 100 to 2,555 um, its guides reaching 3,347 um in x
and 48 um in y), round gcells whose tracks the kept wires' short pieces
fill in the router's count. Sign-off (stopped in the skew check after the
command's run) read SIGNOFF OPEN, 24 passed: hold passed at every corner,
and setup (-4.255 ns at ss, u_control.strobe_pending_reg to
u_control.style_color[242]_reg/D), slew (1,253 pins over 0.5 ns at ss,
worst 7.281 ns), load (17 pins), clock slew (306.66 ps at tt) and antenna
(106 nets, none of them among the 106 of the round's input) were open.

Run 42 (commit d20ebf0) detaches every wire from its net for the round's
global route and attaches it again afterwards (``route_globally``,
``flow/route_common.tcl``), so the changed nets get their guides from a
route of every net with the route stage's settings, as the route stage
itself makes them, and the kept nets keep their wires and former guides.
Its global route reported no congestion. The detailed route took longer
than run 41's, since the changed nets now take their short paths through
the descriptor box's dense spot: 27,177 violations after the first
iteration, 85 after the sixteenth, none after the twenty-eighth, and the
round took 5,349 s on 12 threads (run 38's 782 s), most of the last
iterations on one worker in the descriptor box. No net came out more than
twice its pin box plus 200 um long but two trunk nets that the round did
not touch (clock_core_tap_2_out, 2,355 um before and after), and the
wire came to 3.34 m (run 41 3.49 m, run 38 3.59 m). The round's output had
89 nets over the antenna ratio; commit 5d4e5b2 adds up to three antenna
passes after the round's route (diodes beside the new violations' pins and
a route of those nets), which run 42 ran without.

.. table:: Run 42's sign-off, the checks that did not pass

   ============  ======  ===============================================================
   Check         Result  Figures
   ============  ======  ===============================================================
   slack         OPEN    setup -0.309 ns at ss on 18 of 13,057 endpoints (TNS -2.436
                         ns), worst s_axi_araddr[2] to u_axi.s_axi_rdata[30]_reg/D;
                         hold met at every corner (+0.063 ns)
   electrical    FAIL    106 pins over 0.5 ns at ss, 2 at tt (worst 1.023 ns on
                         u_lines.g_bank[1].u_bank.u_sram/clk1); no load miss, so the
                         pending row for loads failed the check (the row is gone)
   clocks        OPEN    151 of 6,300 clock pins over 150 ps at tt (worst 301.05 ps,
                         u_desc.entries[7][7]_reg/CLK)
   antenna       OPEN    89 nets over the ratio (worst 774.50 against 400)
   record        FAIL    setup and wire length differ from run 38's record (the run
                         did not record)
   ============  ======  ===============================================================

Placement, routing, DRC, LVS, IR drop, power (122.19 mW), equivalence,
gate-level simulation, crossings, bench, coverage, mutants and the rest
passed: SIGNOFF FAIL, 24 passed. The project's skew check read clk_core
0.983 ns at ss (earliest u_lines.g_bank[1].u_bank.u_sram/clk1, latest
u_desc.entries[219][6]_reg/CLK) and passed at tt and ff; AXI 0.501 ns and
pixel 0.054 ns at ss. The floorplan check read 77.9% at (233, 723) um, as
in run 38. The electrical and clock misses no longer come from the round's
route. Of the 106 slew misses at ss, the clock ones sit on the line buffer
gates' nets: each far SRAM clock pin's buffer stood beside that pin, so a
gate (sdlclkp_4) drove 914 um of wire to it, and its own SRAM pin beside it
saw 1.023 ns. The clock slew misses sit on leaves in the descriptor box
whose flops the tree stage's room step had moved after the tree was built:
clknet_leaf_89_clock_core_registers_0_out's flops lay within 30 um of each
other before the step and up to 270 um apart after it
(u_desc.entries[7][7]_reg from (330, 671) to (152, 864) um), a leaf of
1,008 um. The setup miss is review row R4-9's AXI read path: the round
repaired it to +0.098 ns on its input's extraction, with placement
estimates for the nets that it changed, and lost 0.4 ns once those were
routed.

3.11 Runs 43 to 46: Room, a Second Round and the Tree Stage's Flops
-------------------------------------------------------------------

The descriptor box's dense spot starts at design repair. In run 35's
global placement the 100 um square at (200, 700) um held 34% cells, the
density target; design repair's buffers took one 50 um window at
(289, 671) um to 97.8% at detailed placement (58 repair buffers there, 30
of them buf_16, on the list's write enables: each enable drives the 8 bit
muxes of one entry, which the placer spreads over the bit columns up to
500 um apart). The tree stage's room step brought the box to 57.5%, and
the route stage's repair took it to 74.6% at (233, 723) um. Run 43 ran run
35's tree stage with the room step at 40% (``ROOM_DENSITY=0.40``): it moved
714 cells in the descriptor box and left a window of 94.7% at (345, 723)
um, 34 of its buf_16 repeaters and 46 load repeaters in all, and was
stopped. The global placer takes no padding per instance either: with two
sites on each side of the 7,857 list cells (``set_placement_padding
-instances``), its movable area in the descriptor box stayed at
111,856.8 um2. The floorplan check's window stays open.

Run 44 runs a second ECO round on run 42's first at commit 54d3521: its
repair changed 786 nets and routed 610 of them again, and its detailed
route went through the same dense spot: 12,556 violations after the first
iteration, 56 after the twenty-seventh, and 2 left when it stopped at the
fortieth, after 2 h 20 min on 6 threads (at low priority beside run 46).
Its first antenna pass then gave 42 nets diodes and was stopped in its
route (144 violations), to leave the machine to runs 45 and 46. A
second round is not the way to the AXI read path's last 0.3 ns while the
dense spot stays.

Run 45 runs run 35's scan-stitched database from the tree stage at commit
6bc2a77: the room step leaves flops and latches in place (it moved 351
other cells in the descriptor box, densest window 57.2% after the stage),
and the buffer of a far SRAM clock pin whose root is a gate stands beside
the gate. Its route stage ended at +0.04 ns of setup and +0.05 ns of hold
on the routes' parasitics, and its detailed routing reached no violation
after 17 iterations (32,781 after the first). Read on the extraction of
each route stage's detailed route with the kit's rules (the ECO round's
extraction, not sign-off's), against run 35's:

.. table:: The tree stage's change on the routed databases of runs 35 and 45

   ==========================================  ===============  ===============
   Figure                                      Run 35           Run 45
   ==========================================  ===============  ===============
   clock pins over 150 ps at tt                145              62
   worst clock pin slew at tt                  434.7 ps         408.1 ps
   SRAM clock pins over 0.5 ns at tt           2 (679.4 ps)     none (457.9 ps)
   clk_core skew at ss (ns)                    0.949            0.805
   clk_core skew at tt / ff (ns)               0.572 / 0.383    0.504 / 0.341
   clk_axi skew at ss (ns)                     0.475            0.501
   ==========================================  ===============  ===============

The worst clock pin in both is the resampler's stage gate input
(u_resample.u_stage_gate.u_gate/CLK), and the latest core sinks are still
descriptor flops (u_desc.entries[136][7]_reg/CLK in run 45), with a line
buffer's SRAM clock pin the earliest. Run 45's ECO round stopped three
minutes into its detailed route with DRT-1231 on three RESET_B pins that
it had not changed (u_desc.advances[187]_reg, u_axi.style_color[135]_reg,
u_control.style_color[472]_reg: no access point), so the run has no final
database and no sign-off figures.

Run 46 is ``make signoff`` from a clean clone of commit 54d3521. Its
netlist and its placement, tree and detailed route databases are
byte-for-byte run 35's, and its ECO round
changed the same 2,886 nets as run 42's and began its detailed route with
the same counts (27,177, 10,321 and 8,661 violations after the first three
iterations, on 8 threads where run 42 had 12), and reached no violation
as run 42's did. Its antenna passes found 89, 29 and 17 nets over the
ratio before the first, second and third: each pass mends the nets it is
given, and its route of them breaks the rule on others; 15 were left.

.. table:: Run 46's sign-off (make signoff from a clean clone of 54d3521), the checks that did not pass

   ============  ======  ===============================================================
   Check         Result  Figures
   ============  ======  ===============================================================
   slack         OPEN    setup -0.317 ns at ss on 19 of 13,059 endpoints (TNS -2.488
                         ns), worst s_axi_araddr[2] to u_axi.s_axi_rdata[30]_reg/D;
                         hold met at every corner (+0.063 ns)
   electrical    FAIL    121 pins over 0.5 ns at ss, 2 at tt (worst 1.023 ns on
                         u_lines.g_bank[1].u_bank.u_sram/clk1); no load miss, so the
                         commit's pending row for loads failed the check (removed
                         since, commit dc15c63)
   clocks        OPEN    158 of 6,300 clock pins over 150 ps at tt (worst 340.21 ps,
                         u_resample.blend_phase[2]_reg/CLK)
   antenna       OPEN    15 nets over the ratio (worst 771.96 against 400 on
                         u_load.word[1], met1)
   ============  ======  ===============================================================

DRC, LVS, routing, IR drop, power (122.2 mW), equivalence, gate-level
simulation, crossings, bench, coverage, mutants and the rest passed:
SIGNOFF FAIL, 24 passed, recorded in ``runs/signoff.csv``. The skew check
read clk_core 0.970 / 0.585 / 0.390 ns at ss / tt / ff (over the limit at
ss), clk_axi 0.495 ns and clk_pix 0.054 ns at ss. The floorplan check read
78.1% at (233, 723) um; the scan check, the latency check, the shift
simulation and the reset check passed. Beside run 42 the antenna passes
took the antenna nets from 89 to 15, and their routes added 15 slew misses
at ss and 7 clock pins over 150 ps at tt. The tracking revision's layout
ECO then started on run 46's final database.

Run 45's round (commit dbfc065) stopped on DRT-1231 in its first try, as
before, and its second try, with the wires of the three pins' nets
destroyed as well, routed to no violation after 20 iterations. Its antenna
passes found 80, 19 and 13 nets, and its sign-off (the command and the
project's checks, not the tracking revision) read SIGNOFF FAIL, 24 passed:

.. table:: Run 45's sign-off against run 46's

   ===============================  ==========================  ==========================
   Figure                           Run 46 (commit 54d3521)     Run 45 (commit dbfc065)
   ===============================  ==========================  ==========================
   setup at ss                      -0.317 ns on 19 endpoints   -0.472 ns on 28 endpoints
   hold                             +0.063 ns                   +0.057 ns
   slew over 0.5 ns at ss / tt      121 / 2                     81 / 1
   worst slew at ss                 1.023 ns (line bank clk1)   0.737 ns (glyph bank addr0)
   clock pins over 150 ps at tt     158 (340.21 ps)             61 (321.38 ps)
   antenna nets                     15                          10
   clk_core skew at ss / tt / ff    0.970 / 0.585 / 0.390 ns    0.763 / 0.481 / 0.327 ns
   clk_axi skew at ss               0.495 ns                    0.467 ns
   floorplan check's window         78.1%                       77.4%
   power                            122.2 mW                    121.54 mW
   ===============================  ==========================  ==========================

DRC, LVS and the rest passed in both; run 45's record check failed, since
it ran without ``--record`` against run 38's record. The tree stage's
change took the clock slew misses from 158 to 61 and the SRAM clock pins
out of the slew misses, and the core skew at ss from 0.970 to 0.763 ns,
still over 0.6 ns: the latest sinks are descriptor flops
(u_desc.entries[136][7]_reg/CLK) and the earliest a line buffer's SRAM
clock pin. Setup is 0.155 ns worse on the same AXI read path
(s_axi_araddr[2] to u_axi.s_axi_rdata[29]_reg/D).

4 Clock Trees
=============

The tree stage now makes every change to the clock network (commits
cd2769f and bec31c0). Each SRAM clock pin more than 150 um from its driver
gets a clock buffer beside it on its tap or gate before the balance, and
the pixel clock a buffer at its port; these were made by the repair stage
and the ECO rounds before, after the balance. The scan enable and the
synchronized resets are built as buffered trees (four groups a level,
leaves of at most 32 pins within 300 um) in place of design repair's
chains. A trial on run 17's placement gave the trunk's make-up at ss::

   clock_core_feeder_0/X   0.434   clock_core_split_1_1_2/X  3.638
   clock_core_feeder_4/X   2.456   clock_core_tap_5/X        4.751

Each 630 um stage costs about 0.47 ns at ss, and the taps sit 4.7 ns after
the port. The trunk is kept as planned (feeder to the middle, split to
eight taps), since a longer stage would break the 150 ps clock slew limit
at tt.

The first reset tree had leaves of 22 pins over 600 um and a recovery miss
of 6.6 ns on that trial; leaves bounded to 300 um brought it to 0.6 ns
before repair. On run 22b, however, the tree stage's setup repair stalled
for over 14 minutes on the resets' recovery paths (-4.97 ns after design
repair), whose top levels cross the die as repeater chains from the
synchronizers and from the line reset's gate. The trees are therefore
switched off (FANOUT_TREES=0), and the scan enable and resets stay design
repair's chains, an open item. Without them the same stage's setup repair
took 140 s and reached -0.008 ns.

On run 22b's placement the tree stage gave 17 SRAM clock pins clock
buffers of their own (line buffer pins 300 to 940 um from their gates),
balanced 47 branches toward 6.88 ns at ss with 216 pads, lifted 559
leaves to within 0.4 ns of the latest with 834 more and trimmed 169 again.
Tap 0, over the west zone, drives 2,625 of the 3,334 ungated sinks.


6 Side Items
============

CI places without timing-driven mode (``PLACE_TIMING_DRIVEN=0``) in a folder
of its own, whose database no later stage reads. The untimed placement took
93 s on 4 threads, and ``make ci`` from a clean clone of commit 5c7b257
passed in 956 s (run 23), against 72 minutes in run 21.

The bench miss at DESCRIPTOR_DEPTH 64 came from the walker, so the design
was fixed, not the case. The TXC Interface Specification (section 5.3)
discards an underrun line's late list at once, while the walker kept it
until the line ended, so the full list held the load stream, and the axi
case's command group reached the core after the line it was to clear; at
depth 128 the stream was held from offset 1,103 to 1,959 of that line
period, which no case checked. Commit 357a36e (an RTL change after freeze)
counts the discard at the underrun, empties the prefetch slots and fetches
nothing until the line ends. The bench passes at depths 64, 96 and 128,
synthesis gives 30,490 cells, and rows R4-1 to R4-6 of the TXC Design
Review Record work its cases (TXC Verification Plan, section 5.1).

The keyer carry mutant is killed since commit 5fcbb40 by a second field of
the styles case, whose shadow-only corners use four of the 19 input pairs
where the mutant changes the sum (624 mismatches). The mutant at
``u_align.read_first`` stays a listed survivor, with the argument that no
output can differ in functional operation (TXC Verification Plan, section
5.2).

7 Not Run
=========

No run of the present flow reached detailed routing, an ECO round, the
final stage or the sign-off command, so no class of section 1 has an after
figure from sign-off. The skew check on extracted parasitics, the clock
slew and the antenna count of the new tree and floorplan are therefore
unmeasured. ``make signoff`` from a clean clone has not run since run 17.
