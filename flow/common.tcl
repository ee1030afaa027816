# ------------------------------------------------------------------
# common.tcl
# Views, corners and checks of the OpenROAD stages
# ------------------------------------------------------------------

set build_dir  $::env(BUILD_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

set slow_corner $::env(SLOW_CORNER)
set fast_corner $::env(FAST_CORNER)

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

proc read_physical_views {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach sram $::env(SRAM_MASTERS) {
        read_lef $::env(VIEWS_DIR)/$sram.lef
    }
}

# The SRAMs have a typical view only, which serves both corners with the
# SDC's derate. Each corner reads its own copy, since a library name may be
# read only once.
proc read_corners {} {
    define_corners $::slow_corner $::fast_corner
    foreach corner [list $::slow_corner $::fast_corner] {
        read_liberty -corner $corner $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
        foreach sram $::env(SRAM_MASTERS) {
            read_liberty -corner $corner $::env(VIEWS_DIR)/${sram}_$corner.lib
        }
    }
}

proc apply_dont_use {args} {
    foreach setting [concat DONT_USE $args] {
        foreach pattern $::env($setting) {
            set_dont_use [get_lib_cells $pattern]
        }
    }
}

proc set_layers {} {
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# Every pattern of every object query in the SDC must find something: one
# that matches nothing stops the stage instead of leaving a warning
proc read_constraints {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::unguarded_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set flags {}
            set patterns {}
            for {set index 0} {$index < [llength $args]} {incr index} {
                set word [lindex $args $index]
                if {$word in {-filter -of_objects}} {
                    lappend flags $word [lindex $args [incr index]]
                } elseif {[string match -* $word]} {
                    lappend flags $word
                } else {
                    set patterns $word
                }
            }
            foreach pattern $patterns {
                if {![llength [::unguarded_QUERY {*}$flags -quiet [list $pattern]]]} {
                    error "QUERY $pattern matches nothing"
                }
            }
            return [::unguarded_QUERY {*}$args]
        }]
    }
    set failed [catch {uplevel #0 [list source $file]} message]
    foreach query $queries {
        rename ::$query {}
        rename ::unguarded_$query ::$query
    }
    if {$failed} {
        error "$file: $message"
    }
}

# The repair stages leave the scan enable and the test mode free, so that
# the shift paths get hold repair, and cut the paths from the two ports.
# Sign-off's functional mode holds both ports by case analysis, and its
# shift mode times scan_en at the 50 ns shift period, which the scan enable
# tree of the tree stage meets with room. Timed at the core period, the
# 5,900-load scan_en net failed every flop by up to 17 ns and drew the
# setup repair after the clock tree onto it.
proc free_test_inputs {} {
    unset_case_analysis [get_ports $::env(TEST_INPUTS)]
    set_false_path -from [get_ports $::env(TEST_INPUTS)]
}

# check_setup must be clean, except for the asynchronous inputs, which have
# a set_max_delay in place of an input delay. check_setup also lists the
# endpoints that such a bound alone times, so an endpoint counts as
# unconstrained only if no timed path reaches it.
proc check_constraints {report} {
    check_setup -verbose > $report
    set faults {}
    set heading ""
    set stream [open $report]
    while {[gets $stream line] >= 0} {
        set item [string trim $line]
        if {[regexp {^Warning: (.*)} $line -> heading]} {
            if {![string match "*missing set_input_delay*" $heading] && ![string match "*unconstrained endpoints*" $heading]} {
                lappend faults $heading
            }
        } elseif {[string match "*missing set_input_delay*" $heading] && $item ni $::env(ASYNC_INPUTS)} {
            lappend faults "$item has no input delay"
        } elseif {[string match "*unconstrained endpoints*" $heading]} {
            set endpoint [concat [get_pins -quiet $item] [get_ports -quiet $item]]
            if {![llength $endpoint] || ![llength [find_timing_paths -to $endpoint -path_delay max]]} {
                lappend faults "$item is unconstrained"
            }
        }
    }
    close $stream
    if {[llength $faults]} {
        error "check_setup: [join $faults {; }] (see $report)"
    }
}

# ------------------------------------------------------------------
# Physical checks
# ------------------------------------------------------------------

proc check_supplies {} {
    global_connect
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are unconnected, first [lrange $open 0 4]"
    }
    foreach net {VPWR VGND} {
        check_power_grid -net $net
    }
}

