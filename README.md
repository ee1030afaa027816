# TXC crawl-and-roll text compositor

TXC keys one crawl or roll of anti-aliased text over one program output of a
broadcast character generator. It walks a per-line list of glyph descriptors,
reads 4-bit coverage tiles from six SRAM glyph banks, resamples each glyph at
its subpixel offset with a 4-tap by 2-tap polyphase filter, derives edge,
outline and drop shadow from five lines of coverage held in four SRAM line
buffers, and composites the four layers into premultiplied 10-bit key and
4:2:2 fill for the mixer. The block is hardened flat as `txc` in sky130
(sky130_fd_sc_hd) at 82.5 MHz, and the chip carries two copies of it.

![Final txc layout](runs/txc_r73_final.png)

The picture shows run 73's final layout without fill, taps or wires (5.0 by
1.28 mm): glyph banks in two rows of three, line buffers in two rows of
two, the register file's band at the west end beside the descriptor list's
box, the walker and fetch region along the glyph cache channel, the style
color table's box at the east end of the line store's channel, and the
keyer, FIFO and pixel side at the east end. The regions are outlined in
orange, the soft blockages at the channel mouths in red and the macros' met3 pins in green.

## Status

The block is **not signed off**: no run has given SIGNOFF PASS.

Run 73 is `make signoff` of commit c7ff171 (the flow of commit fcc3763,
the last flow change) in a clean clone beside the project (the lock
compared) with an empty build folder, on the flow's 8 threads, and every
figure below marked run 73 comes from it (`runs/burn_down.rst`, section
3.25). The base revision ended **SIGNOFF OPEN**, 27 passed, open: antenna
and electrical, both listed in `signoff/pending`. The tracking revision,
laid out by the ECO on run 73's final database in the same run, ended
**SIGNOFF OPEN**, 28 passed, open: antenna and electrical, the base's
misses that the ECO keeps. Both revisions' figures are recorded in
`runs/signoff.csv`. `make signoff` itself ends in an error, since the
project's floorplan check fails in both revisions.

Met in run 73: setup and hold in both modes at every corner (setup +0.108
ns at ss, hold +0.051 ns at ff; the tracking revision +0.106 and +0.014
ns), clock slew, clock skew by the project's check at ss, tt and ff in
both revisions (core 0.446 ns and AXI 0.355 ns at ss in the base, 0.446
and 0.358 ns in the tracking revision), port skew, load, DRC (the kit's
deck, SRAMs as black boxes, density not checked), LVS, routing, IR drop,
power (127.96 mW on the workload at tt; the tracking revision 127.92 mW),
equivalence, the rtl check, gate-level simulation (24 of 24), bench,
coverage, mutants, crossings, and the project's scan, latency, shift and
reset checks.

Open in run 73, each in `signoff/pending` with its figure and cause:

- slew: 4 pins over 0.5 ns at ss, none at tt (10 in run 70): the clk0 pin
  of line buffer 3 (0.546 ns, the worst) and SRAM pin repeater inputs.
- antenna: 2 nets on met1, at the D input of the field synchronizer's
  second stage (ratio 2049.23 against 400) and at a scan input of the
  keyer (478.71); the tracking revision keeps both.
- the project's floorplan check: the walker and fetch region's densest 50
  um window is 76.5% full against 60%; four attempts have not met it.

Clock skew: the tree stage balances on a global route, whose arrivals
differ from the routed extraction's by -0.72 to +0.05 ns from leaf to
leaf (run 70), so each ECO round lifts, on its own extraction, the leaves
more than 0.45 ns ahead of their clock's latest sink at ss. In run 73 the
first round put in 312 pads (core 0.692 and AXI 0.542 ns on its input),
the second none.

Scan enable: `scan_en` is built as a buffered tree (410 buffers, leaves of
at most 32 pins within 300 um) and is timed in scan shift mode from its
20 ns input budget to the scan enable of all 6,342 scan flops and clock
gates. In run 70 it takes at most 4.66 ns from the pin at ss, with +16.76
ns of setup at ss and +0.284 ns of hold at ff; in run 73 sign-off's slack
check passes in shift mode at every corner. Sign-off's slack check with
the same constraints fails hold on run 68's repeater chain (-0.493 ns at
ss, 32 endpoints). The tree's buffers stay out of the walker and fetch
region's windows over 50% full (21 moved in run 73's tree stage). The
synchronized resets stay design repair's buffer chains (Open items).

`make handoff-revision` built both revisions' views from run 73's final
databases (`make handoff` builds both in one command), and
`doc/integration.rst` gives their clock insertion delays and pin groups.

