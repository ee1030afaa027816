# ------------------------------------------------------------------
# eco_antenna.tcl
# Last step of an ECO round on the routed txc: diodes on the antenna
# violations of the round's route, and a route of only those nets
# ------------------------------------------------------------------

source flow/eco_common.tcl

open_eco_round $::env(ECO_INPUT) antenna
set round $::env(ECO_ROUND)

# A route of every net breaks the antenna rule on nets that it had not
# broken before (run 18's first round: the diodes served 104 of 114 nets,
# and 102 others broke it). Each violating pin now gets diodes beside it,
# the incremental global router gives those nets new guides, and only
# they are routed again, beside the kept wires.
set violations [antenna_violations $report_dir/eco_${round}_routed_antennas.rpt]
puts "antenna nets after the route: [dict size $violations]"
if {[dict size $violations]} {
    global_route -start_incremental
    set snapshot [take_snapshot]
    add_antenna_diodes $violations
    global_connect
    legalize $snapshot
    destroy_changed_wires $snapshot
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $report_dir/eco_${round}_antenna_congestion.rpt
    set route_options [list -output_drc $report_dir/eco_${round}_antenna_drc.rpt -drc_report_iter_step 10 \
                           -verbose 1 -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS)]
    # The route is tried once. It stopped on a pin without access point
    # (DRT-1231) in run 19, and a second try in the same session then left
    # 1,500 shorts, so a route that stops or ends with violations is
    # dropped and the round keeps its full route.
    set failed [catch {detailed_route {*}$route_options} message]
    set drc 0
    if {!$failed} {
        set stream [open $report_dir/eco_${round}_antenna_drc.rpt]
        set drc [regexp -all {violation type} [read $stream]]
        close $stream
    }
    if {$failed || $drc} {
        puts "the antenna route [expr {$failed ? "stopped: $message" : "left $drc violations"}]; the round keeps its full route"
        file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
        file mtime $::env(ECO_OUTPUT) [clock seconds]
        exit 0
    }
}

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

global_connect
if {![design_is_routed -verbose]} {
    error "design has unrouted nets"
}
check_placement -verbose
puts "antenna violations: [check_antennas -report_file $report_dir/eco_${round}_antennas.rpt]"
report_design_area
finish_stage $::env(ECO_OUTPUT)
