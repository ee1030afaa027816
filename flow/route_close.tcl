# ------------------------------------------------------------------
# route_close.tcl
# One closing round on the repaired routed txc database
# ------------------------------------------------------------------

source flow/common.tcl

set round $::env(CLOSE_ROUND)
set input [expr {$round == 1 ? "$build_dir/route_repair.odb" : "$build_dir/route_close_[expr {$round - 1}].odb"}]

read_db $input
read_corners
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_layers
free_test_inputs

set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1

foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_options [list -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS)]

source flow/route_common.tcl
set diode_prefix route_close_${round}_diode

# ------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------

# A full route of the repaired design moved the wires that the repair had
# been judged on: setup went from -0.03 to -0.51 ns and slew misses at ss
# from 49 to 742 in run 12. Each round repairs on the last extraction and
# routes again only the nets that it changed, each in a session of its own.
# The round reads the SPEF that the stage before it extracted after
# writing its database: extraction in this session would rewrite the wires
# in a form that the detailed router misreads (DRT-1010, non-orthogonal
# wires). Nets that the repair changes are estimated.
set snapshot [take_snapshot]
estimate_parasitics -placement
read_spef [expr {$round == 1 ? "$build_dir/route_repair.spef" : "$build_dir/route_close_[expr {$round - 1}].spef"}]
report_figures close_${round}_routed

# ------------------------------------------------------------------
# Slew, load and timing repair
# ------------------------------------------------------------------

apply_dont_use CLOCK_REPAIR_DONT_USE
set clock_cells {}
foreach inst [$block getInsts] {
    if {[string match *clkbuf* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        lappend clock_cells $inst
    }
}

repair_design -max_wire_length $::env(MAX_WIRE_LENGTH_UM) \
    -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_NS) -max_utilization $::env(CLOCK_MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_NS) -max_utilization $::env(CLOCK_MAX_UTILIZATION)
move_off_macros [new_instances $snapshot]
legalize $snapshot

# Room in the fetch region, after the repair's buffers
foreach pass {1 2} {
    region_room fetch $::env(ROOM_WINDOW_UM) $::env(ROOM_DENSITY) $::env(ROOM_SLACK_NS)
    legalize $snapshot
}

foreach inst $clock_cells {
    $inst setDoNotTouch 0
}
report_figures close_${round}_repaired

# ------------------------------------------------------------------
# Antennas and routing
# ------------------------------------------------------------------

# The detailed wires break the antenna rule where the global routes did
# not, so repair_antennas, which reads the global routes, is not used here.
# Each violating pin gets diodes beside it, and its net is routed again.
prepare_antenna_nets [antenna_violations $report_dir/route_close_${round}_antennas.rpt] 1
move_off_macros [new_instances $snapshot]
legalize $snapshot
global_connect
check_placement -verbose

destroy_changed_wires $snapshot
destroy_neighbour_wires $snapshot $::env(ECO_NEIGHBOUR_UM)
route_globally close_$round
route_with_retries [list -output_drc $report_dir/route_close_${round}_drc.rpt -drc_report_iter_step 10 -verbose 1 \
                        -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS)] \
    $build_dir/logs/route_close_$round.log $::env(ECO_ROUTE_TRIES)

# ------------------------------------------------------------------
# Checks and figures
# ------------------------------------------------------------------

global_connect
if {![design_is_routed -verbose]} {
    error "design has unrouted nets"
}
check_placement -verbose
puts "antenna violations: [check_antennas -report_file $report_dir/route_close_${round}_final_antennas.rpt]"

report_design_area
finish_stage $build_dir/route_close_$round.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/route_close_$round.spef
read_spef $build_dir/route_close_$round.spef
report_figures close_${round}_final
