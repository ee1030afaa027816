# ------------------------------------------------------------------
# route_common.tcl
# Change tracking, legalization and antennas of routed repairs
# ------------------------------------------------------------------

set block      [ord::get_db_block]
set dbu        [$block getDefUnits]
set core       [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

set diode_master [[ord::get_db] findMaster $::env(DIODE_CELL)]
set diode_count  0
set diode_prefix route_repair_diode

# ------------------------------------------------------------------
# Change tracking
# ------------------------------------------------------------------

proc instance_state {inst} {
    return "[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
}

proc net_signature {net states} {
    set pins {}
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        lappend pins "$name/[[$iterm getMTerm] getName] [dict get $states $name]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc signal_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

proc take_snapshot {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [instance_state $inst]
    }
    set signatures {}
    foreach net [signal_nets] {
        dict set signatures [$net getName] [net_signature $net $states]
    }
    return [dict create states $states signatures $signatures]
}

# The detailed router keeps the wires of every net that has some, so a
# net whose pins changed or moved loses its wires and is routed again
# from its new guides
proc changed_nets {snapshot} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [instance_state $inst]
    }
    set old [dict get $snapshot signatures]
    set changed {}
    foreach net [signal_nets] {
        set name [$net getName]
        if {![dict exists $old $name] || [dict get $old $name] ne [net_signature $net $states]} {
            lappend changed $net
        }
    }
    return $changed
}

proc destroy_changed_wires {snapshot} {
    set count 0
    foreach net [changed_nets $snapshot] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    puts "wires destroyed on $count changed nets"
}

# Only new and resized cells move: the cells left as they were are locked
# around the legalization, so that their nets keep their wires
proc legalize {snapshot} {
    set states [dict get $snapshot states]
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $states $name]
            && [dict get $states $name] eq [instance_state $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set failed [catch {detailed_placement -max_displacement $::env(MAX_DISPLACEMENT_UM)} message]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {$failed} {
        error $message
    }
}

# Repair buffers and diodes are put on their Steiner points or pins, which
# can lie on an SRAM. The macros sit flush with the core's long edges, so
# such a cell is first moved to the nearest row beside or below the macro,
# within the legalizer's reach.
proc move_off_macros {insts} {
    global macros
    set moved 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        foreach macro $macros {
            set box [$macro getBBox]
            if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} {
                continue
            }
            $inst setLocation {*}[off_macro_point $macro $x $y [[$inst getMaster] getWidth]]
            incr moved
            break
        }
    }
    puts "cells moved off the macros: $moved"
}

# The nearest row location beside or below a macro (above it for the
# south row) for a cell of the given width at a point on the macro
proc off_macro_point {macro x y width} {
    global core row_height
    set box [$macro getBBox]
    set choices [list [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $width}] $y] \
                      [expr {[$box xMax] - $x}] [list [$box xMax] $y]]
    if {[$box yMax] >= [$core yMax]} {
        lappend choices [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $row_height}]]
    } else {
        lappend choices [expr {[$box yMax] - $y}] [list $x [$box yMax]]
    }
    return [lindex [lsort -integer -stride 2 -index 0 $choices] 1]
}

proc new_instances {snapshot} {
    set states [dict get $snapshot states]
    set insts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $states [$inst getName]]} {
            lappend insts $inst
        }
    }
    return $insts
}

# The incremental global router left 995 changed nets without guides, so
# every net is routed globally again. The route may overflow a little
# where the write buses run along the macros, which detailed routing
# resolves.
proc route_globally {label} {
    global_route -congestion_report_file $::report_dir/route_repair_${label}_congestion.rpt \
        -allow_congestion {*}$::congestion_options
}

# The checks after a detailed route: supplies joined, every net routed,
# the placement legal, and the antenna violations counted
proc check_routed {antenna_report} {
    global_connect
    if {![design_is_routed -verbose]} {
        error "design has unrouted nets"
    }
    check_placement -verbose
    puts "antenna violations: [check_antennas -report_file $antenna_report]"
}

proc report_figures {label} {
    puts "figures $label"
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
    foreach corner [list $::slow_corner $::fast_corner] {
        set file $::report_dir/route_repair_${label}_limits_$corner.rpt
        report_check_types -max_slew -max_capacitance -violators -corner $corner > $file
        set slew 0
        set capacitance 0
        set kind ""
        set stream [open $file]
        while {[gets $stream line] >= 0} {
            if {[string match "max slew*" $line]} {
                set kind slew
            } elseif {[string match "max capacitance*" $line]} {
                set kind capacitance
            } elseif {[string match "*VIOLATED*" $line] && $kind ne ""} {
                incr $kind
            }
        }
        close $stream
        puts "limits $label $corner: $slew slew violators, $capacitance capacitance violators"
    }
}

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

proc antenna_violations {file} {
    check_antennas -report_file $file
    set violations {}
    set net ""
    set pin ""
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> net]} {
            continue
        }
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
            continue
        }
        if {[string match "*VIOLATED*" $line]
            && (![dict exists $violations $net] || $pin ni [dict get $violations $net])} {
            dict lappend violations $net $pin
        }
    }
    close $stream
    return $violations
}

proc net_diodes {net} {
    set diodes {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $::env(DIODE_CELL)} {
            lappend diodes [$iterm getInst]
        }
    }
    return $diodes
}

# repair_antennas legalizes its own diodes and stops (DPL-0036) when a
# violating pin lies on an SRAM edge that is flush with the core edge, far
# from any row, and it skips every net that already has diodes
# (GRT-0243). Those nets get their diodes here, beside the pin or, on a
# macro, beside the macro. Diodes are only added before repair_antennas:
# it crashed on a net whose diodes had just been removed.
proc prepare_antenna_nets {violations} {
    global block diode_master diode_count diode_prefix
    set served 0
    dict for {net_name pin_names} $violations {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            puts "antenna net $net_name not found"
            continue
        }
        set iterms {}
        set on_macro 0
        foreach pin_name $pin_names {
            set iterm [$block findITerm $pin_name]
            if {$iterm ne "NULL"} {
                lappend iterms $iterm
                set on_macro [expr {$on_macro || [[[$iterm getInst] getMaster] isBlock]}]
            }
        }
        if {!$on_macro && ![llength [net_diodes $net]]} {
            continue
        }
        incr served
        foreach iterm $iterms {
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set added {}
            for {set count 0} {$count < $::env(ECO_PIN_DIODES)} {incr count} {
                incr diode_count
                set diode [odb::dbInst_create $block $diode_master ${diode_prefix}_$diode_count]
                $diode setLocation $x $y
                $diode setPlacementStatus PLACED
                [$diode findITerm DIODE] connect $net
                lappend added $diode
            }
            move_off_macros $added
        }
        puts "antenna net $net_name: diodes beside [llength $iterms] pins, on a macro $on_macro"
    }
    puts "antenna nets given diodes ahead of repair_antennas: $served"
}
