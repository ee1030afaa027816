# TXC crawl-and-roll text compositor

TXC keys one crawl or roll of anti-aliased text over one program output of a
broadcast character generator. It walks a per-line list of glyph descriptors,
reads 4-bit coverage tiles from six SRAM glyph banks, resamples each glyph at
its subpixel offset with a 4-tap by 2-tap polyphase filter, derives edge,
outline and drop shadow from five lines of coverage held in four SRAM line
buffers, and composites the four layers into premultiplied 10-bit key and
4:2:2 fill for the mixer. The block is hardened flat as `txc` in sky130
(sky130_fd_sc_hd) at 82.5 MHz, and the chip carries two copies of it.

![Final txc layout](runs/txc_r57_final.png)

The picture shows run 57's final layout without fill, taps or wires (5.0 by
1.28 mm): glyph banks in two rows of three, line buffers in two rows of
two, the register file's band at the west end beside the descriptor list's
box, the walker and fetch region along the glyph cache channel, the style
color table's box at the east end of the line store's channel, and the
keyer, FIFO and pixel side at the east end. The regions are outlined in
orange, the soft blockages at the channel mouths in red and the macros' met3 pins in green.

## Status

The block is **not signed off**. The latest sign-off of the base revision
is run 57, `make signoff` from a clean clone of commit 02e6aa6 (the AXI
read register stage, an RTL change after freeze) beside the project, so
that the lock was compared; the clone was fast-forwarded to commit c8bfe11
(bench, documents and the tracking ECO's read-back only) during global
placement. Its base ended **SIGNOFF OPEN**, 25 passed, every failed item a
listed miss in `signoff/pending`, recorded in `runs/signoff.csv`
(`runs/burn_down.rst`, section 3.14). The register stage took the AXI read
path off the setup list (run 50: -0.472 ns on 28 endpoints). Its misses:
setup -0.153 ns at ss on 2 endpoints of the descriptor list's read, whose
path runs through a chain of 14 buf_1 repeaters (hold met, +0.057 ns), 114
slew misses at ss (glyph bank write and address pins), 54 clock pins over
150 ps at tt (the resampler's gated leaves) and 10 antenna nets; of the
project's checks, core skew at ss (0.633 ns against 0.6 ns; 0.763 ns in
run 50) and the floorplan check's densest window (76.9% against 60%) fail.
DRC (the kit's deck, SRAMs as black boxes, density not checked), LVS,
routing, IR drop, power (124.21 mW), equivalence, gate-level simulation
and the rest pass.

The tree stage's trials on run 57's placement (runs 58a to 60,
`runs/burn_down.rst`, section 3.15) found why the balance had added so
many pads: pads ahead of a macro clock pin stood at the macro's origin, and
two of them made line buffer 3's clk1 the latest sink, which the next lift
followed with 840 pads. Commit 3402bc9 places them at the pin and gives
the resampler's and line store's gated nets leaf buffers bounded by
distance. On run 59's routed tree the leaves take the register clock pins
over 150 ps from 63 to 18 but the core skew at ss from 0.632 to 0.790 ns,
so that commit is not yet a fix of the skew miss. Run 60 routed trial 58g (pads at the pin and the 0.25 ns window, without the leaves) from the same placement: 0.656 ns at ss and 62 register clock pins over 150 ps on extraction. None of the three trees meets the skew limit after routing, although each is within 0.5 ns on placement estimates, so the balance needs parasitics that hold after routing.

Run 57 went on to the tracking revision on its final database (the edit of
commit c8bfe11, whose read-back takes the registered read address). The
ECO stage added 138 cells by its own count (128 by the sign-off command's,
which counts no diode; limit 150), moved none and routed 212 nets again.
Its sign-off ended **SIGNOFF OPEN**, 26 passed, recorded: frozen (no
change to ports, pins, pin order, outline, clock tree or placement),
equivalence with the patched synthesis, the rtl check, gate-level
simulation (24 of 24), DRC, LVS, power and IR drop pass. Its open items
are the base's own misses, with no slew miss of its own: setup -0.116 ns
at ss on the same descriptor read, 113 slew misses, 54 clock pins and the
same 10 antenna nets; its skew (0.633 ns) and floorplan (76.9%) checks
fail as the base's (`runs/tracking_eco.rst`, section 9).

Release 1.0 is not named: no revision is signed off.
`make handoff` views were last built from run 50's databases, before the
read register stage.

Closed in this revision:

- RTL change after freeze (commit 02e6aa6): the accepted AXI read address
  is registered beside the pins and the read data registers load one edge
  later, for run 50's only setup misses (the read path crossed 7.2 mm to the
  style table and back within half the clk_axi period). The interface
  specification (section 8.1), bench assertions on every read, the bench's
  read task, the tracking ECO's read-back and review row RF-2 follow it;
  copies with the former one-cycle read or with a read through the port's
  address fail all 12 bench runs. Synthesis gives 30,465 cells. Run 57 has
  no AXI path among its misses.
- Mutants: a keyer carry mutant in the edge luma sum survived the redrawn
  set; the styles case's second field now keys four edge colors that
  expose it (commit 5fcff69), and the run catches 30 of 30, control 19 of
  20.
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
- Mutants: the first keyer carry mutant is killed by a second field of the
  styles case. The one survivor, `u_align.read_first`, has its written
  argument (TXC Verification Plan, section 5.2).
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
- ECO round routing: the changed nets get their guides from a global route
  of every net with every wire detached (commit d20ebf0); run 42's round
  left no net detoured (2,307 changed nets routed again, 3.34 m of wire
  against run 38's 3.59 m), and the slew, load and setup misses of run 38
  that came from the detours are gone (loads pass).
- Hold: the round repairs the clk_core and clk_axi crossings with 0.15 ns
  of uncertainty (commit 8bf4add); hold passes at every corner in runs 41
  and 42 (+0.063 ns at sign-off).
- CI places without timing-driven mode: `make ci` from a clean clone of
  commit 6c8a5cd passed in 11 minutes (run 56; a7bf5a9 in 14, run 54).
- The tracking revision: specification (TXC Interface Specification,
  section 10), patch, model, generated cases, patched bench (12 of 12),
  coverage and mutants on the patched design, and an independent review
  (rows ECO-1 to ECO-15). `make signoff` runs the tracking revision's layout
  ECO, its project checks and its sign-off after the base's, and `make
  handoff` builds both revisions' hand-off views with resolved SDC files;
  `doc/integration.rst` gives chip integration its datasheet.

- The tracking ECO's edit (commit 9c1a119): a load of `next_extra` moves
  to the new flop only when its fan-out reaches other logic and not the
  register's own hold path, and a shared single-input cell is split; the
  ECO database passes equivalence against the patched synthesis and the
  patched RTL (runs 49 and 53).
- The tracking ECO repairs its rerouted nets again on the routed
  database's own extraction at ss and routes what that repair changed
  (commits 4128546 and ca5978d; runs 53 and 55: 4 and 1 slew misses of
  its own, 35 in run 49).
- The hand-off timing models leave the ports' `set_driving_cell` out
  (commit c596118), since `write_timing_model` counts a port's driver into
  every arc from it.
- The flow's Python stages stop on a failed Tcl command (commit 82d0044):
  `evalTclString` returns an error as its result, so the scan stitch had
  passed a failed `check_placement` (taps under the closed write strips).

Open:

- No run of the present flow has been signed off: run 57's misses above,
  listed in `signoff/pending` with the project's skew and floorplan checks.
- Commit 3402bc9's tree stage has been routed (run 59) but not signed off,
  and its gated leaves worsen the core skew on extraction (0.790 ns at ss);
  without the leaves (run 60) the skew is 0.656 ns. `make signoff` at the
  present commit builds 3402bc9's tree.
- Everything else under Open items below.

The run behind each figure is named in the table below. Placement figures
come from run 8, tree figures from run 12, routed and sign-off figures from
run 57 (`make signoff` from a clean clone of commit 02e6aa6, fast-forwarded
to c8bfe11 before any stage that those commits change) or the other run
that the row names (run 45: RTL 357a36e, the same as run 50 from a clean
clone of commit 24e1309; run 46: `make signoff` from a clean clone of
commit 54d3521), and from run 19 otherwise, and bench, coverage, latency
and mutants from the row's commit. The runs are listed in `runs/README.rst` and described in
`runs/closure.rst` and `runs/burn_down.rst`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 12.121 ns at ss_100C_1v60, 5% OCV, 3% uncertainty | sign-off, run 57: -0.153 ns on 2 of 13,071 endpoints at ss (TNS -0.188 ns), worst `u_desc.ahead_index[12]` to `u_desc.next_entry[4]`, the descriptor list's read through a chain of 14 buf_1 repeaters (`runs/burn_down.rst`, section 3.14); tt and ff met; the AXI read path is off the list (run 45: -0.472 ns on 28 endpoints). Run 46: -0.317 ns on 19; run 19: -0.937 ns. Tracking revision on run 57: -0.116 ns on 2 endpoints of the same read (run 53 on run 45: -0.660 ns on the AXI read path) | runs 19, 45, 46 and 57 |
| Hold | ss_100C_1v60 and ff_n40C_1v95 | sign-off, run 57: met at every corner (+0.057 ns, as in run 45); run 46: +0.063 ns; run 38: -0.034 ns at ff on 5 endpoints | runs 38, 45, 46 and 57 |
| Clock skew | 0.6 ns per domain | run 57, on sign-off's parasitics: core 0.633 / 0.317 / 0.215 ns at ss / tt / ff (earliest `u_keyer.face_coverage_at[2][3]_reg`, latest `u_fifo.g_entry[4].stored[22]_reg` at ss), over the limit at ss; AXI 0.309 ns and pixel 0.035 ns at ss. Run 45: core 0.763 ns at ss; run 59 (gated leaves, routed, not signed off): 0.790 ns; run 19: 1.028 ns | `make check-skew`, runs 19, 45, 57 and 59 |
| Clock slew | 150 ps | run 57: 265.93 ps at tt on 54 of 6,307 clock pins (worst `u_resample.style[0]_reg/CLK`, leaves of the resampler's gated net, which the tree builder gives no leaf buffer); run 45: 321.38 ps on 61; run 59's routed tree with leaf buffers on that net: 18 register clock pins over on its extraction (not signed off); not met | sign-off `clocks`, runs 45 and 57; run 59 |
| Slew and load | 0.5 ns (SDC), Liberty load limits | run 57: 114 pins over 0.5 ns at ss and 1 at tt (worst 0.857 ns on `u_cache.g_bank[0].u_bank.u_sram/din0[6]`, glyph bank write and address nets), no pin over its load limit; run 45: 81; run 38: 1,886 slew and 10 load misses; not met | sign-off `electrical`, runs 38, 45 and 57 |
| Routing | met1 to met4, no overflow, clean | run 57: global routes with no overflow, detailed routing with no violation (the ECO round's after its DRT-1231 retry); sign-off routing, DRC (kit deck, SRAMs as black boxes, density not checked) and LVS pass; 10 nets over the antenna ratio (10 in run 45, 89 in run 42) | runs 45 and 57 |
| Power | (workload) | 124.21 mW on the workload at tt (run 57; 121.54 mW in run 45, 120.7 mW in run 19); the tracking revision 124.16 mW on its workload (run 57) | sign-off `power`, runs 45 and 57 |
| Static IR drop | 3% per rail | 0.040% on VPWR, 0.028% on VGND, fed at every met5 pin shape (run 57) | sign-off `ir`, run 57 |
| Throughput | 1,940 core cycles per line at most | 1,935 in every run | bench, `FIGURE line_cycles` |
| Latency | 16 cycles beyond the two-line delay | 16 advancing cycles for every pixel | `make check-latency` |
| Cell count | about 30,500 (estimate, corrected from 34,000) | 30,465 at DESCRIPTOR_DEPTH 128 with the write register, the walker change and the read register stage (30,318 at freeze) | synthesis, run 57 |
| Macros | 6 glyph banks, 4 line buffers | 6 + 4 | synthesis |
| Utilization | 46% at the floorplan | 46.02% at the floorplan, 52.33% after the tree stage (run 22b); 52.40% on run 19's final layout | `make check-floorplan`, runs 19 and 22b |
| Outline | about 4:1, pins on short edges | die 5,045.74 x 1,281.64 um (3.9:1), pins west and east only | floorplan |
| Coverage | 90% of lines and branches | 99.59% of lines, 96.79% of branches at commit 5fcff69; tracking revision 99.59% and 96.86% (commit c8bfe11) | `make coverage`, `make eco-coverage` |
| Mutants | 26 of 30 all, 14 of 20 control | 30 of 30, 19 of 20 at commit 5fcff69 (survivor `u_align.read_first`; 29 of 30 at c8bfe11, before the styles case's edge colors) | `make mutants` |
| ECO room | walker and fetch region under 60% local density; prefetch slack recorded | run 57's final layout: densest window 76.9% at (233, 723) um, not met (77.4% in run 45, 58.9% in run 35, whose ECO round moved cells into room and broke timing); every region's cells inside their regions; prefetch slack of the next advance +4.11 ns at ss in run 14 | `make check-floorplan`, runs 14, 35 and 57 |
| Tracking ECO | at most 150 cells added, none moved outside the walker and fetch region, clock tree and pins kept, equivalence with the patched RTL | run 57 on its own base: 138 cells added by the stage's count (128 by the command's, which counts no diode), none moved or resized, 212 nets routed again; frozen, equiv, rtl and gate-level simulation pass (run 46's ECO failed equiv on 11 walker registers) | sign-off `frozen`, `equiv`, `rtl`, `goals`, runs 46, 53 and 57 |

## Open items

- The block is not signed off: antenna, electrical, slack and clocks stay
  open in `signoff/pending` with run 57's figures and causes, with the
  project's skew and floorplan checks, and the tracking revision's rows
  list the base's misses that it keeps. DRC passed with the SRAMs as black
  boxes and without the density rules, which the command did not check.
- No fix at the cause has been run for the descriptor list's read (a chain
  of 14 buf_1 repeaters that design repair left on it, -0.153 ns in run
  57) or the SRAM write and address slew (repeaters beside the pins). The
  tree stage's gated leaves (commit 3402bc9) close most clock slew misses
  but widen the core skew on extraction (run 59), and the skew miss needs a
  balance that holds on extracted parasitics; `runs/burn_down.rst`,
  sections 3.14, 3.15 and 7.
- The write hold compares the walker's read row and tiles before each
  bank's write enable, so the enables leave logic, not a flop, and need the
  load unit beside the walker: fenced in the west zone they missed by 6.8 ns
  at ss after the tree stage of run 22b.
- The scan enable and reset trees of the tree stage are switched off
  (`FANOUT_TREES=0`): on run 22b they made the stage's setup repair stall
  for over 14 minutes on the resets' recovery paths. The scan enable and
  resets stay design repair's chains.
- `make signoff` from a clean clone: run 57 (commit 02e6aa6, fast-forwarded
  to c8bfe11 during global placement) is the last; commits 5fcff69 (the
  styles case's edge colors) and 3402bc9 (the tree stage) came after it.
- The tracking revision's layout ECO (`make eco-layout`,
  `flow/eco_tracking.*`) runs on the best routed base, which is not signed
  off: on run 57's, 138 cells added (limit 150), none moved, 212 nets
  routed again; its scan, shift, reset and latency checks pass and its
  floorplan and skew checks fail as the base's. The edit adds 92 cells, 17
  of them flops, where the requirements estimate four flops, since the
  field needs its shadow copy and the walker a register for the tracked
  advance (TXC Text Compositor Block Specification, section 10).
- The ECO round's retry on DRT-1231 (commit dbfc065) took run 45's round
  past it: the second try routed to no violation after 20 iterations.
- The antenna passes converge slowly: run 46's found 89, 29 and 17 nets
  before its three passes and left 15, since each pass's route breaks the
  rule on other nets.
- The ECO round's detailed route of its changed nets through the
  descriptor box's dense spot is slow: run 42's took 28 iterations and most
  of 89 minutes, the last ones on one worker there.
- The ECO round repairs setup with placement estimates on the nets that it
  changes, and the AXI read path lost 0.4 ns once those were routed (run
  42: +0.098 ns in the round, -0.309 ns at sign-off). A second round on
  run 42's (run 44) spent 2 h 20 min in detailed routing through the
  descriptor box's dense spot and left 2 violations after 40 iterations.
- The ECO round's room step is off (`ECO_ROOM=0`): it moved cells after
  the round's last repair (run 35: 258 cells in the descriptor box, -20 ns).
- The descriptor box keeps a dense spot where the placer packs the list's
  cells to the density target and the route stage's repair adds about 17
  points: 13 windows of 50 um over 60% after run 35's route stage (the
  densest 77%). Design repair buffers the list's write enables there (each
  drives the 8 bit muxes of one entry, spread over the bit columns up to
  500 um apart; 58 repair buffers in one 50 um window of run 35's
  placement, 30 of them buf_16). The floorplan check holds the walker and
  fetch region's densest window under 60% on the final layout; four
  attempts have not met it (the room step at the tree stage, run 35's
  density target of 35%, the room step after the route stage's repair and
  in the ECO round, both reverted for their timing, and a tree-stage room
  target of 40%, run 43, which left 94.7%). The placer takes no padding
  per instance (a trial on run 35's scan database with two sites on each
  side of the 7,857 list cells left its movable area at 111,856.8 um2).
- Mutant survivor: an aligner flag without reset (`u_align.read_first`),
  which no output can show in functional operation (TXC Verification Plan,
  section 5.2).
- The tracking revision's bench does not run the next_glyph case: the
  sign-off command allows 12 runs in a bench, and that bench has 12. The
  patch touches neither the load unit nor the glyph banks.
- The glyph bank assertion has no reset input, so it samples start-up
  values at the first clock edge; it has not fired falsely in any run.
- Review findings left open (TXC Design Review Record): the AXI write path
  to the style table 3.5 mm east keeps +0.213 ns at ss in run 57, and its
  read path is closed by the read register stage (R4-9, RF-2); design
  repair's first pass leaves chains of small buffers (R4-11), as on the
  descriptor read of run 57; the room step moves cells after the tree
  stage's last slew repair (R4-12).
- IR drop is judged with ideal supplies at every met5 pin shape, and the
  SRAM power is only what their Liberty states, so the figure is an estimate.
- Cell count: 30,465 cells at the largest descriptor depth allowed. The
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