# Macros are fixed, inside the core and apart from each other. Each sits on
# the site grid, except that a macro of the north row may have its top edge
# on the row grid instead of its bottom
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set step_x [$site getWidth]
    set step_y [$site getHeight]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name leaves the core"
        }
        if {([$box xMin] - [$core xMin]) % $step_x
            || (([$box yMin] - [$core yMin]) % $step_y && ([$box yMax] - [$core yMin]) % $step_y)} {
            lappend faults "$name is off the site grid"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$other getId] > [$inst getId]
                && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {![llength $macros]} {
        lappend faults "no macro found"
    }
    if {[llength $faults]} {
        error "illegal macro placement: [join $faults {; }]"
    }
}

# ------------------------------------------------------------------
# Slew and load repair
# ------------------------------------------------------------------

# The repair's own slew estimate on a long wire runs far above the timer's.
# Against the SDC's limit of 0.50 ns it cut a 3.8 mm net of run 24 into 86
# repeaters 43 um apart, 0.21 ns each at ss, where the timer gave each
# stage 0.05 ns of slew: 18 ns on a path with half a clk_axi period, and
# daisy chains on wide fanouts. The repair therefore runs first against the
# library's own limit (REPAIR_SLEW_LIMIT_NS), which left 34 repeaters on
# that net at 1.0 ns and 21 at 5.0 ns, and then against the SDC's limit,
# which the timer now finds on few nets. Timing repair then buffers for
# delay. The SDC's limit is read from its file, so the two cannot differ.
proc sdc_slew_limit {} {
    set file [open $::env(SDC_FILE)]
    set text [read $file]
    close $file
    if {![regexp -line {^\s*set_max_transition\s+([0-9.]+)\s+\[current_design\]} $text -> limit]} {
        error "slew repair: no set_max_transition on the design in $::env(SDC_FILE)"
    }
    return $limit
}

proc repair_slew_and_load {args} {
    set limit [sdc_slew_limit]
    set_max_transition $::env(REPAIR_SLEW_LIMIT_NS) [current_design]
    repair_design -max_wire_length $::env(MAX_WIRE_LENGTH_UM) {*}$args
    set_max_transition $limit [current_design]
    repair_design -max_wire_length $::env(MAX_WIRE_LENGTH_UM) {*}$args
}

# ------------------------------------------------------------------
# Placement padding
# ------------------------------------------------------------------

# Every cell keeps CELL_PAD_SITES free sites on each side when it is
# legalized. Without the spread before the tree, run 25's placement reached
# 60 to 100% in 25 um windows after the repairs, and detailed routing kept
# 48,000 violations after four iterations, most of them met1 shorts (run
# 17, spread to 40%, had 23,595 after two). A tie cell that abuts some
# cells breaks the kit's npc.2 rule, so it keeps one site too.
proc set_padding {} {
    set_placement_padding -global -left $::env(CELL_PAD_SITES) -right $::env(CELL_PAD_SITES)
    set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
}

# ------------------------------------------------------------------
# Write strips
# ------------------------------------------------------------------

# The rows between each macro and the core's long edge that it faces hold
# the repeaters of its write pins. From design repair to global routing
# they are blocked, so that the legalizer puts no other cell there: in run
# 24 the tree stage left 1,495 cells in them (836 long-wire repeaters, 584
# resampler cells), whose nets to the channel crossed the macros, and most
# of global routing's overflow lay over the macros, in cells with no
# capacity. The route stage opens them before its repair, which then puts
# the write pins' repeaters there. Global placement runs without them,
# since the placer takes every blockage's area off every region's.
proc strip_boxes {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box yMin] > $middle} {
            lappend boxes [list [$box xMin] [$box yMax] [$box xMax] [$core yMax]]
        } else {
            lappend boxes [list [$box xMin] [$core yMin] [$box xMax] [$box yMin]]
        }
    }
    return $boxes
}

