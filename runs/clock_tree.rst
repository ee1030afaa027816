.. ----------------------------------------------------------------------------
.. clock_tree.rst
.. Clock trunks, local trees and repair of txc
.. ----------------------------------------------------------------------------

=================
Clock Tree Runs
=================

1 Run
=====

The figures below come from ``make clock-tree check-skew`` with
``BUILD_DIR=build/txc_clock`` on commit 3f767ce, with ``flow/clock_tree.tcl``,
``flow/clock.mk`` and ``scripts/check_skew.tcl`` not yet committed. The stage
read a copy of the detailed placement of run 4 (``build/txc/detail_place.odb``)
named ``scan_stitch.odb``, since the chains were not stitched yet. Stitching
changes only scan nets. In that placement the AXI4-Lite registers still sit
east of the glyph cache, not in the west zone. Timing comes from placement
estimates with the typical-only SRAM views, so every figure is an estimate.
The stage took 396 s on three threads, 291 s of it in setup repair.

2 Structure
===========

The core feeder starts with a buffer beside ``clk_core`` on the west edge
and runs along the middle of the channel (y = 641.9 um) in four stages of
627 um to the middle of the core. There it splits three times with mirrored
stages (two of 624 um, one of 624 um, one of 312 um) into eight taps at the
middles of the eighths of the core. Every feeder and split stage is a
``sky130_fd_sc_hd__clkbuf_16``. Tap 0 had no sinks in this placement and was
removed. The clock gates hang on their tap's net, and the registers on a
second buffer beside the tap, so that a gate and its own tree stand level
with the register tree. ``clock_tree_synthesis -clk_nets`` then builds the
local trees on the seven register nets, the 31 gated nets that have
registers, the AXI tap and ``clk_pix``.

The twelve glyph bank clock pins are taken off their nets before the local
trees are built and joined afterwards to the nearest leaf of the tree that
they left (``clk0`` to the core register tree, ``clk1`` to its read gate's
tree). The four line bank gates drive only the two clock pins of their
macro and keep them.

The AXI root repeats the stages of the core path to a tap, the same cells at
the same spacing (eight stages, 4,692 um), folded once to end over the AXI
registers. Its arrival therefore tracks the core tree at every corner, and
hold repair after the tree found 229 endpoints, against 441 and 563 with
two of the earlier trees in section 6.

The local trees differ in depth (a gate with 1,083 registers against a tap
with two). Each branch below a tap, and then each leaf, is brought toward
the latest arrival at ss_100C_1v60 with ``clkbuf_4`` stages in front of it.
The branches took 261 such stages and the leaves two. The tree holds 20
trunk, 7 register, 9 AXI, 689 local and 263 balancing buffers.

3 Skew
======

The project's skew script reads the clock tree database once for each
corner and reports the late arrival of the rising edge at every register and
macro clock pin. The results are listed below.

.. table:: Clock arrival and skew, ``build/txc_clock/clock_tree.odb``

   ==============  =========  =====  ============  ============  =========
   Corner          Clock      Sinks  Earliest, ns  Latest, ns    Skew, ns
   ==============  =========  =====  ============  ============  =========
   ss_100C_1v60    clk_core   5,204  6.689         7.159         0.471
   ss_100C_1v60    clk_axi    640    6.717         7.127         0.410
   ss_100C_1v60    clk_pix    70     1.393         1.446         0.053
   tt_025C_1v80    clk_core   5,204  3.880         4.111         0.231
   tt_025C_1v80    clk_axi    640    3.851         4.114         0.263
   tt_025C_1v80    clk_pix    70     0.791         0.825         0.034
   ff_n40C_1v95    clk_core   5,204  2.671         2.846         0.174
   ff_n40C_1v95    clk_axi    640    2.644         2.853         0.209
   ff_n40C_1v95    clk_pix    70     0.544         0.570         0.026
   ==============  =========  =====  ============  ============  =========

Every domain is within the specification's 0.6 ns at each corner. The core
and AXI insertion delays agree to within 0.03 ns at their earliest and at
their latest sinks, at all three corners.

4 Timing
========

Timing was read after the tree, after setup repair, and after hold repair
and legal placement, with both corners loaded, as listed below. Hold repair
used a margin of 0.05 ns.

.. table:: Worst and total negative slack, ns

   ====================  =============  =============  =============  =============
   Step                  Setup WNS, ss  Setup TNS, ss  Hold WNS, ss   Hold WNS, ff
   ====================  =============  =============  =============  =============
   Tree                  -1.605         -255.0         -0.157         -0.179
   Setup repair          -0.192         -0.262         -0.157         -0.179
   Hold repair, legal    -0.171         -0.280         0.409          0.043
   ====================  =============  =============  =============  =============

Setup repair resized 111 cells, inserted 44 buffers and removed 13, and
stopped with ``RSZ-0062 Unable to repair all setup violations``. Hold repair
inserted 229 buffers. Setup at ff_n40C_1v95 has 3.79 ns of slack. The
design area is 3,032,056 um2, 49% of the core.

