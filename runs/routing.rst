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
