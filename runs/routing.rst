.. ----------------------------------------------------------------------------
.. routing.rst
.. Routing, final database, GDS and sign-off runs of txc
.. ----------------------------------------------------------------------------

==============
Routing Runs
==============

1 Database
==========

The routing stages were developed on ``build/txc_route``. It holds a copy of
the detailed placement ``build/txc/detail_place.odb`` of 25 December (no
scan stitching, netlist older than commit 8784910) with a plain clock tree
built on it: ``clock_tree_synthesis`` with clkbuf_4, clkbuf_8 and clkbuf_16
and no dummy loads, then ``detailed_placement``. That tree has no timing or
hold repair, so the slack figures below measure the routing of this database
and not the design. Every figure rests on the typical-only SRAM views and is
an estimate. Each stage ran with 4 threads on a machine shared with three
placement runs.

2 Global Route
==============

Global routing (``make global-route``) reads ``clock_tree.odb``, sets the
layer adjustments of ``flow/route.mk``, routes signals on met1 to met4 and
clocks on met3 and met4, and stops on any overflow. Antenna repair with
diodes follows, at a ratio margin of 30%.

The runs are listed below. Overflow is given for met1, met2, met3 and met4,
then in total. Wire length is the router's.

.. table:: Global route runs

   ===  =======================  ==============================  ====================  =========  ========  ==========
   Run  Adjustments met1-met4    Change                          Overflow              Total      Wire (m)  Time (s)
   ===  =======================  ==============================  ====================  =========  ========  ==========
   G1   0.45 0.35 0.10 0.10      as in the closing notes         137 316 355 230       1,038      3.20      561
   G2   0.45 0.35 0.10 0.10      crowded windows padded          not kept              7,199      3.76      1,550
   G3   0.25 0.20 0.05 0.05      none                            7 63 176 13           259        2.97      222
   G4   0.15 0.10 0 0            none                            2 43 121 6            172        2.90      162
   G5   0.15 0.10 0 0            gcell grid shifted by 1.34 um   2 43 121 6            172        2.90      185
   G6   0.15 0.10 0 0            overflow allowed                2 43 121 6            172        2.90      818
   G7   0.15 0.10 0 0            overflow allowed, no diodes     2 43 121 6            172        2.90      177
   ===  =======================  ==============================  ====================  =========  ========  ==========

Run G1 overflowed in the channel between x = 2,000 and 2,300 um, y = 500 to
700 um, beside the gap between glyph columns 1 and 2. The placement is
92 to 98% full there in 50 um windows, against 46% for the block. Run G2
padded the cells of every window above 70% by three sites and legalized
them (mean move 1.2 um, largest 134 um, HPWL +6%). That spread the cells
but not the wires, which crossed the same gap, and the overflow rose
sevenfold. The padding was taken out of the script again.

Lower adjustments cleared the channel (run G3), and with met3 and met4 at
their full capacity only one gcell row was left (run G4). Every one of its
34 overflowing gcells lies at y = 441.6 to 448.5 um, along the top edges of
glyph banks 4 and 5 at y = 443.74 um, where the read data pins
``dout1`` sit on met4. The gcell row is cut 2.14 um above its floor by the
macros, and the router gives its upright edges a capacity of 0 or 1::

   violation type: Vertical congestion
       srcs: net:u_cache.g_bank\[5\].u_bank.sram_data\[20\]
       comment: capacity:0 usage:1 overflow:1
       bbox = (2304.6000, 441.6000) - (2311.5000, 448.5000) on Layer -

This is the alignment trap of the closing notes: an SRAM edge 0.8 um above
a gcell boundary routes, one 2.5 or 3.6 um above it does not. The
floorplan places the north rows' top edges 0.8 um above a multiple of
6.9 um, but the south rows face the channel with their top edges, and
those lie 2.14 um (glyph banks) and 4.46 um (line buffers) above one. A
shifted gcell grid (``-grid_origin``, run G5) gave the same overflow, gcell
for gcell, so the fix belongs to the floorplan: the south rows' top edges
0.8 um above a gcell boundary. ``flow/global_route.tcl`` still stops on
this overflow.

To reach detailed routing, run G6 allowed the overflow in a scratch copy of
the script. Its antenna repair had not finished its first iteration after
11 minutes and was stopped. Run G7 wrote ``global_route.odb`` without the
diodes, which were left to the repair after detailed routing.

Timing at global route (run G7, both corners, propagated clocks) is shown
below. The hold figures come from the unrepaired plain tree.

.. table:: Timing at global route

   ==============  ==========  ==========
   Check           WNS (ns)    TNS (ns)
   ==============  ==========  ==========
   Setup           -2.69       -253.25
   Hold            -3.10       -1,377.45
   ==============  ==========  ==========

3 Detailed Route and Final Database
===================================

Detailed routing (``make detail-route``, run D1) started from run G7 at
02:49 with one antenna round. Pin access and the first iteration took 17
minutes. The violations fell slowly, as listed below, and the run had not
converged when this record was written.

