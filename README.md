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

The picture shows the placed block of run 5 (5.0 by 1.28 mm): glyph banks in
two rows of three, line buffers in two rows of two, the walker and fetch region at the
west end of the channel and the keyer at the east end.

## Status

The block is **not signed off**. This revision is the trial netlist: the
specification, reference model, full-size RTL, testbench, constraints and the
flow through detailed placement. Clock trees, routing, GDS and a whole
`signoff` run come next, and RTL freeze follows them. Figures below come from
run 5 (RTL commit 95d68a3, flow commit 38f1bb4) and, for the bench and
mutants, from commit 8881035.

The targets are listed against the measured results below.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 12.121 ns at ss_100C_1v60, 5% OCV | -3.125 ns (TNS -32.3 ns, 46 endpoints); clk_axi -0.652 ns; clk_pix +5.839 ns | run 5, `runs/place_trial.rst` |
| Hold | ss_100C_1v60 and ff_n40C_1v95 | +0.113 ns at ff, +0.418 ns at ss | run 5 (ideal clocks) |
| Throughput | 1,940 core cycles per line at most | 1,935 in every run | bench, `FIGURE line_cycles` |
| Latency | 16 cycles beyond the two-line delay | 16 (by construction, checked through line_cycles) | bench |
| Cell count | about 34,000 (estimate) | 30,314 at DESCRIPTOR_DEPTH 128 | `runs/cell_count.rst` |
| Macros | 6 glyph banks, 4 line buffers | 6 + 4 | synthesis |
| Utilization | 46% at the floorplan | 46.00% at the floorplan, 49% after repair | `make check-floorplan`, run 5 |
| Outline | about 4:1, pins on short edges | die 5023.20 x 1281.64 um (3.9:1), core 5002.96 x 1229.44 um, pins west and east | floorplan of run 5 |
| Clock skew | 0.6 ns per domain | not measured (no clock tree yet) | |
| Static IR drop | 3% per rail | not measured (no routed grid yet) | |
| Mutants | 26 of 30 all, 14 of 20 control | 28 of 30, 19 of 20 | `signoff run --only mutants` |

## Open items

- Timing at placement misses the trial target (clk_core no worse than
  -0.6 ns) by 2.5 ns. The worst path is the advance enable, which leaves its
  register in the output FIFO at the east end, crosses the die to the walker
  and fans out over the descriptor list as the pop. It needs the enable formed
  a cycle earlier and registered again beside each group of stages, and a list
  select that does not depend on the pop (`runs/place_trial.rst`). clk_axi
  misses by 0.65 ns on the style colour writes, which cross the die toward
  the keyer's region.
- Run 5 placed the fetch region as three boxes (flow commit 38f1bb4), and
  the floorplan check failed it: 699 walker and fetch cells lie outside the
  boxes, because global placement fences a region by its bounding box. The
  flow now makes the region one box again, as in run 3. Run 6 (`make ci` on a
  clean clone) took that flow through global placement, where the region is
  16% full and its densest 50 um window 54%. Run 5's detailed placement had a
  densest window of 98%, so whether the room that the tracking ECO needs holds
  after legalization is open until the one-box flow is placed in full.
- The bench at DESCRIPTOR_DEPTH 64 (`make bench-depths`, outside sign-off)
  passes nine cases and fails one LINE_CYCLES_MAX read in the axi case (0
  against 1,935). The likely cause is the case's own timing: the smaller list
  holds the load stream longer and moves the register clear past a line's end.
  This is not yet confirmed. Depth 96 passes every case.
- CI runs about 42 minutes (run 6), 33 of them in timing-driven global
  placement, against an aim of 20.
- Cell count: the design comes to 30,314 cells at the largest descriptor depth
  allowed, 11% under the planned 34,000. The count is reported as it is, and
  the design is neither padded nor cut (review finding DR-11).
- Clock trees, routing, GDS, parasitic extraction, IR drop, DRC, LVS and the
  full sign-off run are not done yet.
- Scan flops are in place, but the chains are not stitched, so the scan shift
  simulation has not run.
- The layout is built with run-time copies of the SRAM LEFs that carry an
  antenna gate area on every input. The sign-off configuration still names
  the kit's views, and must name those copies before a whole run.
- The reset nets reach their flops through repair's repeater chains, not a
  tree (the core reset's recovery slack is -0.84 ns at ss in run 5).
- Mutant survivors: the end of the 1,920-pixel output window (visible only
  if the FIFO ran empty in mid-line, which supported timing excludes), the
  first stage of the core reset synchronizer (hidden behind the pixel reset's
  synchronizer, which releases the line side later), and an aligner flag
  without reset whose value never reaches an output.
- The locked limits file gives `cells = 68000`, twice the planned size of one
  block. The specification's figure is about 34,000 per block.

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off), Yosys with `read_slang`, OpenROAD, Verilator 5, KLayout and
Python 3.11 with numpy and pytest. The sky130A kit is read from `$PDK_ROOT`.

## Use

| Command | Result |
|---|---|
| `make ci` | the test command: model checks, bench and mutants, the flow through global placement with its entry checks, `signoff run --early` and the floorplan check |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make bench` | `signoff run signoff/txc.toml --only lock,design,bench` |
| `make synth`, `make floorplan`, `make place` | the flow stages, each saving a database under `build/txc` |
| `make cell-counts` | synthesis at DESCRIPTOR_DEPTH 64, 96 and 128 |
| `make bench-depths` | the bench on the RTL at DESCRIPTOR_DEPTH 64 and 96, outside sign-off |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |

`build/` is the output folder. It may be a link to a cache folder.

## Documents

- `doc/specification.rst`: the block plan, with floorplan and clocking.
- `doc/interface.rst`: ports, registers, load stream and pixel arithmetic.
- `doc/verification.rst`: the reference model, the case format and the bench runs.
- `doc/design_review.rst`: review findings and what covers each.
- `runs/`: the table of runs and a record of each run that decided something.