5 Skew Check on Bad Inputs
==========================

The skew script was run twice to fail. With ``SKEW_LIMIT_NS=0.3`` on the
make command line it failed at ss_100C_1v60 and passed the other corners::

   check_skew: clk_axi skew 0.410 ns is over the limit of 0.300 ns
   check_skew: clk_core skew 0.471 ns is over the limit of 0.300 ns
   check_skew: FAIL at ss_100C_1v60, 2 faults in build/txc_clock/clock_tree.odb

A short OpenDB script then wrote a copy of the database with the clock pin of
``u_walker.pixel_first_reg`` moved from its leaf to the first split stage
and the clock pin of ``u_axi.s_axi_bvalid_reg`` left unconnected. The check
failed at every corner, for example::

   check_skew: u_axi.s_axi_bvalid_reg/CLK has no clock arrival
   check_skew: clk_core skew 4.152 ns is over the limit of 0.600 ns
   check_skew: FAIL at ss_100C_1v60, 2 faults in build/txc_clock/clock_tree_bad_sink.odb

In both cases ``make check-skew`` ended with an error.

6 Earlier Trees
===============

The first tree put the clock gates inside their tap's local tree. Its core
arrivals at ss_100C_1v60 spread over 2.2 ns, from 5.07 ns at a tap of six
registers to 7.28 ns at the 1,083 keyer registers behind
``u_keyer.u_stage_gate``.
Balancing with chains shared between the gates of one tap left one
``clkbuf_4`` driving 0.29 pF at a slew of 1.29 ns, and the core skew at
0.76 ns. A clone of the AXI tap buffer also drove five far registers
beside the west pins, outside the balanced branches, and they arrived 1.8 ns
early. It remained when the tree's buffers were held during repair, so a
clone of a tap now counts as a root of the balancing. Every branch now gets
a chain of its own.

7 Run 8
=======

Run 8 built the trees on its own stitched placement with the flow of commit
2c7162b, on 12 threads. The first attempt, on commit bdfd0fd, timed the
scan enable at the core period once the flow had freed it: every flop's SCE
failed by up to 17.15 ns through the 5,900-load scan_en buffers, and setup
repair worked on those paths. It was stopped, and the flow now cuts the
paths from scan_en and test_mode, which sign-off holds constant in each
mode. The trunk ran at y = 644.64 um in four feeder stages of 631 um and a
split of 631, 631, 628, 628, 628 and 314 um stages. The eight taps carry
103, 445, 2,038, 114, 5, 25, 522 and 36 sinks; 31 gated nets have
registers, and the 12 glyph bank clock pins were held and joined to the
nearest leaf afterwards. The AXI chain of eight stages ends at x = 332 um,
beside the AXI registers in the west region.

.. table:: Timing of run 8 around the tree (placement estimates, both corners loaded)

   ====================  ==============  ==============  ==============
   Step                  Setup WNS ss    Hold WNS ss     Hold WNS ff
   ====================  ==============  ==============  ==============
   After the tree        -1.070          -0.191          -0.145
   After setup repair    +0.001          -0.330          -0.160
   After hold repair     +0.010          +0.155          +0.043
   ====================  ==============  ==============  ==============

Setup repair took 43 s and hold repair, on 66 endpoints, 2 s. The design
area after the stage is 3,124,695 um2, 51% of the core.

``make check-skew`` on ``build/txc_p8/clock_tree.odb`` passed at every
corner, as listed below. The core skew at ss, 0.595 ns, is 5 ps under the
limit, so a routed run may exceed it.

.. table:: Skew of run 8 by corner and domain (ns)

   ==============  =============  ==============  =============
   Corner          clk_core       clk_axi         clk_pix
   ==============  =============  ==============  =============
   ss_100C_1v60    6.725 - 7.320  6.843 - 7.031   1.341 - 1.389
                   skew 0.595     skew 0.187      skew 0.047
   tt_025C_1v80    3.918 - 4.190  3.917 - 4.028   0.767 - 0.797
                   skew 0.272     skew 0.111      skew 0.030
   ff_n40C_1v95    2.711 - 2.882  2.704 - 2.782   0.528 - 0.551
                   skew 0.171     skew 0.078      skew 0.023
   ==============  =============  ==============  =============

The core and AXI insertion delays agree within 0.29 ns at ss (latest core
7.320 ns against latest AXI 7.031 ns) and 0.10 ns at ff.

8 Open Items
============

Hold at ff_n40C_1v95 holds 0.043 ns after legal placement in run 8, below
the 0.05 ns margin. The core skew at ss leaves 5 ps to the limit. Clock
slew, the shift mode and routed parasitics are judged by the whole sign-off
run. The skew script reads a placed database by estimate and a routed one
only through ``SKEW_SPEF_DIR`` (one ``CORNER.spef`` for each corner).