.. table:: Detailed route violations, run D1

   =========  ==========
   Iteration  Violations
   =========  ==========
   0          34,736
   1          22,212
   2          21,633
   =========  ==========

Timing, antenna and DRC figures after detailed routing are not yet
measured. ``make final gds`` and the sign-off run follow it unattended.

4 GDS
=====

``flow/write_gds.py`` was tried on the DEF of the clock tree database. It
named the LEFs by absolute path, gave 6 via cells and 205 masters, each
filled from the kit's GDS, in 10 s. The routed GDS is not made yet.

5 Sign-off Run
==============

The whole run (``signoff run signoff/txc.toml -D build=build/txc_route
--out build/txc_route_signoff -j 4``) has not run yet, so no miss is listed.

6 Run 8
=======

Run 8 took the frozen RTL through its own placement (``runs/place_trial.rst``,
section 7), stitching and clock trees (``runs/clock_tree.rst``, section 7)
with the flow of commit 2c7162b. Its floorplan puts the south glyph tops
0.12 um off the grid offset, so the row of run G4 no longer overflowed.

Global routing still overflowed, in the walker and fetch region. A probe with
five overflow iterations (run G8) ended with 10,521 overflowing gcell edges,
and the flow's stage with 20 iterations and overflow allowed (run G9) with
about 40,800, as listed below. Both runs were stopped before detailed
routing.

.. table:: Global route overflow of run 8

   ===  ==========  ======  ======  =====  =====  ======
   Run  Iterations  met1    met2    met3   met4   Total
   ===  ==========  ======  ======  =====  =====  ======
   G8   5           4,925   2,485   2,754  357    10,521
   G9   20          18,549  14,240  4,260  3,750  40,799
   ===  ==========  ======  ======  =====  =====  ======

The overflowing gcells crowd between x = 1,450 and 1,850 um in the channel
of the glyph cache, where the descriptor list sits, at capacities of 19 to 22
tracks with usage one or two over. The floorplan check (commit 5fc58b0) read
the fetch region's densest 50 um window at 56.2% after global placement and
at 101.1% after design repair and legalization. Design repair inserted
10,189 buffers and drops each beside the net that it repairs, so the list's
write data and read selects packed the window. A global placement from the
present positions, without initial placement or timing drive, brought the
window to 57.0% in three minutes (run 8s, the first step of the clock tree
stage from commit 3cc68f3), at a placed setup slack of -2.83 ns before the
tree's repair.

7 Run 8s
========

Run 8s starts from run 8's stitched placement and runs the flow of commit
e36060d on 12 to 14 threads, the clock tree stage beginning with the spread
of section 6. After the spread, the tree and its repair, setup at ss was
-0.951 ns (TNS -6.21 ns) and hold +0.054 ns at ff, by placement estimates.
The clock skew stayed within the limit at every corner (core 0.541 ns at ss,
0.322 ns at tt, 0.245 ns at ff).

Global routing (79 s of routing in a 159 s stage) ended with no overflow on
any layer, with 3.82 m of wire and met1 to met4 used at 18.6%, 14.8%, 12.5%
and 3.5%. Antenna repair found 962 violations and left 4 after its
iterations, with 1,806 diodes and 793 jumpers in all. Timing by global route
estimates, both corners loaded, is shown below.

.. table:: Timing of run 8s at global route

   ==========================  ==========  ==========
   Point                       WNS (ns)    TNS (ns)
   ==========================  ==========  ==========
   Setup, before diodes        -1.48       -11.86
   Setup, after diodes         -1.61       -13.61
   Hold, after diodes          +0.06       0.00
   ==========================  ==========  ==========

The first detailed route stopped at once on a deprecated layer option
(DRT-0509); the layers now come from ``set_routing_layers``. The second
(run D2, commit e36060d, 14 threads, a bound of 30 iterations) converged to
no violation in 30 minutes, as listed below.

.. table:: Detailed route violations, run D2

   =========  ==========  ============
   Iteration  Violations  Elapsed (s)
   =========  ==========  ============
   0          41,377      206
   1          26,057      203
   2          24,085      222
   3          4,980       293
   4          1,631       146
   5          727         124
   6          404         98
   7          178         90
   8          80          68
   9 to 12    63 to 23    under 60
   13         0
   =========  ==========  ============

Its antenna round then found 114 violations, and the placement check of the
new diodes stopped the stage (DPL-0036) before the routed database was
written, so the route was lost::

   [INFO GRT-0012] Found 114 antenna violations.
   [WARNING GRT-0243] Unable to repair antennas on net with diodes.
   [ERROR DPL-0036] Detailed placement failed.

The stage now writes the routed database before any antenna round, repairs
in one iteration and legalizes the diodes before routing again. Run D3
(commit 26f28d5) routes again from the same global route with the antenna
round left out, so that the whole sign-off run sees the antenna violations
that the route leaves.

