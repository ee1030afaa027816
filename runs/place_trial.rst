.. ----------------------------------------------------------------------------
.. place_trial.rst
.. Placed timing of the trial netlist and the RTL that followed
.. ----------------------------------------------------------------------------

=====================================
Placed Timing of the Trial Netlist
=====================================

1 Setup
=======

Each run is ``make place reports`` from synthesis, with the floorplan of the
plan, scan flops in place, timing-driven global placement, repair and
detailed placement. Timing is read at ss_100C_1v60 and ff_n40C_1v95 with the
functional SDC (5% derate, 10% on the SRAMs, 3% setup uncertainty) and ideal
clocks, so skew is not yet included. The reports are
``build/txc/reports/detail_place_summary.rpt`` and
``detail_place_timing.rpt``.

2 Run 2
=======

The first full-size placement with timing (RTL f27ec77, depth 96) missed by 6.2 ns in the
keyer. The summary read as follows.

.. code-block:: text

   corner         check  clock         wns_ns     tns_ns   failing
   ss_100C_1v60   setup  clk_core      -6.151   -146.827        73
   ss_100C_1v60   setup  clk_pix        5.738      0.000         0
   ss_100C_1v60   setup  clk_axi        4.516      0.000         0
   ff_n40C_1v95   hold   clk_core       0.170      0.000         0

   slack_ns depth  startpoint                             endpoint
   -6.151      47  u_dilate.edge_color_alpha[4]_reg/Q     u_keyer.edge_chroma_alpha[11][6]_reg/D
   -5.733      40  u_dilate.outline_coverage[2]_reg/Q     u_keyer.outline_chroma_alpha[5]_reg/D

The worst path held 11.9 ns of cells, a ripple chain of maj3 carry cells
through the alpha product and its premultiply, and 24 repeaters of wire
after it. Synthesis fills a module's slack up to its deepest stage, so every
product of the keyer had become a ripple chain of 9 to 10 ns.

3 Run 3
=======

The next run (RTL 9bccdd5, depth 128, the cross-domain resets taken
through plain synchronizers) came with a flow that placed the keyer in the
east zone. The keyer improved, and the worst paths moved to long wires into
the resampler and the descriptor list read.

.. code-block:: text

   ss_100C_1v60   setup  clk_core      -3.493    -69.418        68
   ss_100C_1v60   setup  clk_axi       -0.111     -0.872        16
   ff_n40C_1v95   hold   clk_core       0.104      0.000         0

   -3.493      46  u_align.window_phase[1]_reg/Q          u_resample.outer_sum[11]_reg/D
   -2.761      39  u_control.shadow_v_offset[1]_reg/Q     u_resample.coverage[2]_reg/D
   -2.133      32  u_desc.read_pointer[0]_reg/Q           u_walker.fetch_tile[3]_reg/D

The phase picked the four taps and fed the multiply-add in one cycle. The
vertical phase came from the shadow register at the west end, about 2 mm from
the resampler. The list read pointer drove a 256-way multiplexer over 2,048
flops through 20 repeaters. The clk_axi misses are the writes of
``u_axi.style_color`` from the 50% input budget of ``s_axi_awvalid``,
carried about 6.5 ns of wire toward the keyer's side of the die.

4 RTL Changes
=============

The changes that followed are listed below with the logic delay that
synthesis alone gave at ss (no wires).

.. table:: RTL changes after runs 2 and 3

   ==========  ==============================================  ================  ==============
   Commit      Change                                          Before (ns)       After (ns)
   ==========  ==============================================  ================  ==============
   1fbe26f     taps decoded and registered in the aligner      8.2               7.5
               cycle
   1fbe26f     per-line constants held at their consumers      7.2               6.9
   1fbe26f     list read from registered head and next         17.5 (fanout)     5.3
               entries, one-hot pointer formed a cycle ahead
   95d68a3     keyer products in carry-save and one prefix     9.0 to 10.3       5.3 to 6.6
               adder each, over two cycles
   ==========  ==============================================  ================  ==============

5 Run 5
=======

Run 5 (RTL 95d68a3, the flow of commit 38f1bb4, 7 threads) took 31 minutes
of timing-driven global placement, 11 of repair and one of detailed
placement. The resampler, list read and keyer paths left the worst list, and
clk_core improved to -3.1 ns on 46 endpoints, all on one new path.

.. code-block:: text

   corner         check  clock         wns_ns     tns_ns   failing
   ss_100C_1v60   setup  clk_core      -3.125    -32.299        46
   ss_100C_1v60   setup  clk_pix        5.839      0.000         0
   ss_100C_1v60   setup  clk_axi       -0.652    -32.673       152
   ss_100C_1v60   hold   clk_core       0.418      0.000         0
   ff_n40C_1v95   hold   clk_core       0.113      0.000         0

   -3.125      38  u_fifo.advance_reg/Q                  u_desc.next_entry[0]_reg/D
   -0.840      37  u_core_reset.stage2_reg/Q             u_control.style_color[334]_reg/RESET_B

