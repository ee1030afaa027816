# ------------------------------------------------------------------
# eco_repair.tcl
# ECO round on the routed txc: repair on extraction, incremental route
# ------------------------------------------------------------------

source flow/eco_common.tcl
source flow/eco_clock.tcl

open_eco_round $::env(ECO_INPUT) repair
set round $::env(ECO_ROUND)

# Placement estimates stand for the nets that the edit step left without
# wires, and the extraction of the routed nets replaces them on the rest
proc read_round_parasitics {} {
    estimate_parasitics -placement
    foreach corner $::env(ECO_CORNERS) {
        read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
    }
}
read_round_parasitics
report_figures eco_${round}_start

# The antenna violations of the routed input, served after the repairs
set violations [antenna_violations $report_dir/eco_${round}_input_antennas.rpt]
puts "antenna nets of the input: [dict size $violations]"

# The nets routed in the input, whose guides led to a clean route
set routed {}
foreach net [signal_nets] {
    if {[$net getWire] ne "NULL"} {
        dict set routed [$net getName] 1
    }
}
set snapshot [take_snapshot]

# ------------------------------------------------------------------
# Clock balance
# ------------------------------------------------------------------

# The early clock leaves are lifted on the input's extraction
# (flow/eco_clock.tcl), before the repairs read the timing. The pads' nets
# and the nets that they cut are estimated again, as the nets that the
# repairs change are (the estimator stops on nets edited beside it,
# EST-0104), and the extraction is read again for the rest.
if {$::env(ECO_CLOCK_BALANCE)} {
    balance_clock_leaves $::env(ECO_CLOCK_WINDOW_NS) clock_pad_eco$round
    read_round_parasitics
    report_figures eco_${round}_clock
}

# ------------------------------------------------------------------
# Slew, load and timing repair
# ------------------------------------------------------------------

# The clock trees stay as built
apply_dont_use CLOCK_REPAIR_DONT_USE
set clock_cells [hold_clock_buffers]

repair_slew_and_load \
    -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
move_off_macros [new_instances $snapshot]
legalize $snapshot
report_figures eco_${round}_design

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_NS) -max_utilization $::env(CLOCK_MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_NS) -max_utilization $::env(CLOCK_MAX_UTILIZATION)
move_off_macros [new_instances $snapshot]
legalize $snapshot

# Room in the walker and fetch region, after the round's buffers, when
# ECO_ROOM is set (flow/config.mk)
if {$::env(ECO_ROOM)} {
    foreach region {fetch descriptors} {
        region_room $region $::env(ROOM_WINDOW_UM) $::env(ROOM_DENSITY) $::env(ECO_ROOM_SLACK_NS)
    }
}
legalize $snapshot
foreach inst $clock_cells {
    $inst setDoNotTouch 0
}
report_figures eco_${round}_timing

# Every pin that broke the antenna rule on the input's wires gets diodes
# beside it, once the repairs have read the extraction of those wires: put
# in by the edit step, they took the wires of the longest write buses out
# of the extraction, and the repair judged them on estimates (run 19's
# second round read -0.633 ns where sign-off read -1.232 ns).
add_antenna_diodes $violations
legalize $snapshot

# ------------------------------------------------------------------
# Incremental routing
# ------------------------------------------------------------------

# Only the nets that the round changed lose their wires and are routed
# again, so every other net keeps the wires that the extraction measured.
# With ECO_ROUTE_ALL every net is routed again along its guides instead:
# on run 19's congested channel the changed nets, routed beside kept
# wires, detoured to slews of 12.6 ns and a setup miss of -9.3 ns.
# The repairs run without the incremental global router, which stopped
# repair_timing on a route that missed a moved pin (GRT-0703): every net is
# routed globally after them, and the unchanged nets get their former
# guides back.
global_connect
check_placement -verbose
set changed {}
foreach net [changed_nets $snapshot] {
    dict set changed [$net getName] 1
}
set kept {}
foreach net [signal_nets] {
    if {[dict exists $routed [$net getName]] && ![dict exists $changed [$net getName]]} {
        lappend kept $net
    }
}
puts "nets changed by the repair: [dict size $changed], routed nets kept: [llength $kept]"
set saved [save_guides $kept]
if {$::env(ECO_ROUTE_ALL)} {
    destroy_signal_wires
} else {
    destroy_changed_wires $snapshot
}
# The pins that a former try of this round's detailed route found without
# an access point (DRT-1231) lose their nets' wires too (flow/route.mk)
if {[info exists ::env(ECO_ACCESS_PINS)] && [file exists $::env(ECO_ACCESS_PINS)]} {
    set stream [open $::env(ECO_ACCESS_PINS)]
    set count 0
    while {[gets $stream pin_name] >= 0} {
        set slash [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "instance of a pin without an access point not found: $pin_name"
        }
        set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
        if {$iterm eq "NULL"} {
            error "pin without an access point not found: $pin_name"
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    close $stream
    puts "wires destroyed on $count nets of pins without an access point"
}
route_globally eco_$round
restore_guides $saved
set route_options [list -output_drc $report_dir/eco_${round}_drc.rpt -drc_report_iter_step 10 -verbose 1 \
                       -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS)]
detailed_route {*}$route_options

# The route of the changed nets breaks the antenna rule on some of them: in
# run 41 the round's output had 106 nets over the ratio, none of them among
# the 106 of its input, which the diodes had mended. Each pass gives the
# new violations' pins diodes and routes those nets again.
for {set pass 1} {$pass <= $::env(ECO_ANTENNA_ROUNDS)} {incr pass} {
    set violations [antenna_violations $report_dir/eco_${round}_antennas_$pass.rpt]
    puts "antenna pass $pass: [dict size $violations] nets over the ratio"
    if {![dict size $violations]} {
        break
    }
    set routed {}
    foreach net [signal_nets] {
        if {[$net getWire] ne "NULL"} {
            dict set routed [$net getName] 1
        }
    }
    set diode_snapshot [take_snapshot]
    add_antenna_diodes $violations
    legalize $diode_snapshot
    route_changed $diode_snapshot $routed eco_${round}_antennas_$pass
}

check_routed $report_dir/eco_${round}_antennas.rpt
report_design_area
finish_stage $::env(ECO_OUTPUT)
