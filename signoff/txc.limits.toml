# ------------------------------------------------------------------------------
# txc.limits.toml
# Specification limits of the TXC compositor block
# ------------------------------------------------------------------------------

kind = "block"
kit = "sky130hd"
cells = 61000                      # twice the planned 30,500 cells

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "met4"                 # signals on met1 to met4
top_supply_layer = "met5"          # met4 and met5 carry the grid

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0    # each glyph bank
macro_mw.sky130_sram_1kbyte_1rw1r_8x1024_8 = 2.0    # each line buffer

# Functional clocks, setup uncertainty 3% of period
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 12.121
uncertainty_ns = [0.05, 0.364]

[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 24.242
uncertainty_ns = [0.05, 0.727]

[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 13.468
uncertainty_ns = [0.05, 0.404]

# Scan shift at 20 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Functional port budgets
[[timing.port]]
name = ["ld_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["vid_*"]
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = ["mix_*"]
modes = ["func"]
output_pct = [0, 40]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Scan shift port budgets
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drivers and loads
[[timing.port]]
name = ["clk_core", "clk_axi", "clk_pix"]
driver = "sky130_fd_sc_hd__clkbuf_4"

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Core cycles per 1,920-pixel line
[[goal]]
figure = "bench_max_line_cycles"
max = 1940

# Outline fixed at RTL freeze: die 5,045.74 x 1,281.64 um
[[goal]]
figure = "die_area_um2"
min = 6466700
max = 6466900
