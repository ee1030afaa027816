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

The counts below come from ``build/txc/synth_depthN/cell_count.txt`` for the
RTL of commit 95d68a3. Logic cells leave out the 10 SRAM macros, buffers and
tie cells. Flip-flops and the 35 clock gates are part of the logic cells. Cell
area is the area of the standard cells in um2, without the macros.

.. table:: Cell count by descriptor depth, RTL 95d68a3

   =====  ===========  ===========  ==============  ===========  ==========
   Depth  All cells    Logic cells  Buffers, ties   Flip-flops   Cell area
   =====  ===========  ===========  ==============  ===========  ==========
   64     26,902       26,257       635             5,210        268,175
   96     28,528       27,830       688             5,728        288,238
   128    30,314       29,597       707             6,245        309,000
   =====  ===========  ===========  ==============  ===========  ==========

The first synthesis, of the trial RTL at commit f27ec77 before the
pipelining of the keyer, list read and resampler, gave the counts below.

.. table:: Cell count of the first synthesis, RTL f27ec77

   =====  ===========  ===========  ===========
   Depth  All cells    Logic cells  Flip-flops
   =====  ===========  ===========  ===========
   64     25,744       25,065       4,455
   96     27,098       26,383       4,969
   128    28,607       27,867       5,482
   =====  ===========  ===========  ===========

3 Findings
==========

Each step of 32 entries moves the count by 1,600 to 1,800 cells. About 518
of them are flip-flops, 512 of which are the new entries of the two
descriptor buffers (2 x 32 x 8 bits), and most of the rest are their write
enables and read selects. Over the whole range the count moves by 13%, more
than the few percent that the plan expected, and every depth stays below the
planned 34,000 cells. Depth 128 comes nearest, at 30,314 cells, 11% short, so
the RTL default is 128. The count is reported as it is and is neither padded
nor cut.

4 Frozen RTL
============

The RTL frozen at commit d9d9a63 adds eight copies of the advance register,
one beside each unit. Synthesized at depth 128 by the flow of commit
f1829ff (run 8), it gives the counts below, 10.8% under the planned 34,000.

.. table:: Cell count of the frozen RTL, depth 128

   ===========  ===========  ==============  ===========  ============
   All cells    Logic cells  Buffers, ties   Flip-flops   Clock gates
   ===========  ===========  ==============  ===========  ============
   30,318       29,600       708             6,253        35
   ===========  ===========  ==============  ===========  ============
