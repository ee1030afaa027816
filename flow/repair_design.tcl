# ------------------------------------------------------------------
# repair_design.tcl
# Port buffers and slew, load and fanout repair of txc
# ------------------------------------------------------------------

source flow/common.tcl

read_db $build_dir/global_place.odb
read_corners
apply_dont_use REPAIR_DONT_USE
read_constraints $::env(SDC_FILE)
free_test_inputs
set_layers

estimate_parasitics -placement

buffer_ports -buffer_cell $::env(PORT_BUFFER)

# The default wire length limit, about 70 um here, cut a 4 mm net into 60
# buffers of 0.22 ns each at ss. The limit is raised, and slew and load
# alone place the repeaters.
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH_UM)

report_design_area
finish_stage $build_dir/repair_design.odb