The run behind each figure is named in the table below. Routed and
sign-off figures come from run 73 (`make signoff` of commit c7ff171)
unless the row names another run. The runs are listed in
`runs/README.rst` and described in `runs/closure.rst`,
`runs/burn_down.rst` and `runs/tracking_eco.rst`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 12.121 ns at ss_100C_1v60, 5% OCV, 3% uncertainty | sign-off, run 73: met at every corner in both modes, +0.108 ns at ss (the tracking revision +0.106 ns). Run 72: +0.124 ns; run 70: +0.031 ns (the tracking revision +0.024 ns); Run 63: +0.129 ns; run 57: -0.153 ns; run 19: -0.937 ns | runs 19, 57, 63, 70, 72 and 73 |
| Hold | ss_100C_1v60 and ff_n40C_1v95 | sign-off, run 73: met at every corner in both modes, +0.051 ns (the tracking revision +0.014 ns, a scan hop inside the walker); scan_en in shift +0.284 ns at ff in run 70 | runs 63, 70 and 73 |
| Clock skew | 0.6 ns per domain | run 73, on sign-off's parasitics: core 0.446 / 0.307 / 0.198 ns at ss / tt / ff (earliest `u_keyer.edge_chroma_alpha[5]_reg`, latest `u_lines.held_outer[4]_reg` at ss), AXI 0.355 / 0.168 / 0.089 ns, pixel 0.050 / 0.031 / 0.022 ns: met; the tracking revision core 0.446 / 0.293 / 0.191 ns, AXI 0.358 / 0.169 / 0.089 ns, pixel 0.050 / 0.031 / 0.022 ns: met. Run 70: core 0.700 ns and AXI 0.651 ns at ss (not met); run 68: 0.582 ns; run 19: 1.028 ns | `make check-skew`, runs 19, 68, 70 and 73 |
| Clock slew | 150 ps | run 73: 127.24 ps at tt, met (sign-off `clocks`, 22 of 22). Run 71: 252.51 ps on 12 pins behind one ECO pad; run 70: 126.66 ps. Run 63: 131.63 ps; run 57: 265.93 ps on 54 pins | sign-off `clocks`, runs 57, 63, 70, 71 and 73 |
| Slew and load | 0.5 ns (SDC), Liberty load limits | run 73: 4 pins over 0.5 ns at ss, none at tt (worst 0.546 ns at line buffer 3's clk0), no load pin over: slew not met. Run 70: 10 pins; Run 63: 56 pins and 1 load pin; run 57: 114 pins | sign-off `electrical`, runs 57, 63, 70 and 73 |
| Routing | met1 to met4, no overflow, clean | run 73: sign-off routing, DRC (kit deck, SRAMs as black boxes, density not checked) and LVS pass; 2 nets over the antenna ratio (3 in run 72, 1 in run 70, 2 in run 63, 10 in run 57) | runs 57, 63, 70, 72 and 73 |
| Power | (workload) | 127.96 mW on the workload at tt (run 73; the tracking revision 127.92 mW; 126.92 mW in run 70, 124.80 mW in run 63) | sign-off `power`, runs 63, 70 and 73 |
| Static IR drop | 3% per rail | passes in run 73, fed at every met5 pin shape: 0.040% on VPWR and 0.028% on VGND | sign-off `ir`, run 73 |
| Throughput | 1,940 core cycles per line at most | 1,935 (sign-off, run 73, both revisions) | bench, `FIGURE line_cycles` |
| Latency | 16 cycles beyond the two-line delay | 16 advancing cycles for every pixel (run 73, both revisions) | `make check-latency` |
| Cell count | about 30,500 (estimate, corrected from 34,000) | 30,563 by sign-off's count at DESCRIPTOR_DEPTH 128, with a222oi out of mapping (30,318 at freeze) | synthesis, run 73 |
| Macros | 6 glyph banks, 4 line buffers | 6 + 4 | synthesis |
| Utilization | 46% at the floorplan | 46.04% at the floorplan, 51.68% placed on run 73's final layout | `make check-floorplan`, run 73 |
| Outline | about 4:1, pins on short edges | die 5,045.74 x 1,281.64 um (3.9:1), pins west and east only | floorplan |
| Coverage | 90% of lines and branches | passes in both revisions: 99.59% of lines and 96.79% of branches in the base, 99.59% and 96.86% in the tracking revision (sign-off, run 73) | sign-off `coverage`, run 73 |
| Mutants | 26 of 30 all, 14 of 20 control | passes in both revisions: 100% of all and 95% of control mutants in each (sign-off, run 73; the control survivor `u_align.read_first`) | sign-off `mutants`, run 73 |
| ECO room | walker and fetch region under 60% local density; prefetch slack recorded | run 73's final layout: densest window 76.5% at (233, 671) um, not met (77.7% in run 70, 76.9% in run 63); every region's cells inside their regions; prefetch slack of the next advance +4.11 ns at ss in run 14 | `make check-floorplan`, runs 14, 63, 70 and 73 |
| Tracking ECO | at most 150 cells added, none moved outside the walker and fetch region, clock tree and pins kept, equivalence with the patched RTL | run 73 on its own base: 124 cells added by sign-off's count (136 by the stage's), none moved, 557 nets rerouted by sign-off's count (205 by the stage's); frozen, equiv, rtl and gate-level simulation pass; the base's 2 antenna nets and 4 slew pins kept, none of its own | sign-off `frozen`, `equiv`, `rtl`, `goals`, run 73 |

