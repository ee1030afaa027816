# ------------------------------------------------------------------
# route_repair.tcl
# Scripted repair of the routed txc database
# ------------------------------------------------------------------

source flow/common.tcl

read_db $build_dir/detail_route.odb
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

# ------------------------------------------------------------------
# Clock nets
# ------------------------------------------------------------------

# The netlist is edited here ahead of any parasitics: an instance made
# through the database once parasitics were loaded stopped the next
# buffer insertion (EST-0104). The global router's incremental mode is
# opened only after the repairs, since repair_timing inside it stopped on
# GRT-0703.
remove_fillers
set snapshot [take_snapshot]
set split_cell $::env(ECO_CLOCK_SPLIT_CELL)
set split_distance [expr {$::env(ECO_CLOCK_SPLIT_UM) * $dbu}]

# The local trees hang the SRAMs' clock pins on the same leaf nets as the
# nearby flip-flops, and the wire to a far macro pin slowed the leaf past
# the clock slew limit. Each macro clock pin far from its clock buffer gets
# a copy of that buffer beside it, on the same input, so that the pin
# keeps its latency. The line buffers' clock gates are left as they are: a
# buffer behind a gate moved its macro pins by up to 0.7 ns at ss and
# broke the skew limit.
set split 0
foreach macro $macros {
    foreach iterm [$macro getITerms] {
        if {![string match clk* [[$iterm getMTerm] getName]]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set driver ""
        set loads 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            } elseif {[[[$other getInst] getMaster] getName] ne $::env(DIODE_CELL)} {
                incr loads
            }
        }
        if {$driver eq "" || $loads < 2 || ![string match *clkbuf* [[$driver getMaster] getName]]} {
            continue
        }
        lassign [$driver getLocation] driver_x driver_y
        set box [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]
        if {$distance <= $split_distance} {
            continue
        }
        incr split
        set name clock_split_$split
        set pin_name [string map {\\ {}} "[$macro getName]/[[$iterm getMTerm] getName]"]
        set driver_cell [[$driver getMaster] getName]
        set copy [odb::dbInst_create $block [$driver getMaster] $name]
        set copy_net [odb::dbNet_create $block ${name}_out]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect [[$driver findITerm A] getNet]
        [$copy findITerm X] connect $copy_net
        $iterm disconnect
        $iterm connect $copy_net
        $copy setLocation $driver_x $driver_y
        $copy setPlacementStatus PLACED
        puts "clock split $split: $pin_name, [expr {$distance / $dbu}] um from [$driver getName] ($driver_cell)"
    }
}

# A clock port far from its first buffer sees the port's weak driver on
# the whole wire (clk_pix: 0.56 ns at the root buffer at ss). A buffer at
# the port drives that wire instead.
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {![$source is_top_level_port]} {
            continue
        }
        set port [$block findBTerm [get_full_name $source]]
        set box [$port getBBox]
        set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set far 0
        foreach iterm [[$port getNet] getITerms] {
            set box [$iterm getBBox]
            set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
            set far [expr {max($far, abs($pin_x - $port_x) + abs($pin_y - $port_y))}]
        }
        if {$far <= $split_distance} {
            continue
        }
        set x [expr {min(max($port_x, [$core xMin]), [$core xMax] - 10 * $dbu)}]
        set y [expr {min(max($port_y, [$core yMin]), [$core yMax] - $row_height)}]
        set name clock_port_[get_full_name $source]
        insert_buffer -buffer_cell $split_cell -net [get_nets [$port getName]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name $name -net_name ${name}_out
        puts "clock port buffer: [get_full_name $source], farthest load [expr {$far / $dbu}] um"
    }
}

destroy_changed_wires $snapshot

# ------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------

# Placement estimates are made first, so that the nets that the repair
# changes are estimated again, and the extracted values then replace them
# on every routed net. The clock nets that lost their wires keep the
# estimates.
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/route_repair.spef
read_spef $build_dir/route_repair.spef
report_figures clock

# ------------------------------------------------------------------
# Slew, load and timing repair
# ------------------------------------------------------------------

# The clock trees stay as built, the new clock buffers with them
apply_dont_use CLOCK_REPAIR_DONT_USE
set clock_cells [hold_clock_buffers]

# Sign-off extracts with the kit's worst-case rules, about a tenth above
# the flow's, so slew and load are repaired with a margin
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH_UM) \
    -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
move_off_macros [new_instances $snapshot]
legalize $snapshot
report_figures repair_design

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
report_figures repair_timing

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------


# Every signal net is routed again. Kept wires left 9,782 changed nets to
# the detailed router, which then stopped on wires that the repair had
# joined across removed buffers (DRT-1010, non-orthogonal segments) and on
# new cells whose pins the kept wires covered (DRT-1231).
global_connect
check_placement -verbose
foreach net [signal_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
route_globally repair

# Antennas on the global routes, as in the global routing stage, with the
# nets that repair_antennas cannot serve given their diodes first
set snapshot [take_snapshot]
prepare_antenna_nets [antenna_violations $report_dir/route_repair_global_antennas.rpt]
global_connect
legalize $snapshot
route_globally antenna_diodes
if {[catch {repair_antennas $::env(DIODE_CELL) -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN)} message]} {
    puts "repair_antennas stopped: $message"
    move_off_macros [new_instances $snapshot]
    legalize $snapshot
    route_globally antenna_legal
}
global_connect
check_placement -verbose
check_antennas -report_file $report_dir/route_repair_global_antennas_repaired.rpt

# ------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------

# The same layers and bounded iterations as the first detailed route
set route_options [list -output_drc $report_dir/route_repair_drc.rpt -drc_report_iter_step 10 -verbose 1 \
                       -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS)]
detailed_route {*}$route_options

# ------------------------------------------------------------------
# Checks and figures
# ------------------------------------------------------------------

check_routed $report_dir/route_repair_antennas.rpt

# The database is written ahead of extraction, which rewrites the wires
# in a form that a later detailed route misreads (DRT-1010, non-orthogonal
# wires, in run 12)
report_design_area
finish_stage $build_dir/route_repair.odb

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/route_repair.spef
read_spef $build_dir/route_repair.spef
report_figures final
