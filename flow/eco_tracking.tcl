# ------------------------------------------------------------------
# eco_tracking.tcl
# Tracking ECO on the base final database, routed incrementally
# ------------------------------------------------------------------

source flow/eco_common.tcl

open_eco_round $::env(TRACKING_BASE) antenna

# The final stage places the filler again around the new cells
remove_fillers

set routed {}
foreach net [signal_nets] {
    if {[$net getWire] ne "NULL"} {
        dict set routed [$net getName] 1
    }
}
set snapshot [take_snapshot]
set base_violations [antenna_violations $report_dir/tracking_base_antennas.rpt]

# ------------------------------------------------------------------
# Edit list
# ------------------------------------------------------------------

proc edit_instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "edit list: no instance $name"
    }
    return $inst
}

proc edit_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "edit list: no net $name"
    }
    return $net
}

# Lines: net NAME, cell NAME MASTER X Y, connect INSTANCE PIN NET,
# disconnect INSTANCE PIN. Names keep the database's escapes.
proc apply_edit {file} {
    set counts {net 0 cell 0 connect 0 disconnect 0}
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        set words [split [string trim $line]]
        switch -- [lindex $words 0] {
            net {
                if {[odb::dbNet_create $::block [lindex $words 1]] eq "NULL"} {
                    error "edit list: net [lindex $words 1] could not be made"
                }
            }
            cell {
                lassign $words - name master_name x y
                set master [[ord::get_db] findMaster $master_name]
                if {$master eq "NULL"} {
                    error "edit list: no cell $master_name"
                }
                set inst [odb::dbInst_create $::block $master $name]
                if {$inst eq "NULL"} {
                    error "edit list: instance $name could not be made"
                }
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
            }
            connect {
                lassign $words - name pin net_name
                set iterm [[edit_instance $name] findITerm $pin]
                if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} {
                    error "edit list: $name/$pin is missing or already connected"
                }
                $iterm connect [edit_net $net_name]
            }
            disconnect {
                lassign $words - name pin
                [[edit_instance $name] findITerm $pin] disconnect
            }
            default {
                error "edit list: unknown line '$line'"
            }
        }
        dict incr counts [lindex $words 0]
    }
    close $stream
    puts "edit list: [dict get $counts cell] cells, [dict get $counts net] nets,\
          [dict get $counts connect] connections, [dict get $counts disconnect] disconnections"
}

apply_edit $::env(TRACKING_EDIT)
global_connect
set added [new_instances $snapshot]

# ------------------------------------------------------------------
# Slew, load and timing of the new nets
# ------------------------------------------------------------------

# The base's own extraction stands for its nets and placement estimates
# for the new ones. Every net that the edit did not make is held, so the
# repairs buffer and size only the added logic: the line copy of TRACKING
# crosses from the control unit to the walker, and a read data splice sits
# on a path that had half a nanosecond to spare. The setup repair holds
# the base cells too, and sizes only, since a buffer in front of a held
# cell's pin stops it (RSZ-3006).
estimate_parasitics -placement
if {[file exists $::env(TRACKING_SPEF)]} {
    read_spef $::env(TRACKING_SPEF)
} else {
    puts "no base parasitics at $::env(TRACKING_SPEF): placement estimates for every net"
}

proc hold_base {objects} {
    set held {}
    foreach object $objects {
        if {![$object isDoNotTouch]} {
            $object setDoNotTouch 1
            lappend held $object
        }
    }
    return $held
}

proc release {held} {
    foreach object $held {
        $object setDoNotTouch 0
    }
}

set base_nets {}
foreach net [$block getNets] {
    if {[dict exists [dict get $snapshot signatures] [$net getName]] || [$net isSpecial]} {
        lappend base_nets $net
    }
}
set base_cells {}
foreach inst [$block getInsts] {
    if {[dict exists [dict get $snapshot states] [$inst getName]]} {
        lappend base_cells $inst
    }
}
set held_nets [hold_base $base_nets]
puts "held for the repairs: [llength $held_nets] base nets"

apply_dont_use CLOCK_REPAIR_DONT_USE
repair_slew_and_load -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)

