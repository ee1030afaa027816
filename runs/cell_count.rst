.. ----------------------------------------------------------------------------
.. cell_count.rst
.. Synthesized cell counts of txc against the descriptor depth
.. ----------------------------------------------------------------------------

===============================
Cell Count and Descriptor Depth
===============================

1 Runs
======

The block was synthesized at each descriptor depth that the plan allows,
with ``make cell-counts``, which runs ``make synth DESCRIPTOR_DEPTH=N`` for 64,
96 and 128. Each run maps the RTL with the ss_100C_1v60 Liberty and the
delay script at 12.121 ns. The RTL's own default, which ``make synth`` uses
without the variable, is 128.

2 Results
=========

The counts below come from ``build/txc/synth_depthN/cell_count.txt``. Logic
cells leave out the 10 SRAM macros, buffers and tie cells. Flip-flops and
the 35 clock gates are part of the logic cells. Cell area is the area of the
standard cells in um2, without the macros.

.. table:: Cell count by descriptor depth

   =====  ===========  ===========  ==============  ===========  ==========
   Depth  All cells    Logic cells  Buffers, ties   Flip-flops   Cell area
   =====  ===========  ===========  ==============  ===========  ==========
   64     26,908       26,319       579             5,167        267,872
   96     28,569       27,967       592             5,685        287,673
   128    30,066       29,384       672             6,202        306,742
   =====  ===========  ===========  ==============  ===========  ==========

3 Findings
==========

Each step of 32 entries moves the count by 1,500 to 1,650 cells. About 518
of them are flip-flops, 448 of which are the new entries of the two
descriptor buffers (2 x 32 x 7 bits), and most of the rest are their read
multiplexers. Over the whole range the count moves by 12%, which is more
than the few percent that the plan expected, and every depth stays below
the planned 34,000 cells. Depth 128 comes nearest, at 29,384 logic cells,
14% short. The count is reported as it is and is neither padded nor cut.

The counts rest on the RTL as it stood at the run, and ``make cell-counts``
repeats the sweep on any later one.