Run D3 repeated the route with the same 14 threads and reached the same
violation counts at every iteration, ending with none after iteration 13
(28 minutes). The antenna round was left out (``ANTENNA_ROUNDS=0``). The
final stage (127 s) placed 389,870 fill cells, found both supply nets
connected, wrote the final database, DEF, netlist and SPEF, and read 114
antenna violations. Its timing, with one extracted SPEF applied at both
corners, is given below. The GDS took 61 s and holds 229 masters and 10 via
cells, each master copied from the kit's GDS.

.. table:: Timing of run 8s after detailed routing (flow extraction)

   ==========================  ==========  ==========
   Check                       WNS (ns)    TNS (ns)
   ==========================  ==========  ==========
   Setup, both corners         -1.36       -8.48
   Hold, both corners          -0.04       -0.09
   ==========================  ==========  ==========

8 Checks of the Final Layout
============================

The project's own checks read run 8s's final database and netlist with the
scripts of commit 8eac3d8. The first attempt, with the scripts of commit
26f28d5, stopped in both netlist simulations, whose bench named bus bits as
ports, and the floorplan check counted fill cells and stopped its chain walk
at the delay cells of hold repair. The results are listed below.

.. table:: Own checks of run 8s's final layout

   ========================  =======  ===============================================================
   Check                     Result   Figures
   ========================  =======  ===============================================================
   ``make scan-check``       PASS     eight chains as listed (924 x 5, 923, 640, 70 flops)
   ``make scan-sim``         PASS     988 bits through every chain at 50 ns, no error, 1,912 cycles
   ``make reset-xcheck``     PASS     five resets, 11 control outputs known after each
   ``make check-skew``       PASS     core 0.537 / 0.321 / 0.245 ns at ss / tt / ff
   ``make check-floorplan``  FAIL     fetch region densest 50 um window 73.3% (limit 60%), 429
                                      region cells outside it, chains complete, 51.4% placed
   ========================  =======  ===============================================================

The prefetch of the next advance, which the tracking change will join, reads
+4.216 ns on the final database with ideal clocks and placement estimates
(``flow/report_timing.tcl``), against +4.576 ns after placement.

9 Whole Sign-off Run
====================

``signoff run signoff/txc.toml -D build=build/txc_p8s --out
build/signoff/whole_8s -j 10`` read run 8s's final layout from a worktree of
commit 26f28d5 and took 36 minutes, most of it in the DRC deck. Its verdict
and the lines of its misses follow.

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 136 s
         fail nets: 114 nets break an antenna rule: _00203_ on met3 at u_align.cell_868/B1
              (ratio 414.06, at most 400.00), _02293_ on met3 at wire47014/A (ratio 609.71) ...
   FAIL  electrical   7 of 19 items passed, 463 s
         fail slew/func/ss_100C_1v60: 2809 pins over; worst u_cache.g_bank[0].u_bank.u_sram/din0[9]
              3.79 ns (at most 0.5)
         fail capacitance/func/ss_100C_1v60: 15 pins over; worst wire56343/X 423.1 fF (at most 198.7)
   FAIL  slack        44 of 45 items passed, 466 s
         fail setup/func/ss_100C_1v60: -1.6894 ns (at least 0), ld_valid to
              u_cache.g_bank[0].u_bank.u_sram/csb0; 32 of 12977 endpoints miss, by 16.12 ns in all
   FAIL  clocks       20 of 22 items passed, 560 s
         fail slew/func/tt_025C_1v80: 225.64 ps (at most 150), u_control.line_output_reg/CLK;
              19 of 6253 pins over
   PASS  lvs          11 of 11 items passed, 1217 s
   PASS  drc          3 of 3 items passed, 2137 s
         note: density was not checked
   ERROR record       0 of 1 items passed, 0 s
   figures: bench_line_cycles=1935 synth_cells=30308 die_area_um2=6.4668e+06 core_area_um2=6.1512e+06
            cell_area_um2=5.8053e+05 wire_length_um=3.0702e+06 power_mw=117.04 period_ns=12.121
            setup_slack_ns=-1.6894 hold_slack_ns=0.045197
   SIGNOFF FAIL txc (not signed off): 25 passed; failed: antenna, slack, clocks, electrical, record

Every other check passed: lock, design, size, structure, bench, equiv, rtl,
crossings, placement, power, ir, grid, coverage, mutants, gatesim,
parasitics, corners, sdc, constrained, exceptions, macros, routing and goals.
The slew misses sit on long nets that were last repaired by placement
estimates, chief among them the glyph banks' write data along the write
strips; the setup misses are the load stream's valid into the banks' chip
selects and the walker's advance copy. Both want a repair after global
route. The clock slew misses are leaves of the local trees. The antenna
violations wait for the antenna round that run 8s left out. Each miss stands
in ``signoff/pending``; the run read a worktree without that list, so its
verdict reads FAIL rather than OPEN.

The run was repeated with ``--record`` from the main checkout, with the
pending list of commit 5b50d7e, in 36 minutes. It gave the same figures and
ended ``SIGNOFF OPEN txc (not signed off): 25 passed; open: antenna, slack,
clocks, electrical``. Its figures stand in ``runs/signoff.csv``, and the
record row left the pending list.

