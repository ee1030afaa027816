# ------------------------------------------------------------------
# load_netlist.tcl
# Reads the synthesized netlist into a database
# ------------------------------------------------------------------

source flow/common.tcl

read_physical_views
read_corners
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

report_design_area

finish_stage $build_dir/netlist.odb
