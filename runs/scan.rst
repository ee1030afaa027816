.. ----------------------------------------------------------------------------
.. scan.rst
.. Scan chains of txc, shift simulation and reset check
.. ----------------------------------------------------------------------------

=====================
Scan and Reset Checks
=====================

1 Chains
========

The eight chains are stitched after detailed placement by
``flow/scan_stitch.py``, which reads ``detail_place.odb`` and writes
``scan_stitch.odb``, ``scan_stitch.v`` and the chain listing
``reports/scan_chains.txt``. Each scan flop is given the clock port that its
clock pin traces back to, through buffers and clock gates. A clock gate that
does not open on ``scan_en`` or a clock that passes any other cell stops the
step. Chains 0 to 5 share the clk_core flops, chain 6 takes clk_axi and
chain 7 clk_pix, on ``scan_in[i]`` and ``scan_out[i]``.

Each chain takes a horizontal band of its clock's flops, holding the same
number of flops as the other bands of that clock. It runs east through the
lower half of the band and back west through the upper half, in strips taken
up and down in turn, so that both ends lie near the scan pins on the west
edge. Crossed hops are then untangled within a window of 40 flops. The
last flop of each chain is a flop that its domain's reset clears, so that
``scan_out`` is known after reset in functional mode. No chain starts or
ends on a synchronizer's first stage, and each first stage shifts straight
into its own second stage, so that its output reaches nothing else in any
mode. No lockup latch is needed and none is added.

Every ``scan_in`` gets a port buffer beside its pin (``PORT_BUFFER``), as the
other inputs have. Each ``scan_out`` port buffer is taken off its tie cell,
which is removed, and driven by the last flop. A hop longer than 100 um is
driven by a ``sky130_fd_sc_hd__buf_4`` beside its flop, so that the long wire
loads neither the flop's functional paths nor its slew. The new cells are
legalized with ``detailed_placement``.

The chains of the run in section 3 are listed below. Wire is the sum of the
Manhattan hops from the ``scan_in`` pin through every flop to the
``scan_out`` pin.

.. table:: Chains of build/txc_scan/scan_stitch.odb

   =====  ========  ======  =========  ============  =====================================
   Chain  Clock     Flops   Wire (um)  Longest hop   Last flop
                                       (um)
   =====  ========  ======  =========  ============  =====================================
   0      clk_core  861     17,300     1,777         ``u_desc.write_pointer[1]_reg``
   1      clk_core  861     16,942     1,787         ``u_desc.write_pointer[3]_reg``
   2      clk_core  861     17,625     1,798         ``u_desc.write_pointer[5]_reg``
   3      clk_core  861     17,901     1,883         ``u_desc.write_pointer[4]_reg``
   4      clk_core  860     16,731     1,895         ``u_desc.write_pointer[6]_reg``
   5      clk_core  860     19,385     1,903         ``u_desc.write_pointer[7]_reg``
   6      clk_axi   640     23,068     3,578         ``u_axi.s_axi_bvalid_reg``
   7      clk_pix   70      11,002     4,647         ``u_fifo.read_gray[2]_reg``
   =====  ========  ======  =========  ============  =====================================

The longest hops of chains 6 and 7 run between the west pins and the AXI and
pixel flops, which this placement puts 3.4 and 4.3 mm east of them. The core
hops of more than 1 mm cross the empty stretch between the two groups of
core flops.

2 Checks
========

The three scripts and what each one fails on are listed below.

.. list-table:: Scan and reset scripts
   :header-rows: 1
   :widths: 20 50 30

   * - Script and make rule
     - Checks
     - Fails on
   * - ``flow/scan_stitch.py``, ``make scan-stitch`` and ``make scan-check``
     - Walks every chain of the written database from scan_in to scan_out
       through buffers and compares it with the planned order. Given a
       database, it only walks the chains and compares them with the listing.
     - A chain that crosses a clock, forks, stops, or ends on a first stage or
       on the wrong scan_out, a flop on no chain, a flop without a scan mux, a
       clock gate not opened by scan_en, a missing file.
   * - ``scripts/scan_shift_sim.py``, ``make scan-sim``
     - Icarus run of a netlist in shift mode, with scan_en and test_mode at 1,
       the resets held inactive and all clocks at 50 ns with rising edges
       aligned. A pattern of the longest chain plus 64 bits enters every chain,
       and each bit is checked at scan_out after the chain's listed length.
     - Any bit that differs or is unknown at scan_out, a chain not checked over
       every bit, a missing file, a build or run error.
   * - ``scripts/reset_xcheck.py``, ``make reset-xcheck``
     - Four-state Icarus run of a netlist in functional mode, with the clocks
       at their rates and idle interfaces. The resets are applied all together
       from the unknown power-up state, then each alone, then all together
       again, each at its minimum length. The control outputs are sampled in
       the middle of every core and pixel cycle from the first release plus
       three cycles of the slowest clock reached. ID, STATUS, LINE_CYCLES,
       LINE_CYCLES_MAX and FIELD_COUNT are read after each reset.
     - An unknown or floating control output in any sample, a register read
       without a response or with unknown data, a missing file, a build or run
       error.

