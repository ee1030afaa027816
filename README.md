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

The picture shows the placed block of PICTURE_RUN (5.0 by 1.28 mm): glyph
banks in two rows of three, line buffers in two rows of two, the register file
at the west end, the walker and fetch region along the glyph cache channel and
the keyer, FIFO and pixel side at the east end.

## Status

The block is **not signed off**. STATUS_TEXT

The RTL is frozen at commit d9d9a63 with DESCRIPTOR_DEPTH 128. The outline
that 46% utilization of the frozen netlist gives is a die of 5,045.74 by
1,281.64 um (6.467 mm2) and a core of 5,025.50 by 1,224.00 um (6.151 mm2).

The targets are listed against the measured results below. FIGURES_SOURCE

TARGET_TABLE

## Open items

OPEN_ITEMS

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off; only its SIGNOFF PASS signs the block off), Yosys with `read_slang`,
OpenROAD, Verilator 5, Icarus Verilog, KLayout and Python 3.11 with numpy and
pytest. The sky130A kit is read from `$PDK_ROOT`.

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
