# TXC crawl-and-roll text compositor

TXC keys one crawl or roll of anti-aliased text over one program output of a
broadcast character generator. It walks a per-line list of glyph descriptors,
reads 4-bit coverage tiles from six SRAM glyph banks, resamples each glyph at
its subpixel offset with a 4-tap by 2-tap polyphase filter, derives edge,
outline and drop shadow from five lines of coverage held in four SRAM line
buffers, and composites the four layers into premultiplied 10-bit key and
4:2:2 fill for the mixer. The block is hardened flat as `txc` in sky130
(sky130_fd_sc_hd) at 82.5 MHz, and the chip carries two copies of it.

![Final txc layout](runs/txc_place.png)

The picture shows the final layout of run 19 without fill, taps or wires
(5.0 by 1.28 mm): glyph banks in two rows of three, line buffers in two rows
of two, the register file at the west end, the walker and fetch region along
the glyph cache channel and the keyer, FIFO and pixel side at the east end.
The regions are outlined in orange. The present floorplan differs from it
(rows beside every macro, the descriptor list in the west zone); no run of
it has reached a final layout yet.

## Status

The block is **not signed off**. Run 38 (RTL 357a36e, `make signoff` at
commit 7381b35 on run 35's detailed route) is the first sign-off run of the
present floorplan; the sign-off command's checks that did not pass are
slack (setup -0.836 ns at ss on 29 endpoints of the AXI read path through
the style table, hold -0.034 ns at ff on 5), electrical (1,886 slew and 10
load misses at ss), clocks (159 clock pins over 150 ps at tt) and antenna
(148 nets), and of the project's checks the floorplan check (the descriptor
box's densest window 77.9%) and the scan check (fixed since, commit
9fc1159). The command's verdict is SIGNOFF FAIL (24 passed; failed: slack;
open: antenna, clocks, electrical), recorded in `runs/signoff.csv`. DRC
(the kit's deck, SRAMs as black boxes, density not checked), LVS, routing,
IR drop, power, equivalence, gate-level simulation and the rest passed. The
skew check on sign-off's parasitics failed: core 0.921 ns at ss and 0.627
ns at tt, AXI 0.616 ns at ss, against 0.6 ns. The
electrical, clock slew and antenna misses come from the ECO round's route of
its changed nets beside the kept wires, which detoured them (a style table
output from 113 to 2,309 um, a clock leaf from 490 to 2,580 um;
`runs/burn_down.rst`, section 3.9). Run 35 is the first run of the present
floorplan whose detailed routing converged (no violation after 25
iterations), after the causes of sections 3.5 to 3.7: the AXI clock's
single tap left 128 west registers on one unbuffered clone net, the core
trunk detoured round the style table's box with met3 kept back, and at a
density target of 40% the route stage's repair filled a 200 um square of
the descriptor box to 84%, where run 32's routing stalled. The tracking
revision has no signed-off base yet.

Closed in this revision:

- RTL change after freeze (commit 2fa1b20): the load unit's write register
  holds each tile word, its address and bank before the six glyph banks, for
  run 19's worst setup, slew and antenna net class. Specification, model,
  bench (loads case, 30 lines), coverage (99.58% of lines) and mutants (29
  of 30) follow it, and an independent review worked its cases (review rows
  RF-1 and R3-1 to R3-7).
- RTL change after freeze (commit 357a36e): at an underrun the walker counts
  the line's own list into the discards at once, empties its prefetch slots
  and fetches nothing until the line ends, as section 5.3 of the TXC
  Interface Specification states. It had kept the late list, which held the
  load stream (the bench at DESCRIPTOR_DEPTH 64 failed one LINE_CYCLES_MAX
  read in the axi case). The bench passes 12 of 12 runs at depths 64, 96
  and 128, synthesis gives 30,490 cells, and an independent review worked
  its cases (rows R4-1 to R4-6); the long_lines case now fails copies with
  either of the two faults that the review found no test for.
- Review row R3-2: an assertion in the glyph bank wrapper fails any run in
  which a bank writes the address it reads at the same edge (left out by
  synthesis; the netlist is byte-identical), and the bench case
  next_glyph makes the write hold's next-glyph term decide: a copy without
  the term stops on the assertion.
- Mutants: 30 of 30 killed, control 19 of 20; the keyer carry is killed by
  a second field of the styles case. The one survivor, `u_align.read_first`,
  has its written argument (TXC Verification Plan, section 5.2).
- Independent review of the floorplan and flow changes of runs 24 to 28
  (rows R4-7 to R4-12), with its findings listed under Open items.
- Floorplan inside the frozen outline: the glyph banks stand 27.20 um and
  the line buffers 21.76 um in from the long edges, with rows and taps
  between each macro and the edge; the descriptor list has a region of its
  own in the west zone; the load unit shares the fetch box with the walker.
  The register file's style color table (512 flops, its byte enables, holds
  and read selection: 1,898 cells chosen by connectivity) stands in a box
  at the east end of the line store's channel beside its shadow copies,
  and the rest of the register file in the west zone's channel band: the
  table's 512 outputs had been half the block's wire (1.88 of 3.45 m in
  run 22b, 0.09 of 2.11 m in run 25). The write strips are blocked from
  design repair until the route stage opens them for its repair. The
  floorplan check holds the new rules, fails on run 19's final layout (14
  faults) and passes on run 26's placement (densest window 54.1%, every
  region's cells inside it).