set held_cells [hold_base $base_cells]
if {[catch {repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_NS) -skip_buffering -skip_gate_cloning \
                 -skip_buffer_removal -max_utilization $::env(CLOCK_MAX_UTILIZATION)} message]} {
    puts "setup repair of the added logic stopped: $message"
}
release $held_cells

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_NS) -max_utilization $::env(CLOCK_MAX_UTILIZATION)
release $held_nets
set added [new_instances $snapshot]
puts "cells of the added logic after the repairs: [llength $added]"

# ------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------

# The walker and fetch region's boxes, the only place where base cells may
# move to make room
set region_boxes {}
foreach region [$block getRegions] {
    if {[$region getName] in $::env(TRACKING_MOVABLE_REGIONS)} {
        foreach box [$region getBoundaries] {
            lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

proc inside_region {inst} {
    lassign [$inst getLocation] x y
    foreach box $::region_boxes {
        lassign $box x_min y_min x_max y_max
        if {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max} {
            return 1
        }
    }
    return 0
}

# With every base cell locked the legalizer only finds rows for the new
# cells. Should that fail, the region's data cells are freed as well; its
# clock and scan cells, taps and flops stay.
move_off_macros $added
if {[catch {legalize $snapshot} message]} {
    puts "legalization with every base cell locked failed: $message"
    set locked {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists [dict get $snapshot states] [$inst getName]]
            && !([inside_region $inst] && ![regexp {clkbuf|clkinv|dlclkp|tapvpwrvgnd|__sdf|diode} $master])} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set failed [catch {detailed_placement -max_displacement $::env(MAX_DISPLACEMENT_UM)} message]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {$failed} {
        error "legalization within the walker and fetch region failed: $message"
    }
}
check_placement -verbose

# ------------------------------------------------------------------
# Incremental routing
# ------------------------------------------------------------------

# As in the repair rounds (route_changed, flow/eco_common.tcl)
set rerouted [route_changed $snapshot $routed tracking]

# ------------------------------------------------------------------
# Slew and load of the rerouted nets on their own extraction
# ------------------------------------------------------------------

# The repairs above judge the new nets on placement estimates. In run 46
# the routed ECO had 52 slew misses at ss more than its base, every one on
# a net that the edit made or gave loads to. The routed database is
# extracted as the repair rounds extract it (flow/eco_extract.tcl, the
# kit's max rules for ss) and its rerouted nets are repaired again on those
# parasitics: a new cell may be resized and a rerouted net buffered, while
# base cells, clock, reset and scan enable nets and every other net stay as
# they are. The nets that this repair changes are routed once more.
proc tree_net {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK GATE RESET_B SET_B SCE}} {
            return 1
        }
    }
    return 0
}

proc restore_masters {masters} {
    set restored {}
    dict for {name master} $masters {
        set inst [$::block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] getName] ne [$master getName]} {
            $inst swapMaster $master
            lappend restored $inst
        }
    }
    return $restored
}

