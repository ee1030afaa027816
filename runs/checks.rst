.. ----------------------------------------------------------------------------
.. checks.rst
.. Coverage, latency and floorplan figure checks
.. ----------------------------------------------------------------------------

==========================================
Coverage, Latency and Floorplan Figures
==========================================

1 Checks
========

Three targets of the specification are held by the checks listed below.
Coverage is judged by the installed sign-off command. Latency and the
floorplan figures are measured by the project's own scripts, because the
command does not measure them.

.. table:: Checks

   ===================  ===============================  ====================================================  ==========================
   Target               Command                          Measured                                              Limit
   ===================  ===============================  ====================================================  ==========================
   Coverage             ``make coverage``                lines and branches of rtl/\*.sv over every run        90% lines, 90% branches
   Latency              ``make check-latency``           walker address to FIFO write of each pixel            16 advancing cycles
   Floorplan figures    ``make check-floorplan``         utilization before taps, pin side of every port       46% within 0.5 points
   ===================  ===============================  ====================================================  ==========================

2 Coverage
==========

2.1 Runs
--------

``make coverage`` runs ``signoff run signoff/txc.toml --only coverage``. The
command builds the bench with Verilator line and branch coverage, runs the ten
runs of design.json, merges them and counts the RTL with each module once. It
fails below 90% of lines or branches, and like every sign-off check it fails
when it cannot build, run or read a report. The figures of two commits are
given below. Both runs took about 2.5 minutes on two cores.

.. table:: Coverage figures

   ==========  ====================  =====================  ======================
   Commit      Lines                 Branches               Verdict
   ==========  ====================  =====================  ======================
   8784910     920 of 924, 99.57%    346 of 358, 96.65%     PASS
   37f7089     939 of 943, 99.58%    348 of 360, 96.67%     PASS
   ==========  ====================  =====================  ======================

The command's lines for 37f7089 read as follows.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 140 s
         pass lines: 99.576 % (at least 90), 939 of 943 covered; not rtl/txc_axi_regs.sv:106,
              rtl/txc_axi_regs.sv:107, rtl/txc_axi_regs.sv:109, rtl/txc_axi_regs.sv:110
         pass branches: 96.667 % (at least 90), 348 of 360 covered; not rtl/txc.sv:112 (cond_then),
              rtl/txc.sv:113 (cond_then), rtl/txc_axi_regs.sv:106 (if), rtl/txc_axi_regs.sv:109 (if) and 8 more

2.2 Uncovered items
-------------------

The twelve uncovered branches of 37f7089 are listed below by cause. The four
uncovered lines are the bodies of the two branches at txc_axi_regs.sv lines 106
and 109. Every other file is covered in full.

.. table:: Uncovered branches

   ================================  =====  =============================================================
   Place                             Items  Cause
   ================================  =====  =============================================================
   txc_axi_regs.sv 88, 89, 90,       5      Every bench write raises the address and data channels
   106, 109                                 together, so neither channel is ever held alone.
   txc_axi_regs.sv 231               1      No LINE_CYCLES_MAX write falls in the clk_axi cycle of a line
                                            completion. The model refuses that race, so no case places it.
   txc.sv 112, 113,                  3      ``test_mode`` is 0 in every functional run. The reset bypass
   txc_reset_sync.sv 27                     belongs to scan and is exercised by the shift simulation.
   txc_control.sv 158                1      No drawn field is shadowed with a SHADOW_DY field value of 3.
   txc_control.sv 134                1      The line period count saturates only after 2,047 line periods
                                            of one field.
   txc_walker.sv 295                 1      The discard count saturates only after 2,047 pending EOLs.
   ================================  =====  =============================================================

3 Latency
=========

3.1 Measurement
---------------

``scripts/check_latency.py`` builds the bench with a probe around it
(``tb/txc_latency_probe.sv``, which instantiates ``txc_tb`` unchanged) and runs
the workload case on the RTL with the kit's SRAM models. The probe samples each
clk_core cycle at its falling edge and counts the cycles in which the advance
enable seen by the walker is high. It records, for pixel ``x`` of each line
period, the cycle in which the walker steps with its pixel count at ``x`` and
drives that pixel's glyph bank addresses. It then finds the cycle in which
``u_fifo`` writes word ``x`` of the same line period, which is output pixel
``x`` of the line two periods earlier. The latency is the number of advancing
cycles from the walker's cycle to the write cycle, both included, as
LINE_CYCLES counts them (TXC Interface Specification, section 7.4). The two
line periods of the dilation window lie outside the count, and the two pixels
of look-ahead lie inside it. Raw clk_core cycles, holds included, are printed
for reference.