proc block_strips {} {
    set block [ord::get_db_block]
    set boxes [strip_boxes]
    foreach box $boxes {
        odb::dbBlockage_create $block {*}$box
    }
    puts "write strips: [llength $boxes] blocked"
}

proc open_strips {} {
    set block [ord::get_db_block]
    set boxes [strip_boxes]
    set found {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $boxes} {
            lappend found $blockage
        }
    }
    foreach blockage $found {
        odb::dbBlockage_destroy $blockage
    }
    puts "write strips: [llength $found] opened"
    return [llength $found]
}

# The legalizer's check counts the taps under a strip's blockage as placed
# off the rows (DPL-0004 on 2,358 taps in run 25), so the check itself
# runs with the strips open, on the rows as they are
proc check_legal_placement {} {
    set blocked [open_strips]
    check_placement -verbose
    if {$blocked} {
        block_strips
    }
}

# ------------------------------------------------------------------
# Region groups
# ------------------------------------------------------------------

# The groups fence global placement. The legalizer runs without them, so a
# later spread makes them again from the members that the floorplan wrote
# (region_members.txt: a region's units and the register tables it took).
proc make_region_groups {} {
    set block [ord::get_db_block]
    set path $::env(BUILD_DIR)/region_members.txt
    if {![file exists $path]} {
        error "region groups: no member list $path"
    }
    set groups [dict create]
    foreach region [$block getRegions] {
        dict set groups [$region getName] [odb::dbGroup_create $region [$region getName]]
    }
    set counts [dict create]
    set missing 0
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lassign [split $line " "] name inst_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            incr missing
            continue
        }
        [dict get $groups $name] addInst $inst
        dict incr counts $name
    }
    close $file
    dict for {name members} $counts {
        puts "region groups: $name $members cells"
    }
    if {$missing} {
        puts "region groups: $missing listed cells no longer in the design"
    }
}

proc destroy_region_groups {} {
    foreach region [[ord::get_db_block] getRegions] {
        foreach group [$region getGroups] {
            odb::dbGroup_destroy $group
        }
    }
}

proc finish_stage {odb} {
    write_db $odb
    puts "stage written: $odb"
}

# ------------------------------------------------------------------
# Room in the fetch region
# ------------------------------------------------------------------