proc repair_on_extraction {snapshot rerouted label} {
    set odb $::env(BUILD_DIR)/${label}.odb
    set spef $::env(BUILD_DIR)/${label}.spef
    write_db $odb
    set ::env(ECO_INPUT) $odb
    set ::env(ECO_RULES) max
    set ::env(ECO_SPEF) $spef
    if {[catch {exec openroad -no_init -no_splash -exit flow/eco_extract.tcl > $::report_dir/${label}_extract.log 2>@1} message]} {
        error "extraction for $label failed: $message"
    }
    file delete $odb
    read_spef $spef
    report_figures ${label}_before

    set free {}
    foreach name $rerouted {
        set net [$::block findNet $name]
        if {$net ne "NULL" && ![tree_net $net]} {
            dict set free $name 1
        }
    }
    set states [dict get $snapshot states]
    set held {}
    foreach net [$::block getNets] {
        if {![dict exists $free [$net getName]]} {
            lappend held $net
        }
    }
    # Base cells are not held in the first pass, since a held load stops
    # the buffering of its net (RSZ-3006, runs 51 and 52)
    set masters {}
    foreach inst [$::block getInsts] {
        if {[dict exists $states [$inst getName]]} {
            dict set masters [$inst getName] [$inst getMaster]
        }
    }
    set held [hold_base $held]
    puts "$label: [dict size $free] rerouted nets free for the repair"
    set before [take_snapshot]
    if {[catch {repair_slew_and_load -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)} message]} {
        puts "$label: repair stopped: $message"
    }
    release $held
    # A base cell that the repair resizes gets its own master back, and its
    # nets are repaired once more with it held, so that buffers stand in for
    # the size (run 53 left 4 slew misses of the ECO's own on such nets,
    # u_walker.cell_63/Y among them). A held load can stop that pass
    # (RSZ-3006); what it leaves is reported by sign-off.
    set restored [restore_masters $masters]
    puts "$label: [llength $restored] base cells given their own master back"
    if {[llength $restored]} {
        set held [hold_base $held]
        set held_sized [hold_base $restored]
        if {[catch {repair_slew_and_load -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)} message]} {
            puts "$label: second repair stopped: $message"
        }
        release $held_sized
        release $held
        puts "$label: [llength [restore_masters $masters]] more base cells given their own master back"
    }
    set changed [changed_nets $before]
    puts "$label: [llength [new_instances $before]] cells added, [llength $changed] nets changed"
    if {![llength $changed]} {
        return {}
    }
    set routed {}
    foreach net [signal_nets] {
        if {[$net getWire] ne "NULL"} {
            dict set routed [$net getName] 1
        }
    }
    move_off_macros [new_instances $before]
    legalize $before
    return [route_changed $before $routed $label]
}

set rerouted [lsort -unique [concat $rerouted [repair_on_extraction $snapshot $rerouted tracking_extracted]]]

# Antenna violations that the base did not have get diodes and a route of
# those nets alone, for a few rounds. They are found on the rerouted nets
# and on neighbours whose wires the detailed router changed. The base's own
# violations stay as they were.
for {set round 1} {$round <= $::env(TRACKING_ANTENNA_ROUNDS)} {incr round} {
    set violations [antenna_violations $report_dir/tracking_antennas_$round.rpt]
    set own {}
    dict for {net pins} $violations {
        if {![dict exists $base_violations $net]} {
            dict set own $net $pins
        }
    }
    puts "antenna round $round: [dict size $own] nets beside the base's own [dict size $base_violations]"
    if {![dict size $own]} {
        break
    }
    set routed {}
    foreach net [signal_nets] {
        if {[$net getWire] ne "NULL"} {
            dict set routed [$net getName] 1
        }
    }
    set diode_snapshot [take_snapshot]
    add_antenna_diodes $own
    legalize $diode_snapshot
    set rerouted [lsort -unique [concat $rerouted [route_changed $diode_snapshot $routed tracking_antennas_$round]]]
}

check_routed $report_dir/tracking_final_antennas.rpt

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set states [dict get $snapshot states]
set added {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $states $name]} {
        lappend added $inst
    } elseif {[dict get $states $name] ne [instance_state $inst]} {
        lappend moved $inst
    }
}

set stream [open $report_dir/tracking.rpt w]
puts $stream "# tracking ECO on $::env(TRACKING_BASE)"
puts $stream [format "%-24s %6d" cells_added [llength $added]]
puts $stream [format "%-24s %6d" cells_moved [llength $moved]]
puts $stream [format "%-24s %6d" nets_rerouted [llength $rerouted]]
puts $stream "\n# cells added"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $added] {
    lassign [$inst getLocation] x y
    puts $stream [format "%-44s %-32s %9.2f %9.2f  %s" [$inst getName] [[$inst getMaster] getName] \
                      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
                      [expr {[inside_region $inst] ? "walker and fetch region" : "-"}]]
}
puts $stream "\n# cells moved"
foreach inst $moved {
    puts $stream [format "%-44s %s" [$inst getName] [expr {[inside_region $inst] ? "walker and fetch region" : "outside the region"}]]
}
puts $stream "\n# nets rerouted"
foreach net [lsort $rerouted] {
    puts $stream $net
}
close $stream
puts "tracking ECO: [llength $added] cells added, [llength $moved] cells moved, [llength $rerouted] nets rerouted"

report_design_area
finish_stage $::env(TRACKING_OUTPUT)
