# ------------------------------------------------------------------
# txc_func.sdc
# Functional mode constraints of the TXC block
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

set core_period 12.121
set axi_period  24.242
set pix_period  13.468

create_clock -name clk_core -period $core_period [get_ports clk_core]

# clk_axi is clk_core divided by two outside the block with rising edges
# aligned, so it is declared in phase with clk_core and the paths between
# the two are timed as synchronous
create_clock -name clk_axi -period $axi_period -waveform [list 0 [expr {$axi_period / 2}]] [get_ports clk_axi]

create_clock -name clk_pix -period $pix_period [get_ports clk_pix]

# Setup uncertainty is 3% of each period, rounded up to the picosecond so
# that it is never below the specification's figure
set_clock_uncertainty -setup [expr {ceil(30.0 * $core_period) / 1000.0}] [get_clocks clk_core]
set_clock_uncertainty -setup [expr {ceil(30.0 * $axi_period) / 1000.0}]  [get_clocks clk_axi]
set_clock_uncertainty -setup [expr {ceil(30.0 * $pix_period) / 1000.0}]  [get_clocks clk_pix]
set_clock_uncertainty -hold  0.05                          [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Scan shift and the reset bypass are off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_4 -pin X [get_ports {clk_core clk_axi clk_pix}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4    -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# The SRAMs have a typical view only, so their arcs carry 10% at every corner
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram]
    set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$sram]
}

# The SRAM views limit the address and mask slew to 0.04 ns, the last index
# of their flat timing tables, which no cell meets at ss through a wire. The
# limit is set on the design instead, which holds those pins as well, and the
# flow maps with a copy of the views that has no pin limit
set_max_transition 0.50 [current_design]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival clk_core]
set axi_outside  [at_mean_arrival clk_axi]
set pix_outside  [at_mean_arrival clk_pix]

# load stream, clk_core
set load_inputs  [get_ports {ld_data* ld_valid}]
set load_outputs [get_ports ld_ready]
set_input_delay  {*}$core_outside -max [expr {0.45 * $core_period}] $load_inputs
set_input_delay  {*}$core_outside -min 0.0                          $load_inputs
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] $load_outputs
set_output_delay {*}$core_outside -min 0.0                          $load_outputs

# AXI4-Lite, clk_axi
set axi_inputs  [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
                            s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready
                            s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay  {*}$axi_outside -max [expr {0.50 * $axi_period}] $axi_inputs
set_input_delay  {*}$axi_outside -min 0.0                         $axi_inputs
set_output_delay {*}$axi_outside -max [expr {0.50 * $axi_period}] $axi_outputs
set_output_delay {*}$axi_outside -min 0.0                         $axi_outputs

# video strobes and key and fill, clk_pix
set video_inputs [get_ports {vid_line_strobe vid_field_strobe}]
set mixer_outputs [get_ports {mix_key* mix_fill*}]
set_input_delay  {*}$pix_outside -max [expr {0.40 * $pix_period}] $video_inputs
set_input_delay  {*}$pix_outside -min 0.0                         $video_inputs
set_output_delay {*}$pix_outside -max [expr {0.40 * $pix_period}] $mixer_outputs
set_output_delay {*}$pix_outside -min 0.0                         $mixer_outputs

# scan, each chain on its own clock
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_en test_mode}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay  {*}$core_outside -max [expr {0.40 * $core_period}] $core_scan_inputs
set_input_delay  {*}$core_outside -min 0.0                          $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0                          $core_scan_outputs
set_input_delay  {*}$axi_outside  -max [expr {0.40 * $axi_period}]  [get_ports {scan_in[6]}]
set_input_delay  {*}$axi_outside  -min 0.0                          [get_ports {scan_in[6]}]
set_output_delay {*}$axi_outside  -max [expr {0.40 * $axi_period}]  [get_ports {scan_out[6]}]
set_output_delay {*}$axi_outside  -min 0.0                          [get_ports {scan_out[6]}]
set_input_delay  {*}$pix_outside  -max [expr {0.40 * $pix_period}]  [get_ports {scan_in[7]}]
set_input_delay  {*}$pix_outside  -min 0.0                          [get_ports {scan_in[7]}]
set_output_delay {*}$pix_outside  -max [expr {0.40 * $pix_period}]  [get_ports {scan_out[7]}]
set_output_delay {*}$pix_outside  -min 0.0                          [get_ports {scan_out[7]}]

# ------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------

# Each reset is asserted asynchronously and released through reset
# synchronizers, in its own domain and in those that it also clears. Its
# paths are bounded by one period of its own clock and have no hold check
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay $axi_period  -ignore_clock_latency -from [get_ports rst_axi_n]
set_max_delay $pix_period  -ignore_clock_latency -from [get_ports rst_pix_n]
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n rst_pix_n}]

# ------------------------------------------------------------------
# Crossings between clk_core and clk_pix
# ------------------------------------------------------------------

# clk_pix is asynchronous to clk_core. Every path between them ends on a
# 2-flop synchronizer or is an output FIFO word that is read only after its
# Gray pointer has been synchronized. Each is bounded by the shorter period,
# so that the bits of one pointer arrive within one cycle of either clock,
# and has no hold check
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_pix]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_pix]  -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_pix]  -to [get_clocks clk_core]
