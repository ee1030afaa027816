# ------------------------------------------------------------------
# detail_route.tcl
# Detailed routing of txc on met1 to met4
# ------------------------------------------------------------------

source flow/common.tcl

read_db $build_dir/global_route.odb
read_corners
apply_dont_use REPAIR_DONT_USE
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_layers

set_padding

if {![grt::have_routes]} {
    error "global_route.odb holds no routing guides"
}

# ------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------

# The layers are set_layers' signal layers, met1 to met4
# Signals stay on met1 to met4, as set_layers gives them. The iteration
# count is bounded so that a run that does not converge still ends with its
# figures.
set route_options [list -output_drc $report_dir/detail_route_drc.rpt -drc_report_iter_step 10 -verbose 1 \
                       -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS)]
detailed_route {*}$route_options

# The antennas that the route leaves are repaired by the repair stage after
# it, whose global route puts in the diodes before its own detailed route
check_antennas -report_file $report_dir/detail_route_antennas.rpt

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

if {![design_is_routed]} {
    error "design has unrouted nets"
}

report_design_area
finish_stage $build_dir/detail_route.odb
