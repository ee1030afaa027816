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
free_test_inputs

# Padding of every cell and of the tie cell (common.tcl), around which
# the antenna diodes are legalized too
set_padding

# The write strips take the repairs' repeaters from here on (common.tcl)
open_strips
source flow/route_common.tcl

# Repeaters beside the SRAM input pins (route_common.tcl), legalized in the
# rows round each macro before any net is routed
sram_pin_repeaters
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT_UM)
check_placement -verbose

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
# Repair on the global routes
# ------------------------------------------------------------------

# Slew, load, setup and hold are repaired on the routes' parasitics, ahead
# of detailed routing, so that the routed database needs only a few
# changes. Design repair on Steiner estimates left the detoured write buses
# at 3.5 ns of slew in run 14. Sign-off extracts with the kit's worst-case
# rules, about a tenth above these estimates, hence the margins. The clock
# trees stay as built.
# The repairs legalize their buffers as they go, within the legalizer's
# default reach of 100 rows. That reach serves only a floorplan with rows on
# every side of each macro: on run 17's, whose macros meet the core edge,
# buffers put on an SRAM stayed there (DPL-0036). ROUTE_REPAIR=0 leaves the
# repairs to the ECO rounds.
if {$::env(ROUTE_REPAIR)} {
    set snapshot [take_snapshot]
    apply_dont_use CLOCK_REPAIR_DONT_USE
    set clock_cells [hold_clock_buffers]
    repair_slew_and_load \
        -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
    repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN_NS) -max_utilization $::env(CLOCK_MAX_UTILIZATION)
    repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN_NS) -max_utilization $::env(CLOCK_MAX_UTILIZATION)
    foreach inst $clock_cells {
        $inst setDoNotTouch 0
    }
    move_off_macros [new_instances $snapshot]
    detailed_placement -max_displacement $::env(MAX_DISPLACEMENT_UM)
    check_placement -verbose
}

# The repaired netlist is routed again from scratch: the incremental
# router stopped repair_timing on a route that missed a moved pin
# (GRT-0703)
global_route -congestion_report_file $report_dir/global_route_repaired_congestion.rpt -verbose {*}$congestion_options
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators > $report_dir/global_route_limits.rpt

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
