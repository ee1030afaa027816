# ------------------------------------------------------------------
# repair_design.tcl
# Port buffers and slew, load and fanout repair of txc
# ------------------------------------------------------------------

source flow/common.tcl

read_db $build_dir/global_place.odb
# Blocked until the route stage (common.tcl)
block_strips
read_corners
apply_dont_use REPAIR_DONT_USE
read_constraints $::env(SDC_FILE)
free_test_inputs
set_layers

estimate_parasitics -placement

buffer_ports -buffer_cell $::env(PORT_BUFFER)

# The wire length limit is raised from its default, about 70 um here, and
# the repair runs first against the library's slew limit (common.tcl)
repair_slew_and_load

report_design_area
finish_stage $build_dir/repair_design.odb