## Open items

- The block is not signed off: in run 73, electrical (4 slew pins at ss)
  and antenna (2 nets) stay open in `signoff/pending`, with the project's
  floorplan check. DRC passed with the SRAMs as black boxes and
  without the density rules, which the command did not check.
- Slew at ss, three attempts: repeaters beside the SRAM pins (run 63: 114
  pins to 56), spread clock pads and gate buffers (trial 66b: clock-net
  pins over 0.5 ns from 15 to 3 on a global route) and a second ECO round
  (trial 66r: 56 to 19 on the routed database; run 70: 10; run 73: 4). What limits it: the ECO
  round judges the nets that it changes on placement estimates, and design
  repair spaces its long-wire repeaters up to 1,000 um apart
  (`MAX_WIRE_LENGTH_UM`), which the round does not split
  (`runs/burn_down.rst`, sections 3.17 and 3.18).
- Clock skew rests on the ECO rounds' clock balance, which pads early
  leaves on each round's extraction (312 pads in run 73's first round);
  the tree stage's own balance on a global route left 0.692 ns (core) on
  the detailed route's extraction. The second round's lift is the last:
  sign-off reads the route of its changes without another balance.
  The tracking ECO does not balance the clock.
- The shift-mode hold from `scan_en` into the pixel domain is cut with the
  crossings between clk_core and clk_pix; `scan_en` reaches the pixel side
  after the core clock's insertion delay, about 2 ns after the pixel clock
  at ff. The flow does not repair the `scan_en` paths, which sign-off alone
  times.
- The write hold compares the walker's read row and tiles before each
  bank's write enable, so the enables leave logic, not a flop, and need the
  load unit beside the walker: fenced in the west zone they missed by 6.8 ns
  at ss after the tree stage of run 22b.
- The reset trees of the tree stage are switched off (`RESET_TREES=0`):
  on run 68's placement they left the stage's setup repair at -0.195 ns on
  the resets' recovery paths, against -0.106 ns without them (trials 69b
  and 69a). The resets stay design repair's chains, against the Block
  Specification's plan of trees.
- The tracking revision's layout ECO (`make eco-layout`,
  `flow/eco_tracking.*`) runs on the best routed base, which is not signed
  off: on run 73's, 136 cells added by its own count (124 by sign-off's,
  limit 150), none moved, 205 nets routed again; its scan, shift, reset,
  latency and skew checks pass and its floorplan check fails as the
  base's. Its hold margin at ff is +0.014 ns (the base +0.051 ns), on a
  scan hop inside the walker. The edit makes 89 cells, 17 of them flops,
  where the requirements estimate four flops, since the
  field needs its shadow copy and the walker a register for the tracked
  advance (TXC Text Compositor Block Specification, section 10).
- The ECO round's retry on DRT-1231 (commit dbfc065) took run 45's round
  past it: the second try routed to no violation after 20 iterations.
- The ECO rounds do not repeat exactly at the flow's 8 threads: from the
  same detailed route and extraction, byte for byte, run 73's first round
  legalized its repair 4 um of wire length apart from run 72's, and the
  two runs' final layouts differ (setup +0.108 against +0.124 ns, antenna
  2 nets against 3). The cause has not been traced.
- The antenna passes converge slowly: run 46's found 89, 29 and 17 nets
  before its three passes and left 15, since each pass's route breaks the
  rule on other nets.
- The ECO round's detailed route of its changed nets through the
  descriptor box's dense spot is slow: run 42's took 28 iterations and most
  of 89 minutes, the last ones on one worker there.
- The ECO round repairs with placement estimates on the nets that it
  changes, and those nets' routes carry slew misses. A
  second round on run 42's (run 44) spent 2 h 20 min in detailed routing
  through the descriptor box's dense spot and left 2 violations after 40
  iterations; on run 63's (trial 66r) it took 54 minutes on 4 threads and
  routed clean.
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
  to the style table 3.5 mm east was the worst setup path at ss in run 66
  (+0.129 ns), and its read path is closed by the read register stage (R4-9,
  RF-2); design repair left chains of small buffers behind a222oi_1 cells,
  which are now kept out of mapping (R4-11); the room step moves cells
  after the tree stage's last slew repair (R4-12).
- IR drop is judged with ideal supplies at every met5 pin shape, and the
  SRAM power is only what their Liberty states, so the figure is an estimate.
- Cell count: 30,563 cells at the largest descriptor depth allowed. The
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