# Worst setup slack through any pin of a cell
proc cell_slack {name} {
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects [get_cells $name]] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# The walker and fetch region keeps room for a later change to the walker,
# measured in windows of 50 um or a little more laid over each region box.
# Repair buffers of parallel buses stack in a few windows (73% in run 8s
# against 27% on average), so cells of an overfull window move to the
# nearest window of the box that stays 5 points below the target, and the
# legalizer places them there. Clock cells, fixed cells and cells on paths
# with less than the given setup slack stay. Flops and latches stay too:
# the step runs after the tree is built, and in run 35 it took flops of
# one leaf up to 270 um from their clock buffer (u_desc.entries[7][7]_reg
# from (330, 671) to (152, 864) um), which left that leaf 1,008 um of wire
# and 301 ps of clock slew at tt in run 42. With a pattern, only the cells
# whose names match it move.
proc region_room {region_name window_um target slack_floor {pattern *}} {
    set block  [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set window [expr {round($window_um * $micron)}]
    set boxes  [[$block findRegion $region_name] getBoundaries]

    # Each box is divided into equal windows of the given size or a little
    # more, as the floorplan check divides it
    set grids {}
    foreach boundary $boxes {
        set columns [expr {max(1, ([$boundary xMax] - [$boundary xMin]) / $window)}]
        set rows    [expr {max(1, ([$boundary yMax] - [$boundary yMin]) / $window)}]
        lappend grids [list [$boundary xMin] [$boundary yMin] $columns $rows \
                           [expr {double([$boundary xMax] - [$boundary xMin]) / $columns}] \
                           [expr {double([$boundary yMax] - [$boundary yMin]) / $rows}]]
    }

    # Window contents, each cell in the window of its centre
    set load  [dict create]
    set cells [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match *__fill_* [$master getName]] || [string match *__decap_* [$master getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set index 0
        foreach grid $grids {
            lassign $grid grid_x grid_y columns rows step_x step_y
            set column [expr {int(floor(($x - $grid_x) / $step_x))}]
            set row    [expr {int(floor(($y - $grid_y) / $step_y))}]
            if {$column >= 0 && $column < $columns && $row >= 0 && $row < $rows} {
                set key [list $index $column $row]
                dict incr load $key [expr {[$master getWidth] * [$master getHeight]}]
                dict lappend cells $key $inst
                break
            }
            incr index
        }
    }

    expr {srand(1)}
    set moved 0
    dict for {key area} $load {
        lassign $key index column row
        lassign [lindex $grids $index] grid_x grid_y columns rows step_x step_y
        set window_area [expr {$step_x * $step_y}]
        if {$area <= $target * $window_area} continue
        set widest {}
        foreach inst [dict get $cells $key] {
            lappend widest [list [[$inst getMaster] getWidth] $inst]
        }
        foreach entry [lsort -integer -decreasing -index 0 $widest] {
            set inst [lindex $entry 1]
            if {[dict get $load $key] <= $target * $window_area} break
            set master [$inst getMaster]
            if {![string match $pattern [$inst getName]]} continue
            if {[$inst getPlacementStatus] ne "PLACED" || [$inst isDoNotTouch]
                || [regexp {clkbuf|clkinv|sdlclkp|dlclkp|tapvpwrvgnd|diode|conb|__(s?e?df|dlx|dlr)} [$master getName]]
                || [string match clock_* [$inst getName]]} {
                continue
            }
            if {[cell_slack [$inst getName]] < $slack_floor} continue
            set cell_area [expr {[$master getWidth] * [$master getHeight]}]

            # Nearest window of the same box with room, the emptiest among equals
            set best ""
            for {set other_column [expr {max(0, $column - $::env(ROOM_REACH_WINDOWS))}]} \
                {$other_column <= min($columns - 1, $column + $::env(ROOM_REACH_WINDOWS))} {incr other_column} {
                for {set other_row [expr {max(0, $row - $::env(ROOM_REACH_WINDOWS))}]} \
                    {$other_row <= min($rows - 1, $row + $::env(ROOM_REACH_WINDOWS))} {incr other_row} {
                    set distance [expr {max(abs($other_column - $column), abs($other_row - $row))}]
                    if {$distance == 0} continue
                    set other [list $index $other_column $other_row]
                    set other_load [expr {[dict exists $load $other] ? [dict get $load $other] : 0}]
                    if {$other_load + $cell_area > ($target - 0.05) * $window_area} continue
                    if {$best eq "" || $distance < $best_distance || ($distance == $best_distance && $other_load < $best_load)} {
                        set best $other
                        set best_distance $distance
                        set best_load $other_load
                    }
                }
            }
            if {$best eq ""} continue

            # Into the destination window, clear of its edges
            lassign $best index other_column other_row
            set margin [expr {round(5 * $micron)}]
            set low_x  [expr {round($grid_x + $other_column * $step_x) + $margin}]
            set low_y  [expr {round($grid_y + $other_row * $step_y) + $margin}]
            set high_x [expr {round($grid_x + ($other_column + 1) * $step_x) - $margin - [$master getWidth]}]
            set high_y [expr {round($grid_y + ($other_row + 1) * $step_y) - $margin - [$master getHeight]}]
            set x [expr {$low_x + int(rand() * max($high_x - $low_x, 0))}]
            set y [expr {$low_y + int(rand() * max($high_y - $low_y, 0))}]
            $inst setLocation $x $y
            dict incr load $key [expr {-$cell_area}]
            dict incr load $best $cell_area
            incr moved
        }
    }
    puts "region room: $moved cells moved out of windows over [expr {round(100 * $target)}]% in $region_name"
    return $moved
}

# ------------------------------------------------------------------
# Clock buffers
# ------------------------------------------------------------------

# The clock sinks: every register clock pin and every macro clock pin
proc clock_sink_pins {} {
    set sinks [all_registers -clock_pins]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
                if {[get_property $pin is_register_clock]} {
                    lappend sinks $pin
                }
            }
        }
    }
    return $sinks
}

# The clock tree's buffers, held against data repair
proc hold_clock_buffers {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match *clkbuf* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    return $held
}
