.. ----------------------------------------------------------------------------
.. tracking_eco.rst
.. The tracking revision's layout ECO on run 46's final database
.. ----------------------------------------------------------------------------

=====================================
TXC Tracking ECO Runs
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
Its cause is found and fixed (section 5). The revision is not signed off.

5 The Edit's Fault
==================

The patched RTL changes one reader of ``next_extra``: the walker's
remaining-distance adder reads ``next_tracked_extra`` instead, while
``next_extra`` keeps its hold path (``next_extra <= load_next ?
second_extra : next_extra``) and the new register is formed from that hold
path's D net. The edit step therefore moves every load of each
``u_walker.next_extra[i]_reg/Q`` net to the new flop's output, except the
scan data pin and the cells of the hold path. Commit 9c1a119's step judged
a load to be on the hold path only when that cell drove the register's D
net itself. On run 46's base, synthesis had put one inverter on bit 0 and
one on bit 6 between Q and the hold path's ``o21ai``, and the same
inverter fed the adder:

.. code-block:: text

   u_walker.next_extra[0]_reg/Q -> u_walker.cell_61 (inv_1) -> u_walker.cell_63/A1 (o21ai_1, drives D)
                                                            -> u_walker.cell_250/A1 (the adder)
   u_walker.next_extra[6]_reg/Q -> u_walker.cell_53 (inv_1) -> u_walker.cell_55/A1 (o21ai_1, drives D)
                                                            -> u_walker.cell_281/A, cell_277/B (the adder)

The step moved both inverters to the new flops, so ``next_extra[0]`` and
``[6]`` held the tracked value, and through the carry of the tracked add
all nine ``next_tracked_extra`` bits differed: the 11 registers of the
equivalence miss.

The step now follows each load's combinational fan-out. A load stays when
it reaches only the register's own D net or a scan data pin, and moves when
it reaches only other logic. A single-input cell whose fan-out reaches
both is split: a copy of it reads the new flop and takes the loads that
reach other logic, and the cell keeps the hold path. A shared cell with
more inputs stops the step with its name. On run 46's and run 45's bases
the step splits the two inverters (``u_walker.tracking_split_0`` and
``_1``) and moves 31 loads (commit 9c1a119).

The edit list of that commit, applied to run 45's final database with no
repair and no route, was given to the sign-off command's equivalence and
rtl checks (``signoff run signoff/txc_eco.toml --only equiv,rtl``): rtl
passed (7 of 7 items, the patched RTL), and equiv failed on 82 registers
of the descriptor list and the walker, one register
(``u_walker.underran_reg``) without a partner. That synthesized netlist
(``build/eco/synth/txc.v``) was from 27 December, older than RTL commit
357a36e, whose underrun change brought ``underran``: a build folder that
is not made afresh kept it, while a clean clone synthesizes the patched RTL
again. Synthesized again (``make eco-synth``), equiv passed (6 of 6
items).


6 Run 49: the ECO on Run 45
===========================

Run 49 ran commit 9c1a119's tracking ECO (``make eco-layout`` with
``TRACKING_BASE`` at run 45's final database, 8 threads), the project's
checks of the ECO database and ``signoff run signoff/txc_eco.toml``
without ``--record``. Run 45 is the best routed base (``burn_down.rst``,
section 3.11). The edit step split the two shared inverters and moved 31
loads; the edit list held 103 cells (94 of logic, 9 scan hop buffers),
and the repairs on the base's extraction brought the added logic to 116
cells. The route took 198 changed nets again beside 40,537 kept ones; one
antenna round gave 6 new antenna nets 14 diodes, and the second found
none beside the base's own 10. The stage took 27 minutes.

.. table:: The tracking ECO's own targets, runs 46 and 49

   ========================  ========  ==========================  ==========================
   Figure                    Limit     Run 46 (run 46's base)      Run 49 (run 45's base)
   ========================  ========  ==========================  ==========================
   cells added               150       144 (118 and 26 diodes)     130 (116 and 14 diodes)
   cells moved               0         0                           0
   nets routed again                   203                         200
   ========================  ========  ==========================  ==========================

