.. ----------------------------------------------------------------------------
.. tracking_eco.rst
.. The tracking revision's layout ECO on run 46's final database
.. ----------------------------------------------------------------------------

=====================================
TXC Tracking ECO on Run 46
=====================================

1 What Ran
==========

Run 46 is ``make signoff`` from a clean clone of commit 54d3521. After the
base revision's sign-off it ran the tracking revision's layout ECO
(``make eco-layout``, ``flow/eco_tracking.tcl``) on the base's final
database, the project's checks of the ECO's layout and netlist, and
``signoff run signoff/txc_eco.toml --record``. The base itself is not
signed off (run 46: SIGNOFF FAIL, ``burn_down.rst``, section 3.11), so the
ECO runs on the best routed database of the flow, as the plan allows, and
its figures are measured against a base with open checks.

2 The Edit
==========

The edit step copied the patched RTL's changed cones into the database:
92 cells (u_axi 30, u_control 9, u_walker 53), 17 of them flops, with 7
fanout buffers, 11 scan hop buffers and 4 splices, and 33 loads moved to
new nets; the edit list held 103 cells, 103 nets, 446 connections and 48
disconnections. Every new cell of u_walker lies in the walker and fetch
region. The repairs on the base's extraction added 14 buffers and resized
13 cells for slew, and one hold buffer; timing repair left -0.247 ns at ss
on 13 endpoints of the AXI read path (u_axi.s_axi_rdata[1]_reg/D), the
base's own miss. The added logic came to 118 cells, legalized with no
other cell moved (largest displacement 24.6 um).

The route took 199 changed nets again beside the wires of 40,496 kept
ones, with every wire detached for its global route (commit d20ebf0). Its
antenna rounds found 11, 1 and 1 nets over the ratio beside the base's own
15, and gave them 26 diodes. The ECO's report (``tracking.rpt``):

.. table:: The tracking ECO's own targets

   ========================  ========  ==========================================
   Figure                    Limit     Run 46
   ========================  ========  ==========================================
   cells added               150       144 (118 of logic and repair, 26 diodes)
   cells moved               0         0
   nets routed again                   203
   ========================  ========  ==========================================

3 The Project's Checks
======================

On the ECO's final database and netlist: the scan check passed (8 chains
as listed), the shift simulation passed (8 chains of 998 bits, the
longest 934 flops), the reset check passed (5 resets), and the latency
check on the tracking workload passed (16 of 16 advancing cycles). The
floorplan check failed as the base's does (densest window 78.1% at
(233, 723) um).

4 Sign-off
==========

The sign-off run of ``signoff/txc_eco.toml`` (``--record``, figures in
``runs/signoff.csv`` under txc_eco) ended **SIGNOFF FAIL**, 20 passed;
failed gatesim, equiv, rtl, antenna, power, ir, slack, clocks and
electrical. Power and IR drop could not run, since their workload fails on
the ECO's netlist. The tracking revision's skew check had not come when
this record was written.

.. table:: The tracking revision's sign-off on run 46, the checks read

   ============  ======  ===============================================================
   Check         Result  Figures
   ============  ======  ===============================================================
   equiv         FAIL    11 of 6,327 registers' next states differ from the patched
                         netlist's: u_walker.next_extra[0] and [6] and
                         u_walker.next_tracked_extra[0] to [8]
   antenna       FAIL    16 nets over the ratio (the base's 15 and one more); the
                         revision has no pending rows
   slack         FAIL    setup -0.399 ns at ss on 22 of 13,093 endpoints, worst
                         s_axi_araddr[2] to u_axi.s_axi_rdata[1]_reg/D (the base's
                         AXI read path; -0.317 ns in the base)
   electrical    FAIL    173 slew misses at ss (121 in the base), 2 at tt, worst the
                         base's line buffer SRAM clock pin (no pending rows)
   rtl           FAIL    the same 11 registers' next states differ from the patched
                         RTL's
   gatesim       FAIL    20 of 24 items: the ECO netlist fails the tracking cases
                         (tracking_workload: 17,171 pixel mismatches, the first at
                         line 2, pixel 8; tracking_resets, tracking_axi)
   clocks        FAIL    158 clock pins over 150 ps at tt, as the base's
   frozen        PASS    7 of 7 items: clock tree, outline, pins and pin order kept,
                         moves only where listed
   bench         PASS    17 of 17 items
   ============  ======  ===============================================================

Design, size, structure, crossings, grid, placement, coverage, routing,
parasitics, corners, DRC, LVS, macros, constraints and sdc passed too. The
equivalence, rtl and gate-level misses are the ECO's own and one fault:
the edit copied the patched netlist's cones of the walker's tracked
advance, and the ECO netlist computes those 11 registers' next states
otherwise, so its pixels differ from the model's in the tracking cases.
Its cause has not been found; no run has looked at it yet. The revision is
not signed off.