The advance enable leaves its register in the output FIFO at the east end,
crosses the die through ten repeaters to the walker, becomes the list pop,
and the pop fans out through ten more repeaters over the 2,048 flops of the
list to the AND-OR of the next entry. Two changes follow from the path. The
enable must be formed one cycle earlier and registered again beside each
group of stages, so that no copy crosses the die in the cycle it is used,
and the list's next-entry select must not depend on the pop, which should
only choose between the new and the held value at the last multiplexer.
The clk_axi misses are the ``u_axi.style_color`` writes from the 50%
budget of ``s_axi_awvalid``: the style registers are drawn east toward the
shadow copy in the keyer's region, so the write crosses the die. The
recovery path of the core reset also runs through a chain of repeaters
instead of a tree. Hold meets at both corners with ideal clocks. The
design area is 49% of the core after repair.

6 Run 7
=======

Run 7 took RTL 37f7089, in which each unit keeps its own copy of the output
FIFO's advance register, loaded from the FIFO's next value, and the flow of
commit 3f767ce, which holds ``u_axi`` in a west region beside its pins. It
ran on 8 threads beside other work. Global placement took 59 minutes, design
repair 21 and detailed placement one. The first repair ran into a script
edited during the run and was repeated from the saved global placement.

.. code-block:: text

   corner         check  clock         wns_ns     tns_ns   failing
   ss_100C_1v60   setup  clk_core      -7.272    -25.716         9
   ss_100C_1v60   setup  clk_pix        5.833      0.000         0
   ss_100C_1v60   setup  clk_axi        4.157      0.000         0
   ss_100C_1v60   hold   clk_core       0.684      0.000         0
   ff_n40C_1v95   hold   clk_core       0.170      0.000         0

   -7.272      68  u_keyer.write_valid_reg/Q         advance_walker_reg/D
   -6.638      66  u_keyer.write_valid_reg/Q         advance_control_reg/D
   -2.223      47  u_keyer.write_valid_reg/Q         advance_cache_reg/D
   -1.633      37  u_resample.blend_phase[0]_reg/Q   u_resample.coverage[3]_reg/D
   -1.372      25  ld_valid                          u_cache.g_bank[0].u_bank.u_sram/csb0

The AXI writes now meet with 4.2 ns to spare, the reset recovery path has
left the list, and the list pop no longer reaches the worst paths. Nine
endpoints fail. The five worst are the advance copies of the west units,
and their paths are long for a reason of the flow rather than of the
design. After the FIFO's compare (3.3 ns) the next value runs west through
60 ``buf_6`` repeaters spaced about 70 um apart, each adding 0.22 ns at ss.
Design repair places them, since its default wire length limit is about
70 um in this setup. The same limit put 9,879 buffers into the design. A
setup repair tried on the legal placement (run 7r, not committed) removed
13 of them and inserted 117, but the chain grew to 104 stages and the
worst slack fell to -9.95 ns, while the resampler and load paths met.

Two flow changes follow. Design repair takes a wire length limit of 1 mm,
so that slew and load alone place the repeaters, and detailed placement ends
with a setup repair, which cleared the resampler and ``ld_valid`` paths in
run 7r. Run 8 carries both, and the bus ports that sign-off's gate-level
simulation needs.

7 Run 8
=======

Run 8 took the frozen RTL d9d9a63 with the flow of commit f1829ff: ports
kept as buses, design repair with a 1 mm wire limit, setup repair after
legalization, and the floorplan of commit b3e4187 with the south glyph tops
0.12 um off the routing grid offset. It ran on 8 threads beside other work.
Global placement took 62 minutes, design repair 21 and detailed placement
with its setup repair two.

.. code-block:: text

   corner         check  clock         wns_ns     tns_ns   failing
   ss_100C_1v60   setup  clk_core      -0.317     -1.510        27
   ss_100C_1v60   setup  clk_pix        5.773      0.000         0
   ss_100C_1v60   setup  clk_axi        3.701      0.000         0
   ss_100C_1v60   hold   clk_core       0.678      0.000         0
   ff_n40C_1v95   hold   clk_core       0.170      0.000         0
   ff_n40C_1v95   hold   clk_pix        0.125      0.000         0

   -0.317      23  ld_valid                          u_cache.g_bank[0].u_bank.u_sram/csb0
   -0.169      41  u_keyer.write_valid_reg/Q         advance_walker_reg/D
   -0.060      32  u_resample.blend_phase[1]_reg/Q   u_resample.coverage[2]_reg/D
   -0.049      38  u_core_reset.stage2_reg/Q         u_control.style_color[269]_reg/RESET_B

   prefetch 4.576  10  u_walker.fetch_tile[0]_reg/Q  u_walker.second_extra[8]_reg/D

clk_core is within 0.317 ns of the period, inside the trial netlist's bar of
0.6 ns. The advance copy of the walker now misses by 0.17 ns instead of
7.3 ns. Design repair still inserted 10,189 buffers, so the slew and load
limits, not the wire length, account for most of them. The worst path is
the load stream's valid into the write chip select of glyph bank 0, which
has 45% of the period outside the block. The prefetch of the next advance,
the path that the tracking change will join, has 4.58 ns to spare.

8 Not Checked
=============

Clock trees are not built, so skew and the real insertion delays are not in
these figures, and the SRAM timing rests on the typical-only views with a 10%
derate, so every SRAM figure is an estimate.
