# ------------------------------------------------------------------
# txc_shift.sdc
# Scan shift mode constraints of the TXC block
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# The tester runs all three clocks at 20 MHz with rising edges aligned
set shift_period 50.0

create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_axi  -period $shift_period [get_ports clk_axi]
create_clock -name clk_pix  -period $shift_period [get_ports clk_pix]

set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [all_clocks]
set_clock_uncertainty -hold  0.05                           [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# test_mode bypasses the reset synchronizers. scan_en is left free,
# because the tester changes it between shift and capture: its path to
# every scan flop and clock gate is timed from its port budget below.
set_case_analysis 1 [get_ports test_mode]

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
set port_budget  [expr {0.40 * $shift_period}]

# clk_core: load stream and scan chains 0 to 5
set core_inputs  [get_ports {ld_data* ld_valid scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                             scan_en test_mode}]
set core_outputs [get_ports {ld_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay  {*}$core_outside -max $port_budget $core_inputs
set_input_delay  {*}$core_outside -min 0.0          $core_inputs
set_output_delay {*}$core_outside -max $port_budget $core_outputs
set_output_delay {*}$core_outside -min 0.0          $core_outputs

# clk_axi: AXI4-Lite and scan chain 6
set axi_inputs  [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
                            s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready scan_in[6]}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready
                            s_axi_rdata* s_axi_rresp* s_axi_rvalid scan_out[6]}]
set_input_delay  {*}$axi_outside -max $port_budget $axi_inputs
set_input_delay  {*}$axi_outside -min 0.0          $axi_inputs
set_output_delay {*}$axi_outside -max $port_budget $axi_outputs
set_output_delay {*}$axi_outside -min 0.0          $axi_outputs

# clk_pix: video strobes, key and fill, scan chain 7
set pix_inputs  [get_ports {vid_line_strobe vid_field_strobe scan_in[7]}]
set pix_outputs [get_ports {mix_key* mix_fill* scan_out[7]}]
set_input_delay  {*}$pix_outside -max $port_budget $pix_inputs
set_input_delay  {*}$pix_outside -min 0.0          $pix_inputs
set_output_delay {*}$pix_outside -max $port_budget $pix_outputs
set_output_delay {*}$pix_outside -min 0.0          $pix_outputs

# ------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------

# The tester holds every reset inactive through shift, and test_mode takes
# each one straight to its flops. Each path is bounded by one shift period
# and has no hold check, as in functional mode
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {rst_core_n rst_axi_n rst_pix_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n rst_pix_n}]

# ------------------------------------------------------------------
# Crossings between clk_core and clk_pix
# ------------------------------------------------------------------

# The flops' functional inputs stay timed in shift although scan_en selects
# the scan data. The crossings between clk_core and clk_pix carry nothing in
# shift, so they keep the functional bound, one period of the faster
# functional clock, and no hold check
set_max_delay 12.121 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_pix]
set_max_delay 12.121 -ignore_clock_latency -from [get_clocks clk_pix]  -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_pix]  -to [get_clocks clk_core]

# scan_en counts from clk_core and also reaches the pixel domain's flops and
# clock gates, to which the tester's aligned clocks give the whole shift
# period, so those paths keep it in place of the crossing bound
set_max_delay $shift_period -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_pix]