- Design repair runs first against the library's slew limit and then
  against the SDC's: against the SDC's alone it cut long nets into chains of
  repeaters 43 um apart (86 on one 3.8 mm net, 18 ns) and daisy-chained wide
  fanouts. Run 25's tree stage ended at -0.049 ns of setup at ss and +0.010
  ns of hold at ff in 4 minutes, where run 24's ended at -5.284 ns after
  15.
- Clock tree stage: the SRAM clock pins and their gates are balanced in the
  tree stage (17 SRAM clock buffers), the pixel clock has a port buffer,
  and no later stage copies or moves a clock cell.
- Repair of slew, load, setup and hold on global routes before detailed
  routing, with antenna jumpers and diodes after it: on run 25 it took
  setup from -1.00 ns to +0.01 ns on the routes' parasitics and left no
  antenna violation in global routing; its second global route converged
  with no overflow.
- Detailed routing of the present floorplan converges: run 35 reached no
  violation after 25 iterations in 25 minutes. Global routing keeps back
  30% of met1 and 25% of met2 and all of met3 and met4 (commit 4dfa71f),
  and the placement density target is 35% (commit e4abfd6).
- AXI clock: the west register file and the east style table each have a
  chain of the core path's stages and a tap of their own, so both get a
  tree (commit 4dfa71f).
- CI places without timing-driven mode: `make ci` from a clean clone of
  commit 8783c2b, which holds the last flow change, passed in 13 minutes (run 40;
  e4abfd6 in 10, run 37).