The check fails when the run does not end in BENCH PASS, when a FIFO word has
no walker pixel in its own line period, when a line has other than 1,920 words,
when nothing was measured, and when the latency is above the limit.

3.2 Results
-----------

Every pixel of every line took exactly 16 advancing cycles. The figures are
given below.

.. table:: Latency figures

   ==========  ============  =====  ======  ==================  ===========================
   Commit      Run           Lines  Pixels  Advancing cycles    clk_core cycles with holds
   ==========  ============  =====  ======  ==================  ===========================
   8784910     workload      14     26,880  16 to 16            16 to 52
   8784910     backpressure  8      15,360  16 to 16            16 to 94
   37f7089     workload      14     26,880  16 to 16            16 to 52
   ==========  ============  =====  ======  ==================  ===========================

With the limit lowered to 15 (``--limit 15``) the check failed on 37f7089 as
follows, and it failed on a run name without a case.

.. code-block:: text

   check_latency: histogram 16 advancing cycles: 26880 pixels
   check_latency: 26880 pixels of 14 lines in run workload
   check_latency: walker address to FIFO write 16 to 16 advancing clk_core cycles, 16 to 52 clk_core cycles with holds
   check_latency: FAIL latency 16 advancing cycles beyond the two-line delay, over the limit of 15

   check_latency: FAIL the missing_case run did not pass (see build/checks/latency/missing_case.log)

The latency meets the limit with no cycle to spare, so any added stage in the
fetch, resample, dilate or key chain fails this check.

4 Floorplan Figures
===================

4.1 Measurement
---------------

``scripts/check_floorplan.py`` already holds both figures. Utilization at the
floorplan is read from ``macros.odb``, before the tap cells, as the cell and
macro area over the core area, and must lie within 0.5 points of 46%. The
side of every signal port is read from the placed database and compared with
its interface (west for ``ld_``, ``s_axi_``, scan, ``clk_core``, ``clk_axi``
and their resets, east for ``mix_``, ``vid_``, ``clk_pix`` and ``rst_pix_n``).
A pin on the north or south edge fails, and so does an interface split along
its edge.

4.2 Bad inputs
--------------

Two damaged copies were made by a short OpenDB script in ``build/checks``. One
is ``macros.odb`` of ``build/txc`` with every eighth standard cell removed
(3,788 of 30,304). The other is ``detail_place.odb`` of ``build/txc`` with
``vid_line_strobe`` moved to the west edge and ``s_axi_rdata[0]`` to the north
edge. The check was run on the original pair and on each copy. The lines that
differ are given below.

.. code-block:: text

   original
   check_floorplan: utilization 46.00% at the floorplan, 49.01% placed
   check_floorplan: FAIL 1001 walker and fetch cells lie outside the region, first [...]

   thinned floorplan
   check_floorplan: utilization 45.37% at the floorplan, 49.01% placed
   check_floorplan: FAIL utilization at the floorplan is 45.37%, not 46%

   moved pins
   check_floorplan: FAIL s_axi_rdata\[0\] is on the north or south edge, not the west
   check_floorplan: FAIL vid_line_strobe is on the west edge, not the east
   check_floorplan: FAIL the west edge splits an interface: ['scan_', 'ld_', 'rst_core_n', 'clk_core',
                    'rst_axi_n', 'clk_axi', 's_axi_', 'vid_', 's_axi_']

The original pair already fails on the fetch region, because that detailed
placement (23:08) is older than the floorplan now in ``build/txc``. The
placement of ``build/txc_p3`` fails the same way with 699 cells outside the
region. Each damaged copy added exactly the faults of its damage.

4.3 Note
--------

``floorplan.odb`` holds 48,357 tap cells as well, which bring its utilization
to 46.98%. The check reads the figure before the taps, as OpenROAD's floorplan
counts it.