The scan check passed (8 chains as listed), the shift simulation passed
(8 chains of 998 bits, the longest 934 flops), the reset check passed (5
resets) and the latency check on the tracking workload passed (16 of 16
advancing cycles). The floorplan check failed as the base's does (densest
window 77.4% at (233, 723) um). The skew check read clk_core 0.764 ns at
ss (over 0.6 ns, as the base's 0.763 ns) and passed at tt and ff.

.. table:: The tracking revision's sign-off on run 45 (run 49), the checks read

   ============  ======  ===============================================================
   Check         Result  Figures
   ============  ======  ===============================================================
   equiv         PASS    6 of 6 items: the ECO database against the patched RTL's
                         synthesis, every register's next state and every output
   rtl           PASS    7 of 7 items, against the patched RTL
   gatesim       PASS    24 of 24 items, the tracking cases among them
   power         PASS    121.49 mW on tracking_workload at tt (base 121.54 mW)
   ir            PASS    2 of 2 items
   frozen        PASS    7 of 7 items; 116 cells added, none moved, removed or
                         resized (the command counts no diode)
   slack         FAIL    setup -0.661 ns at ss on 32 of 13,091 endpoints, worst
                         s_axi_araddr[2] to u_axi.s_axi_rdata[3]_reg/D; hold +0.057 ns
   electrical    FAIL    116 slew misses at ss (the base's 81), 1 at tt
   antenna       FAIL    10 nets, the base's own 10
   clocks        FAIL    61 clock pins over 150 ps at tt, the base's
   record        FAIL    the recorded figures are run 46's ECO's
   ============  ======  ===============================================================

DRC, LVS, routing, bench (17 of 17), coverage, mutants, crossings and the
rest passed: SIGNOFF FAIL, 25 passed (its configuration had no pending
rows for the revision then). The fault of section 5 is gone: equivalence,
the rtl check and gate-level simulation pass. Two of the failing classes
are the ECO's own in part. The tracking register's read-back splices a
selection into the D pins of ``u_axi.s_axi_rdata``, at the end of the
base's worst path, which takes setup from -0.472 to -0.661 ns; and the
new nets and the base nets that gained loads add 35 slew misses at ss,
since the ECO's repair judged them on placement estimates and held every
base net. The antenna rounds left no antenna net of the ECO's own.

7 The Repair on the ECO's Own Extraction (Runs 51 to 55)
========================================================

Run 49's 35 slew misses of its own lay on nets that the edit made or gave
loads to (the new walker cells' outputs, ``u_axi.s_axi_bvalid_reg/Q`` and
``u_control.busy_reg/Q``, which the added logic reads, scan hop buffers),
since the ECO's repair judged them on placement estimates and held every
base net. The stage now writes its routed database, extracts it at ss
with the kit's max rules as the ECO rounds do (``flow/eco_extract.tcl``),
reads that SPEF and repairs slew and load on the 188 rerouted nets that
are not clock, reset or scan enable nets, with every other net held; the
nets that this repair changes are routed once more. On that extraction
the ECO database had 116 slew violators at ss, as sign-off counted.

- Run 51 (commit 9020654) held every base cell as well. Its repair stopped
  on RSZ-3006 after 7 buffers: a buffer in front of a held cell's pin
  (``u_control.cell_14/B``) cannot be inserted.
- Run 52 (commit d6e75e2) held only the base cells that drive a free net;
  it stopped on RSZ-3006 at ``u_axi.held_data[3]_reg/SCD`` after 16.
- Run 53 (commit 4128546) holds no base cell and gives each base cell that
  the repair resized its own master back, so that no base cell changes:
  12 cells added, 10 masters given back, 65 nets changed and routed again.

.. table:: The tracking revision on run 45's base, runs 49 and 53

   ===============================  ========================  ========================
   Figure                           Run 49 (commit 9c1a119)   Run 53 (commit 4128546)
   ===============================  ========================  ========================
   cells added (stage report)       130                       140
   cells added (sign-off, frozen)   116                       128
   cells moved or resized           0                         0
   nets routed again                200                       212
   slew misses at ss (base: 81)     116                       85
   setup at ss                      -0.661 ns on 32           -0.660 ns on 32
   hold                             +0.057 ns                 +0.057 ns
   antenna nets (base: 10)          10                        10
   clk_core skew at ss              0.764 ns                  0.763 ns
   power                            121.49 mW                 121.50 mW
   ===============================  ========================  ========================

Run 53's sign-off ended SIGNOFF FAIL with 25 passed, on the record check
alone, since it ran without ``--record``; antenna, slack, clocks and
electrical were open under the tracking revision's pending rows, and
equivalence, the rtl check, gate-level simulation, power, IR drop,
frozen, DRC and LVS passed. Its scan, shift, reset and latency checks
passed and its floorplan check failed as the base's. Of its 85 slew
misses at ss, 4 are the ECO's own (``u_walker.cell_63/Y`` and
``u_walker.next_extra[0]_reg/D``, whose base driver's size was given
back, ``u_walker.tracking_34/B1`` and ``u_desc.cell_466/B``).

Run 55 (commit ca5978d) repairs once more with the 10 base cells whose
masters were given back held, so that buffers stand in for their sizes.
That pass stopped on RSZ-3006 too, after 5 more buffers (17 cells added
by the repair on extraction, 73 nets changed and routed again); the stage
reported 145 cells added (133 by the sign-off command's count), none
moved, 217 nets routed again. Its scan, shift, reset and latency checks
passed, and its floorplan and skew checks failed as the base's (0.763 ns
at ss). Its whole sign-off run was killed by the kernel for memory (out
of memory, beside run 50's sign-off and a hand-off build) after 12 checks
had passed, frozen and equivalence among them. A second run of five of
its checks (``--only frozen,equiv,antenna,slack,electrical``) read:
frozen and equiv pass; 82 slew misses at ss (the base's 81 and one of the
ECO's own, ``u_desc.cell_466/B``), setup -0.660 ns on 32 endpoints, the
base's 10 antenna nets. Its rtl check, gate-level simulation, power, IR
drop, DRC and LVS did not run again after the kill; run 53's, one repair
pass earlier, passed.

8 Run 50: the Tracking Revision from a Clean Clone
==================================================

Run 50's ``make signoff`` (commit 24e1309, section 3.13 of the Burn-down
Runs) went on from its base, whose final database is byte-for-byte run
45's, to the tracking ECO of that commit (the edit of commit 9c1a119,
without the repair on extraction) and its sign-off with ``--record``. The
stage reported 130 cells added, none moved, 200 nets routed again, as run
49. Its scan, shift, reset and latency checks passed, and its floorplan
check (77.4%) and skew check at ss (0.764 ns) failed as the base's. The
sign-off read **SIGNOFF OPEN**, 26 passed, the lock compared: antenna (the
base's 10 nets), slack (setup -0.661 ns at ss on 32 endpoints), clocks (61
pins) and electrical (116 slew misses at ss, 35 of them the ECO's own)
open under the tracking revision's pending rows; equivalence, the rtl
check, gate-level simulation (24 of 24), power (121.49 mW), IR drop,
frozen, DRC and LVS passed. Its figures are recorded in
``runs/signoff.csv`` under txc_eco. The repair on the ECO's own extraction
(runs 53 and 55) came after commit 24e1309.

9 Run 57: the Tracking Revision on the Read Register Stage
==========================================================

Run 57's ``make signoff`` (section 3.14 of the Burn-down Runs) went on from
its base to the tracking ECO of commit c8bfe11, whose register cell takes
the read-back from the registered read address and the pending flag
(``u_axi.read_address`` and ``u_axi.read_pending``) in place of the AXI
port, and its sign-off with ``--record``. The edit made 92 cells (u_axi
28, u_control 9, u_walker 55), 17 of them flops, and the stage reported::

   cells_added                 138
   cells_moved                   0
   nets_rerouted               212

Its scan, shift, reset and latency checks passed, and its floorplan check
(76.9%) and skew check at ss (0.633 ns) failed as the base's. The sign-off
read **SIGNOFF OPEN**, 26 passed, the lock compared, with its figures
recorded in ``runs/signoff.csv`` under txc_eco.

.. table:: Run 57's tracking revision against its base

   =====================  ==========================  ===========================
   Check                  Base                        Tracking revision
   =====================  ==========================  ===========================
   setup at ss            -0.153 ns, 2 endpoints      -0.116 ns, 2 endpoints
   hold                   +0.057 ns                   +0.057 ns
   slew at ss             114 pins                    113 pins, all among the
                                                      base's
   clock pins at tt       54                          54
   antenna nets           10                          the same 10
   power                  124.21 mW                   124.16 mW
   cells (command)        29,739                      29,816, 128 added
   =====================  ==========================  ===========================

Frozen (ports, pins, pin order, outline, clock tree and placement without
a change), equivalence with the patched synthesis (6,334 of 6,334
registers), the rtl check (6,454 of 6,457 registers proved and no
difference in 64 random runs), gate-level simulation (24 of 24), DRC, LVS
and IR drop passed. Both setup misses are the base's descriptor read.
The read-back splice at the ``s_axi_rdata`` D pins is no longer on a miss,
since the path into those pins now starts at the read address register.
The slew miss lists were compared pin by pin: every pin over the limit in
the tracking revision is over it in the base.

10 Run 66: the Tracking Revision of Release 1.0
===============================================

Run 66's ``make signoff`` (section 3.19 of the Burn-down Runs) went on from
its base to the tracking ECO of the same commit. The edit made 89 cells
(u_axi 28, u_control 9, u_walker 52), 17 of them flops, and the stage
reported the same figures as run 63's::

   cells_added                 127
   cells_moved                   0
   nets_rerouted               210

The run was stopped with its session while the tracking revision's checks
and sign-off ran, so it left no verdict and no figures of that revision.
Run 63's tracking revision, on an identical base, is in the Burn-down
Runs, section 3.17.

11 Run 72: the Tracking Revision after the Clock Balance
========================================================

Run 72's ``make signoff`` (section 3.24 of the Burn-down Runs) went on from
its base, whose ECO rounds balance the clock leaves, to the tracking ECO of
the same commit, fcc3763. The edit made 89 cells (u_axi 28, u_control 9,
u_walker 52), 17 of them flops; 114 cells of the added logic were left
after the repairs, the repair on the ECO's own extraction added 12 and gave
9 base cells their own master back, and the stage reported::

   tracking ECO: 138 cells added, 0 cells moved, 208 nets rerouted

Sign-off's frozen check counted 126 cells added (at most 150 in goals), 0
removed, resized or moved, and 502 nets rerouted, with ports, pins, pin
order, outline, clock tree and placement unchanged. The sign-off ended
**SIGNOFF OPEN**, 28 passed, open: antenna (net18577 on met2, 462.32, and
scan_hop56 on met1, 478.71, both the base's; the base's third net,
net24163, passes in this revision) and electrical (the
base's 4 slew pins at ss, the worst the clk0 pin of line buffer 3 at 0.546
ns). Setup was +0.119 ns at ss (the base +0.124 ns) and power 127.93 mW.
Hold was +0.012 ns at ff (the base +0.051 ns), on the scan hop from
``u_walker.next_extra[8]_reg/Q`` to ``u_walker.next_tile[3]_reg/SCD``
inside the walker, whose capture clock arrives 0.34 ns after the launch
clock. The project's skew check on sign-off's extraction passed at ss, tt
and ff (core 0.446, 0.311 and 0.199 ns, AXI 0.372, 0.178 and 0.094 ns).
The floorplan check failed as the base's; the scan, latency, shift and
reset checks passed.

12 Run 73: the Tracking Revision from an Empty Folder
=====================================================

Run 73's ``make signoff`` (section 3.25 of the Burn-down Runs), of commit
c7ff171 from an empty build folder, went on from its base to the tracking
ECO. The edit made the same 89 cells as run 72's; 114 cells of the added
logic were left after the repairs, the repair on the ECO's own extraction
added 10 and gave 8 base cells their own master back, and the stage
reported::

   tracking ECO: 136 cells added, 0 cells moved, 205 nets rerouted

Sign-off's frozen check counted 124 cells added (at most 150 in goals), 0
removed, resized or moved, and 557 nets rerouted, with ports, pins, pin
order, outline, clock tree and placement unchanged. The sign-off ended
**SIGNOFF OPEN**, 28 passed, open: antenna (the base's 2 nets, net22789
and scan_hop56, none of the ECO's own) and electrical (the base's 4 slew
pins at ss). Setup was +0.106 ns at ss (the base +0.108 ns), power 127.92
mW, and hold +0.014 ns at ff (the base +0.051 ns), on the same scan hop
as run 72's, from ``u_walker.next_extra[8]_reg/Q`` to
``u_walker.next_tile[3]_reg/SCD``, whose capture clock arrives 0.34 ns
after the launch clock. The project's skew check on sign-off's extraction
passed at ss, tt and ff (core 0.446, 0.293 and 0.191 ns, AXI 0.358, 0.169
and 0.089 ns). The floorplan check failed as the base's; the scan,
latency, shift and reset checks passed.