- The tracking revision: specification (TXC Interface Specification,
  section 10), patch, model, generated cases, patched bench (12 of 12),
  coverage and mutants on the patched design, and an independent review
  (rows ECO-1 to ECO-15). `make signoff` runs the tracking revision's layout
  ECO, its project checks and its sign-off after the base's, and `make
  handoff` builds both revisions' hand-off views with resolved SDC files;
  `doc/integration.rst` gives chip integration its datasheet.

Open:

- The whole `signoff` run on run 19 ends **SIGNOFF OPEN**, 25 checks
  passing and four open in `signoff/pending` (slack -0.937 ns at ss,
  electrical 608 slew and 1 load misses, clocks 172.5 ps at tt, antenna 75
  nets); its skew check fails at ss (1.028 ns) and its floorplan check on
  282 cells outside their region. No run of the present flow has been
  signed off; run 35 is the first with a detailed route.
- Everything else under Open items below.

The run behind each figure is named in the table below. Placement figures
come from run 8, tree figures from run 12, routed and sign-off figures from
run 38 (RTL 357a36e, flow of commit 7381b35 on run 35's route) where the
row names it and from run 19 otherwise, and bench, coverage, latency and mutants
from `make ci` on a clean clone of commit f8f797e (run 15) unless the row
says otherwise. The runs are listed in `runs/README.rst` and described in
`runs/closure.rst` and `runs/burn_down.rst`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 12.121 ns at ss_100C_1v60, 5% OCV, 3% uncertainty | sign-off, run 38: -0.836 ns on 29 of 13,057 endpoints at ss (TNS -8.83 ns), worst `s_axi_araddr[3]` through the style table's read selection to `u_axi.s_axi_rdata[10]`; tt and ff met. Run 35's route stage had ended at +0.05 ns on the routes' parasitics, and its ECO round's repair at +0.098 ns on the kit's extraction. Run 19: -0.937 ns on 27 endpoints | runs 19, 35 and 38 |
| Hold | ss_100C_1v60 and ff_n40C_1v95 | sign-off, run 38: -0.034 ns at ff on 5 endpoints (`u_control.line_cycles[7]` to `u_axi.line_cycles_max[7]`), met at ss and tt; run 19: +0.053 ns | runs 19 and 38 |
| Clock skew | 0.6 ns per domain | run 38, on sign-off's parasitics: core 0.921 / 0.627 / 0.446 ns at ss / tt / ff, over the limit at ss and tt (latest `u_desc.entries[219][6]_reg` and `u_resample.row_base[6]_reg`, whose leaf the ECO round's route stretched); AXI 0.616 / 0.337 / 0.200 ns, over at ss; pixel 0.054 / 0.033 / 0.024 ns. Run 19: core 1.028 ns at ss | `make check-skew`, runs 19 and 38 |
| Clock slew | 150 ps | run 38: 978.2 ps at tt on 159 of 6,300 clock pins (worst `u_resample.row_base[6]_reg/CLK`, a leaf net that the ECO round's route took from 490 to 2,580 um); run 19: 172.5 ps on 7 pins; not met | sign-off `clocks`, runs 19 and 38 |
| Slew and load | 0.5 ns (SDC), Liberty load limits | run 38: 1,886, 696 and 358 pins over 0.5 ns at ss, tt and ff (worst 3.583 ns on `u_control.cell_408/A`, a style table output that the ECO round's route took from 113 to 2,309 um), 10 pins over their load limit at ss; run 19: 608 and 1; not met | sign-off `electrical`, runs 19 and 38 |
| Routing | met1 to met4, no overflow, clean | run 38: global routes with no overflow, detailed routing with no violation (run 35's route after 25 iterations, the ECO round's after 9); sign-off routing, DRC (kit deck, SRAMs as black boxes, density not checked) and LVS pass; 148 nets over the antenna ratio (75 in run 19) | runs 35 and 38 |
| Power | (workload) | 122.4 mW on the workload at tt (run 38; 120.7 mW in run 19) | sign-off `power`, run 38 |
| Static IR drop | 3% per rail | 0.041% on VPWR, 0.028% on VGND, fed at every met5 pin shape | sign-off `ir`, run 19 |
| Throughput | 1,940 core cycles per line at most | 1,935 in every run | bench, `FIGURE line_cycles` |
| Latency | 16 cycles beyond the two-line delay | 16 advancing cycles for every pixel | `make check-latency` |
| Cell count | about 30,500 (estimate, corrected from 34,000) | 30,490 at DESCRIPTOR_DEPTH 128 with the write register and the walker change (30,318 at freeze) | synthesis, run 30 |
| Macros | 6 glyph banks, 4 line buffers | 6 + 4 | synthesis |
| Utilization | 46% at the floorplan | 46.02% at the floorplan, 52.33% after the tree stage (run 22b); 52.40% on run 19's final layout | `make check-floorplan`, runs 19 and 22b |
| Outline | about 4:1, pins on short edges | die 5,045.74 x 1,281.64 um (3.9:1), pins west and east only | floorplan |
| Coverage | 90% of lines and branches | 99.58% of lines, 96.76% of branches at commit d21f9f4; tracking revision 99.6% and 96.8% (commit 2310263) | `make coverage`, `make eco-coverage` |
| Mutants | 26 of 30 all, 14 of 20 control | 30 of 30, 19 of 20 at commit d21f9f4 (survivor `u_align.read_first`) | `make mutants` |
| ECO room | walker and fetch region under 60% local density; prefetch slack recorded | run 38's final layout: densest window 77.9% at (233, 723) um, not met (58.9% in run 35, whose ECO round moved cells into room and broke timing); every region's cells inside their regions; prefetch slack of the next advance +4.11 ns at ss in run 14 | `make check-floorplan`, runs 14, 35 and 38 |

## Open items

- The block is not signed off: antenna, electrical, slack and clocks stay
  open in `signoff/pending` with run 19's figures and causes. DRC passed
  with the SRAMs as black boxes and without the density rules, which the
  command did not check.
- The write hold compares the walker's read row and tiles before each
  bank's write enable, so the enables leave logic, not a flop, and need the
  load unit beside the walker: fenced in the west zone they missed by 6.8 ns
  at ss after the tree stage of run 22b.
- The scan enable and reset trees of the tree stage are switched off
  (`FANOUT_TREES=0`): on run 22b they made the stage's setup repair stall
  for over 14 minutes on the resets' recovery paths. The scan enable and
  resets stay design repair's chains.
- `make signoff` from a clean clone ran last at commit 46bd488 (run 17). No
  clean-clone run of the present commit has been made.
- The tracking revision's layout ECO stage (`make eco-layout`,
  `flow/eco_tracking.*`) has run only on copies of run 19's final
  database. With the scripts of commit eb4d41f it added 164 cells, over the
  limit of 150: 92 of the patched logic with its fanout and scan-hop
  buffers, 39 repeaters of the one-pass slew repair (since replaced by the
  base flow's two passes, not yet measured on it), 9 more from timing
  repair and 24 antenna diodes; none moved and 227 nets were routed
  again. Its scan, shift, reset and latency checks pass there; its skew
  and floorplan checks fail as the base's do on run 19, and its timing
  misses by 0.941 ns at ss, run 19's miss. The revision adds 17 flops and
  about 88 cells where the requirements estimate four flops, since the
  field needs its shadow copy and the walker a register for the tracked
  advance (TXC Implementation Specification, section 10).
- The ECO rounds' incremental mode (`ECO_ROUTE_ALL=0`, only the changed
  nets routed again) detoured on run 19's congested route (T3). On run 35
  the round's repair and room step changed 3,394 nets, whose wires (2,837
  nets) were routed again beside 37,161 kept ones; that route began at
  30,830 violations.
- The ECO round's room step moves cells after the round's last repair and
  before its route, with setup slack of 0.5 ns or more (run 35: 258 cells
  in the descriptor box). The same step after the route stage's repair
  (run 33) took setup from +0.11 to -6.29 ns, so the figures after the
  step are read only from a later extraction.
- The descriptor box keeps a dense spot where the placer packs the list's
  cells to the density target and the route stage's repair adds about 17
  points: 13 windows of 50 um over 60% after run 35's route stage (the
  densest 77%). The floorplan check holds the walker and fetch region's
  densest window under 60% on the final layout.
- Mutant survivor: an aligner flag without reset (`u_align.read_first`),
  which no output can show in functional operation (TXC Verification Plan,
  section 5.2).
- The tracking revision's bench does not run the next_glyph case: the
  sign-off command allows 12 runs in a bench, and that bench has 12. The
  patch touches neither the load unit nor the glyph banks.
- The glyph bank assertion has no reset input, so it samples start-up
  values at the first clock edge; it has not fired falsely in any run.
- Review findings left open (TXC Design Review Record): the AXI read path
  from `s_axi_araddr` through the style table's read selection had +0.083 ns
  at ss on run 25's tree stage, most of its margin gone with the table 3.5 mm
  east (R4-9); design repair's first pass leaves a chain of 20 buffers on
  the AXI write path (R4-11); the room step moves cells after the tree
  stage's last slew repair (R4-12).
- IR drop is judged with ideal supplies at every met5 pin shape, and the
  SRAM power is only what their Liberty states, so the figure is an estimate.
- Cell count: 30,490 cells at the largest descriptor depth allowed. The
  count is reported as it is, and the design is neither padded nor cut
  (review finding DR-11). The limits give 61,000 cells, twice the planned
  30,500.

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off; only its SIGNOFF PASS signs the block off), Yosys with `read_slang`,
OpenROAD, Verilator 5, Icarus Verilog, KLayout, Magic and Python 3.11 with
numpy and pytest. The sky130A kit is read from `$PDK_ROOT`.

## Use

| Command | Result |
|---|---|
| `make ci` | the test command: model checks, bench, coverage, latency check and mutants, the flow through global placement with its entry checks, `signoff run --early` and the floorplan check |
| `make signoff` | every stage from a clean checkout to GDS, the project's own checks of the final layout and netlist, `signoff run signoff/txc.toml --record` in both modes at every corner, and the skew check on sign-off's parasitics; then the tracking revision's layout ECO on that final database, the same checks of its layout, netlist and patched RTL, `signoff run signoff/txc_eco.toml --record` and its skew check |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make bench`, `make coverage`, `make mutants` | `signoff run signoff/txc.toml --only` those checks |
| `make synth`, `make floorplan`, `make place` | the front stages, each saving a database under `build/txc` |
| `make scan-stitch`, `make clock-tree`, `make global-route`, `make detail-route`, `make eco`, `make final`, `make gds` | the back stages (`make eco`: the ECO rounds on the routed database, `ECO_ROUNDS` of them) |
| `make handoff` | the hand-off views of both revisions (GDS, abstract LEF, Liberty and SPEF at three corners, netlist, resolved SDC of each mode, pin order), each in its own folder under `build/txc/handoff`; `make handoff-revision` builds one revision from any final database |
| `make eco-rtl`, `make eco-bench`, `make eco-coverage`, `make eco-mutants`, `make eco-synth`, `make eco-layout` | the tracking revision: its patched RTL copy (`build/eco`), checks and layout ECO (first version, `build/txc_eco`, named after the base's build folder) |
| `make eco-check-floorplan`, `make eco-scan-check`, `make eco-scan-sim`, `make eco-reset-xcheck`, `make eco-check-latency`, `make eco-check-skew`, `make eco-signoff` | the project's own checks and the sign-off run on the tracking revision |
| `make check-floorplan`, `make scan-check`, `make check-skew`, `make scan-sim`, `make reset-xcheck`, `make check-latency` | the project's own checks (`runs/checks.rst`, `runs/scan.rst`, `runs/clock_tree.rst`) |
| `make cell-counts`, `make bench-depths` | synthesis and the bench at DESCRIPTOR_DEPTH 64, 96 and 128 |

CI places the design without timing-driven mode (`PLACE_TIMING_DRIVEN=0`), in
a folder of its own (`build/txc_ci`), since its checks read constraints, taps
and the floorplan but not slack. Its database, `global_place_untimed.odb`, is
read by no later stage, and `make place` and `make signoff` keep the
timing-driven placement.

`build/` is the output folder. It may be a link to a cache folder.

## Documents

- `doc/specification.rst`: the block plan, with floorplan, clocking and RTL freeze.
- `doc/interface.rst`: ports, registers, load stream and pixel arithmetic.
- `doc/verification.rst`: the reference model, the case format and the bench runs.
- `doc/design_review.rst`: review findings and what covers each.
- `doc/integration.rst`: the datasheet for chip integration.
- `eco/`: the tracking revision's patch, run list and make rules.
- `runs/`: the table of runs and a record of each run that decided something.