The control outputs are ``ld_ready``, ``s_axi_awready``, ``s_axi_wready``,
``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rresp``,
``s_axi_rvalid``, ``mix_key``, ``mix_fill`` and ``scan_out``. The mixer acts
on key and fill in every cycle, and the specification fixes them to the
transparent pixel during and after a reset, so they count as controls.
``s_axi_rdata`` is data and is judged only while ``s_axi_rvalid`` is high,
in the register reads. ``scan_out`` carries the last flop of each chain in
functional mode.

Both simulations use the kit's functional cell models with a unit delay on
every flop and none on gates, so that a flop behind clock buffers never
takes its neighbour's new output at the same edge. The SRAM models are
copied at run time with their access messages off and their array declared
ahead of its first use, which Icarus requires.

3 Runs
======

The runs below used a copy of ``build/txc/detail_place.odb`` in
``build/txc_scan``, the placement of run 4 of the run table (its functional
setup slack, -1.202 ns at ss, and hold slack, 0.124 ns at ff, match), with
the scripts of commit 8784910 and the scan files described here. Each rule was run as ``make -o build/txc_scan/detail_place.odb RULE
BUILD_DIR=build/txc_scan``, since a copied folder has no earlier stages, and
the simulations with ``SIM_NETLIST=build/txc_scan/scan_stitch.v``, the
netlist written from ``scan_stitch.odb``.

.. table:: Runs on build/txc_scan

   ==================  =========  =========================================================
   Rule                Time       Result
   ==================  =========  =========================================================
   scan-stitch         7.4 s      5,874 flops in 8 chains, 75 hop buffers, 8 ties removed
   scan-check          4.0 s      every chain as listed, PASS
   scan-sim            69 s       925 bits through each chain, 0 errors, PASS
   reset-xcheck        9.3 s      5 resets, 1,487 samples, 0 unknown, 25 reads, PASS
   ==================  =========  =========================================================

The legalizer moved the 83 new buffers by 310 um in total and at most
8.7 um. Stitching lengthened the placed wire (HPWL) from 1,878.0 mm to
2,001.4 mm, 6.6%.

4 Failing Inputs
================

Each script was run once on an input made wrong on purpose, as listed below.

.. table:: Runs on bad inputs

   ==================  ===============================================  ====================================================================
   Script              Input                                            Tool lines
   ==================  ===============================================  ====================================================================
   scan_stitch.py      ``scan_stitch.odb`` with the clock pin of the    ``scan_stitch: chain 3 crosses from clk_core to clk_axi at``
                       431st flop of chain 3 moved to ``clk_axi``       ``u_fifo.g_entry[8].stored[19]_reg``
   scan_shift_sim.py   netlist with the scan data of the 101st and      ``MISMATCH chain 2 cycle 861 bit 0: scan_out 0, sent 1``,
                       401st flops of chain 2 swapped                   ``scan_shift_sim: FAIL 465 bits differ at scan_out, chains 2``
   scan_shift_sim.py   a chain listing that does not exist              ``scan_shift_sim: FAIL build/txc_scan/reports/missing.txt does
                                                                        not exist``
   reset_xcheck.py     netlist with the reset pin of                    ``UNKNOWN 230.318 ns ld_ready x``, ``reset_xcheck: FAIL together:
                       ``u_load.ready_reg`` left open                   272 unknown samples, 0 bad reads; core: 292 unknown samples ...``
   ==================  ===============================================  ====================================================================

The swap closes flops 101 to 400 of chain 2 into a loop of their own, so the
chain holds 561 flops and the pattern leaves 300 cycles early. Every script
exited non-zero.

5 Timing Effect
===============

Estimated from placement with ideal clocks, the stitching changes the design
as shown below. Without the hop buffers the long hops loaded their flops'
outputs and the functional setup slack fell to -3.884 ns, on the recovery
path from ``u_core_reset.stage2_reg``, whose output then drove an 828 um hop.

.. table:: Placement estimates, ss setup and ff hold

   ==================================  ==========  ==========  ==========  ==========  ==============
   Database                            Func setup  Func hold   Shift       Shift       Slew and load
                                       WNS (ns)    WNS (ns)    setup (ns)  hold (ns)   violations
   ==================================  ==========  ==========  ==========  ==========  ==============
   detail_place.odb                    -1.202      0.124       not run     not run     6,571
   scan_stitch.odb, no hop buffers     -3.884      0.146       2.187       0.146       7,112
   scan_stitch.odb                     -1.244      0.131       7.318       0.146       6,844
   ==================================  ==========  ==========  ==========  ==========  ==============

Of these violations 5,909 are the ``SCE`` pins on the unbuffered ``scan_en``
net, with a slew of over 100 ns. The functional SDC holds ``scan_en`` at a
constant, so no port buffering or repair has seen it. Most of the others on the stitched
database are the long hops themselves. Hold in shift mode rests on ideal
clocks and will change with the clock trees.

6 Not Checked
=============

The chains were stitched and simulated on an older placement. No clock
tree, routed or final database existed, so the shift simulation and the
reset check have not run on the final netlist. The shift simulation checks
the lengths in the listing and the bits at ``scan_out``, not the order of
flops inside a chain, which ``make scan-check`` compares. Neither
simulation carries timing, and shift timing after the clock tree is left to
the sign-off run.
