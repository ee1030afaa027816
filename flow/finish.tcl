# ------------------------------------------------------------------
# finish.tcl
# Filler, final checks, database, DEF and parasitics of txc
# ------------------------------------------------------------------

source flow/common.tcl

read_db $::env(ROUTED_ODB)
read_corners
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_layers

# ------------------------------------------------------------------
# Filler and checks
# ------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement -verbose
check_supplies

# Open nets and antenna violations are reported, not fatal, so that
# sign-off still reads the layout and counts them
if {![design_is_routed -verbose]} {
    puts "WARNING: design has unrouted nets"
}
puts "antenna violations: [check_antennas -report_file $report_dir/final_antennas.rpt]"

# ------------------------------------------------------------------
# Database and DEF
# ------------------------------------------------------------------

# Both are written ahead of extraction, which drops the router's patches
set final_dir $build_dir/final
file mkdir $final_dir
write_def $final_dir/$::env(DESIGN_NAME).def
write_verilog $final_dir/$::env(DESIGN_NAME).v
finish_stage $final_dir/$::env(DESIGN_NAME).odb

# ------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final_dir/$::env(DESIGN_NAME).spef
read_spef $final_dir/$::env(DESIGN_NAME).spef

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_limits.rpt
report_design_area
