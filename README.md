# TXC crawl-and-roll text compositor

TXC keys one crawl or roll of anti-aliased text over one program output of a
broadcast character generator. It walks a per-line list of glyph descriptors,
reads 4-bit coverage tiles from six SRAM glyph banks, resamples each glyph at
its subpixel offset with a 4-tap by 2-tap polyphase filter, derives edge,
outline and drop shadow from five lines of coverage held in four SRAM line
buffers, and composites the four layers into premultiplied 10-bit key and
4:2:2 fill for the mixer. The block is hardened flat as `txc` in sky130
(sky130_fd_sc_hd) at 82.5 MHz, and the chip carries two copies of it.

![Placed txc](runs/txc_place.png)

The picture shows the placed block of run 8 after detailed placement (5.0 by
1.28 mm): glyph banks in two rows of three, line buffers in two rows of two, the register file
at the west end, the walker and fetch region along the glyph cache channel and
the keyer, FIFO and pixel side at the east end.

## Status

The block is **not signed off**. This revision carries the trial netlist's
specification, model, RTL, bench, constraints and placement flow, and the
back end of the first full pass: scan stitching, the planned clock trees,
routing, fill and a GDS with the kit's macros, the project's own checks of the
final layout and netlist, and `make signoff`, which runs all of it and the
`signoff` command whole. Run 8s (flow commit 26f28d5) takes the frozen RTL
through that back end: global route with no overflow, detailed route on met1
to met4 to no violation, fill, the final database, DEF, netlist, SPEF and a
GDS. The whole `signoff` run on it (`signoff run signoff/txc.toml -D
build=build/txc_p8s --record`, configuration of commit f1955a2 and the
pending list of commit 5b50d7e, 36 minutes) ends **SIGNOFF OPEN**: 25 checks
pass (lock, design, size, structure, bench, equiv, rtl, crossings,
placement, power, ir, grid, coverage, mutants, gatesim, parasitics, corners,
sdc, constrained, exceptions, macros, routing, lvs, drc and goals), and four
stay open in `signoff/pending` with their causes: antenna (114 nets),
electrical (2,809 slew and 15 load misses at ss), slack (setup -1.689 ns at
ss on 32 endpoints) and clocks (clock slew 225.6 ps at tt on 19 pins). The
run was recorded in `runs/signoff.csv`. The project's own checks of the final
layout and netlist pass (scan chains, scan shift simulation, reset check,
skew) except the floorplan check, which fails on the fetch region's densest
window (73.3% against 60%) and on 429 region cells placed outside it.

The RTL is frozen at commit d9d9a63 with DESCRIPTOR_DEPTH 128. The outline
that 46% utilization of the frozen netlist gives is a die of 5,045.74 by
1,281.64 um (6.467 mm2) and a core of 5,025.50 by 1,224.00 um (6.151 mm2).

The targets are listed against the measured results below. Placement figures
come from run 8 (RTL d9d9a63, flow f1829ff through detailed placement), the
tree, route and sign-off figures from run 8s (flow 3cc68f3 for the tree,
e36060d for global route, 26f28d5 for detailed route, the final stage and the
whole sign-off run), and the bench, coverage, latency and mutants from
`make ci` on a clean clone of commit bdfd0fd (run 9), which the whole run
repeated.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 12.121 ns at ss_100C_1v60, 5% OCV, 3% uncertainty | placed, ideal clocks: -0.317 ns (TNS -1.51 ns, 27 endpoints); with the tree, after repair: -0.951 ns (TNS -6.21 ns); at global route: -1.61 ns (TNS -13.61 ns); routed, flow extraction: -1.36 ns (TNS -8.48 ns); sign-off: -1.689 ns on 32 endpoints; clk_axi +3.701 ns and clk_pix +5.773 ns placed | runs 8 and 8s, `runs/place_trial.rst`, `runs/routing.rst` |
| Hold | ss_100C_1v60 and ff_n40C_1v95 | sign-off: +0.045 ns (worst over modes and corners); flow extraction after routing: -0.04 ns | run 8s |
| Clock skew | 0.6 ns per domain | final layout: core 0.537 / 0.321 / 0.245 ns at ss / tt / ff, AXI 0.252 / 0.152 / 0.106 ns, pixel 0.028 / 0.016 / 0.013 ns (placement estimates) | run 8s, `make check-skew` |
| Routing | met1 to met4, no overflow, clean | global route 0 overflow; detailed route 0 violations after 13 iterations; sign-off routing, DRC and LVS pass; 114 antenna violations left | run 8s, `runs/routing.rst` |
| Power | (workload) | 117.04 mW on the workload run, SRAMs by their Liberty only | run 8s, sign-off `power` |
| Throughput | 1,940 core cycles per line at most | 1,935 in every run | bench, `FIGURE line_cycles` |
| Latency | 16 cycles beyond the two-line delay | 16 advancing cycles for every pixel | `make check-latency`, `runs/checks.rst` |
| Cell count | about 34,000 (estimate) | 30,318 at DESCRIPTOR_DEPTH 128 | `runs/cell_count.rst` |
| Macros | 6 glyph banks, 4 line buffers | 6 + 4 | synthesis |
| Utilization | 46% at the floorplan | 46.00% at the floorplan, 50.4% placed, 51% after the tree | `make check-floorplan`, run 8 |
| Outline | about 4:1, pins on short edges | die 5,045.74 x 1,281.64 um (3.9:1), pins west and east only | run 8 floorplan |
| Static IR drop | 3% per rail | 0.04% on VPWR, 0.03% on VGND, fed at every met5 pin shape | run 8s, sign-off `ir` |
| Coverage | 90% of lines and branches | 99.6% of lines, 96.7% of branches | `make coverage` |
| Mutants | 26 of 30 all, 14 of 20 control | 30 of 30, 19 of 20 | `make mutants` |
| ECO room | fetch region under 60% local density; prefetch slack recorded | densest 50 um window 73.3% on the final layout (57.0% after the spread, 101.1% before it), not met; prefetch of the next advance +4.576 ns placed, +4.216 ns on the final database with ideal clocks | runs 8 and 8s |

