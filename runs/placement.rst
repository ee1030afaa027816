.. ----------------------------------------------------------------------------
.. placement.rst
.. First placements of txc and the changes that followed
.. ----------------------------------------------------------------------------

=====================
First Placement Runs
=====================

1 Runs
======

Each run went from the synthesized netlist through the floorplan, the scan
flop swap, timing-driven global placement, port buffers and design repair,
and detailed placement (``make place reports image``). Timing was estimated
from placement, with ideal clocks, the functional SDC and both corners. The
RTL changed between runs, so the figures compare floorplans only roughly.
Every figure rests on the typical-only SRAM views and is an estimate.

The runs are listed below. Run 1 stopped in its timing report, after the
legalizer, so its timing was not measured.

.. table:: Placement runs

   ===  ========  ===========  ===========  ===========  ==========  ==========  ===========
   Run  Cells     Setup WNS    Setup TNS    Hold WNS     Legalizer   HPWL after  Global
        (synth)   ss, ns       ss, ns       ff, ns       mean move   legalizer   placement
   ===  ========  ===========  ===========  ===========  ==========  ==========  ===========
   1    27,098    not run      not run      not run      69.7 um     +50%        950 s
   2    27,098    -6.15        -146.8       0.128        2.4 um      +6%         1,583 s
   3    28,678    -3.49        -70.3        0.104        2.0 um      +6%         1,654 s
   4    29,131    -1.20        -54.2        0.124        1.8 um      +7%         1,479 s
   ===  ========  ===========  ===========  ===========  ==========  ==========  ===========

2 Run 1
=======

Global placement kept the trial repair of its first timing-driven point, at
63% overflow, where the cells were still clumped. It buffered 11,766 nets
there and 2,704 more at the second point. The legalizer then moved the
fetch region's cells by up to 1,105 um. The middle of the region was left
empty while its two ends filled up::

   average displacement       69.7 u
   max displacement         1105.1 u
   delta HPWL                   50 %

Replayed on the same database, the legalizer gave a mean move of 3.1 um and
3% more wire once the region's group was removed, and the same bad result
with the group made exclusive.

3 Run 2
=======

The trial repairs are now undone (``-keep_resize_below_overflow 0``) and
start at 30% and 15% overflow, and the region groups are dissolved before
detailed placement, while the regions stay as records. The worst paths ran
from ``u_dilate`` into ``u_keyer`` through 25 repeaters. The 512 shadow style
colors of ``u_control`` feed the first stages of the keyer and of the
dilation, and with the register file at the west end they drew that logic
into the gaps between the glyph banks.

4 Run 3
=======

An east region now holds ``u_keyer``, ``u_fifo``, ``u_pixel`` and
``u_control.style_color``, and the keyer paths left the top of the list.
The worst paths then ran from ``u_align`` into ``u_resample`` through long
repeater chains, since the fetch region took the whole glyph-cache channel
and pushed the resampler east of it.

5 Run 4
=======

The fetch region was cut to the channel west of column 2 and a band along
each macro row under column 2, to leave the middle of that channel to the
resampler. Global placement fences a region by its bounding box, so the
walker and fetch cells still spread under column 2, and 1,001 of them lie
outside the three boxes, which the floorplan check reports. The region is
one box again. The remaining failures are the descriptor read multiplexer
into the walker's prefetch (29 levels, -1.20 ns) and the AXI4-Lite write
decode from ``s_axi_awvalid`` to the 512 style color registers (40 levels,
-0.91 ns, 138 endpoints of ``clk_axi``).

6 Entry Checks
==============

The flow through global placement was run on four bad inputs, each built
from the scan database or the SDC of run 3. Each one stopped the stage, as
listed below.

.. table:: Entry checks on bad inputs

   ======================================  ==================================================================
   Input                                   Message
   ======================================  ==================================================================
   SDC naming a port ``ld_strobe``         ``get_ports ld_strobe matches nothing``
   SDC without the ``ld_ready`` delay      ``There is 1 output port missing set_output_delay.; ld_ready is unconstrained``
   glyph bank 1 moved onto bank 0          ``u_cache.g_bank[0]... overlaps u_cache.g_bank[1]...``
   ``vccd1`` of line bank 2 disconnected   ``1 supply pins are unconnected``
   ======================================  ==================================================================

The floorplan check was also run on a copy of the run 4 database with glyph
bank 4 turned to R0. It failed on the orientation, on the read address
that no longer faces west, on the column alignment and on a soft blockage
that the moved macro now covers.
