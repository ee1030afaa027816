# ------------------------------------------------------------------
# global_route.tcl
# Global routing and antenna repair of txc
# ------------------------------------------------------------------

source flow/common.tcl

read_db $build_dir/clock_tree.odb
read_corners
apply_dont_use REPAIR_DONT_USE
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_layers

# A tie cell that abuts some cells breaks the kit's npc.2 rule, and the
# antenna diodes are legalized around it
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1

# ------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------

# The adjustments are set here and not before placement, since the placer
# reads them too and packs the rest of a flat block until it overflows
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Overflow stops the stage. A run that must reach sign-off however dirty
# may keep it, and detailed routing then meets it as violations.
set congestion_options [list -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS)]
if {$::env(ROUTE_ALLOW_CONGESTION)} {
    lappend congestion_options -allow_congestion
}
global_route -congestion_report_file $report_dir/global_route_congestion.rpt -verbose {*}$congestion_options

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

# The margin leaves room for the detours of detailed routing, so that
# fewer nets need a second repair and another detailed route
repair_antennas $::env(DIODE_CELL) -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file $report_dir/global_route_antennas.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

report_design_area
finish_stage $build_dir/global_route.odb