## Open items

- The block is not signed off: antenna, electrical, slack and clocks stay
  open in `signoff/pending`. DRC passed with the SRAMs as black boxes and
  without the density rules, which the command did not check.
- IR drop is judged with ideal supplies at every met5 pin shape, and the
  SRAM power is only what their Liberty states, so the 0.04% is an estimate.
- 114 antenna violations remain after the route; the antenna round that
  would repair them stopped on its diodes' placement check in run 8s and is
  rewritten but not yet run.
- Setup misses by 1.689 ns at sign-off (0.95 ns after the tree, 1.61 ns at
  global route) in run 8s, where the spread before the tree undid part of
  the placement's timing repair; no repair runs after global route yet, which
  also leaves the 2,809 slew misses.
- The fetch region's densest 50 um window is 73.3% on the final layout, so
  the room that the tracking change needs (under 60%) is not held, and 429
  of its cells lie outside it after the spread.
- Design repair still inserts about 10,000 buffers and packs them into the
  descriptor list (101% in a 50 um window), which the clock tree stage now
  spreads afterwards. The spread belongs before the placement's own timing
  repair.
- `make signoff` has not run end to end from a clean checkout. Run 8s began
  its back end from run 8's stitched database, allowed overflow
  (`ROUTE_ALLOW_CONGESTION=1`, none arose), bounded detailed routing to 30
  iterations and left the antenna round out; the committed defaults stop on
  overflow and run one antenna round.
- Timing-driven global placement takes about an hour when other runs share
  the machine (62 minutes in run 8), nearly all in the placer's own virtual
  repair, so CI took 75 minutes (run 9, commit bdfd0fd) and 106 minutes at
  low priority beside the routing of run 8s (run 10, commit e36060d), both
  passing, against its 20-minute aim.
- The scan enable is a daisy chain of repair buffers; sign-off holds scan_en
  constant in both modes, so only its slew and load are judged.
- Cell count: 30,318 cells at the largest descriptor depth allowed, 10.8%
  under the planned 34,000. The count is reported as it is, and the design is
  neither padded nor cut (review finding DR-11).
- The bench at DESCRIPTOR_DEPTH 64 (`make bench-depths`, outside sign-off)
  fails one LINE_CYCLES_MAX read in the axi case (0 against 1,935); the
  likely cause, the case's own timing at the smaller list, is not confirmed.
- Mutant survivor: an aligner flag without reset (`u_align.read_first`),
  with no output effect found over 260 resets.
- The locked limits file gives `cells = 68000`, twice the planned size of one
  block. The specification's figure is about 34,000 per block.

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off; only its SIGNOFF PASS signs the block off), Yosys with `read_slang`,
OpenROAD, Verilator 5, Icarus Verilog, KLayout, Magic and Python 3.11 with
numpy and pytest. The sky130A kit is read from `$PDK_ROOT`.

## Use

| Command | Result |
|---|---|
| `make ci` | the test command: model checks, bench, coverage, latency check and mutants, the flow through global placement with its entry checks, `signoff run --early` and the floorplan check |
| `make signoff` | every stage from a clean checkout to GDS, the project's own checks of the final layout and netlist, and `signoff run signoff/txc.toml` in both modes at every corner |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make bench`, `make coverage`, `make mutants` | `signoff run signoff/txc.toml --only` those checks |
| `make synth`, `make floorplan`, `make place` | the front stages, each saving a database under `build/txc` |
| `make scan-stitch`, `make clock-tree`, `make global-route`, `make detail-route`, `make final`, `make gds` | the back stages |
| `make check-floorplan`, `make scan-check`, `make check-skew`, `make scan-sim`, `make reset-xcheck`, `make check-latency` | the project's own checks (`runs/checks.rst`, `runs/scan.rst`, `runs/clock_tree.rst`) |
| `make cell-counts`, `make bench-depths` | synthesis and the bench at DESCRIPTOR_DEPTH 64, 96 and 128 |

`build/` is the output folder. It may be a link to a cache folder.

## Documents

- `doc/specification.rst`: the block plan, with floorplan, clocking and RTL freeze.
- `doc/interface.rst`: ports, registers, load stream and pixel arithmetic.
- `doc/verification.rst`: the reference model, the case format and the bench runs.
- `doc/design_review.rst`: review findings and what covers each.
- `runs/`: the table of runs and a record of each run that decided something.
