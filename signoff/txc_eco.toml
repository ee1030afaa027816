# ------------------------------------------------------------------------------
# txc_eco.toml
# Sign-off configuration of the TXC tracking revision
# ------------------------------------------------------------------------------

include = "signoff/txc.limits.toml"
design  = "eco/design.json"

# clk_axi is clk_core divided by two outside the block with aligned rising
# edges, and the SDC times the paths between them as synchronous
related_clocks = [["clk_core", "clk_axi"]]

# The ECO database is a variable, so that one configuration serves any of
# its build folders (signoff run ... -D build=build/NAME), and so is the
# base revision's final database that it starts from (-D base=PATH). The
# netlist is the patched RTL synthesized by make eco-synth.
[vars]
build = "build/txc_eco"
base  = "build/txc/final/txc.odb"

[files]
synth = "build/eco/synth/txc.v"
odb   = "$build/final/txc.odb"
gds   = "$build/final/txc.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/txc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/txc_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The run-time LEFs carry an antenna gate area on every input, which the
# kit's LEFs lack, so that the antenna check sees the nets into the macros
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "$build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef  = "$build/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched into the placed design, so the RTL ties scan_out and leaves scan_in unread"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["mix_fill[0]", "mix_fill[1]", "mix_fill[10]", "mix_fill[11]"]
reason = "Y and C are 4 times an 8-bit premultiplied value plus 64 or 512 and stay inside the clamp, so their two low bits are always 0 (TXC Interface Specification, section 6.8)"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp", "s_axi_rresp"]
reason = "every register access completes with OKAY; an unmapped address reads 0 and ignores writes"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words on word addresses, and the byte offset within a word is ignored"

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["u_cache*/addr0", "u_cache*/addr1", "u_cache*/wmask0",
          "u_lines*/addr0", "u_lines*/addr1", "u_lines*/wmask0"]
reason = "the SRAM Liberty limits address and mask slew to 0.04 ns, which no sky130_fd_sc_hd driver meets at these pins, so the SDC's own slew limit holds them"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# In shift mode test_mode takes each reset straight from its port to the
# flip-flops' clears, so that the tester controls them
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_core_n", "rst_axi_n", "rst_pix_n"]
reason = "test_mode bypasses the reset synchronizers during scan, and the tester holds each reset steady while it shifts"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_axi_n", "rst_pix_n"]
reason = "each reset is asserted asynchronously and released through a two-stage reset synchronizer in every domain that it reaches"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.write_gray", "u_fifo.read_gray"]
reason = "Gray-coded FIFO pointers change one bit per word and cross through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_pixel.line_toggle_reg", "u_pixel.line_field_reg"]
reason = "one toggle per line strobe crosses to clk_core, and the field flag held stable beside it is read one cycle after the toggle edge"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo*stored"]
reason = "FIFO words are written before the Gray write pointer that covers them crosses, and are read only behind that synchronized pointer"

# ------------------------------------------------------------------------------
# Frozen base
# ------------------------------------------------------------------------------

# The ECO starts from the base revision's final database. Its pins, pin
# order, outline and clock tree stay, and no base cell moves: the stage
# places the new cells in free rows with every base cell locked. Only if
# that fails does it free cells of the walker and fetch region, which this
# check then names one by one.
[frozen]
start  = "$base"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_axi.tracking*", "u_control.line_tracking*", "u_walker.next_tracked_extra*"]
reason = "the TRACKING register, its shadow copy and the tracked advance of the next glyph are the flops that the ECO adds, each one a new sink of a clock leaf"

# The ECO adds at most 150 cells to the base database
[[goal]]
figure = "cells_added"
max = 150

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=tracking_workload"
