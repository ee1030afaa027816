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
set diode_prefix route_diode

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
# can lie on an SRAM. Such a cell is first moved to the nearest row around
# the macro, within the legalizer's reach.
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

# The nearest row location around a macro for a cell of the given width at
# a point on the macro
proc off_macro_point {macro x y width} {
    global row_height
    set box [$macro getBBox]
    set choices [list [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $width}] $y] \
                      [expr {[$box xMax] - $x}] [list [$box xMax] $y] \
                      [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $row_height}]] \
                      [expr {[$box yMax] - $y}] [list $x [$box yMax]]]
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
# resolves. The global router counts the wires of routed nets as
# obstructions and routes only the nets without wires: on run 35's routed
# database it routed no net and gave met1 618,840 tracks' worth of
# resource against 825,693 with the wires taken out, and in run 38's round
# the changed nets, routed round the kept wires, detoured (567 congested
# places; config_style_color[398] from 113 to 2,309 um). Without the route
# stage's adjustments (run 41) 96 nets still detoured, the style table's
# outputs among them (style_color[55] from 100 to 2,555 um), round gcells
# whose tracks the kept wires' short pieces filled. So every wire is
# detached from its net for the global route and attached again after it:
# the changed nets get guides from the same route of every net that the
# route stage makes, and the kept nets keep their wires.
proc route_globally {label} {
    set held {}
    foreach net [signal_nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $wire detach
            lappend held $wire $net
        }
    }
    global_route -congestion_report_file $::report_dir/route_${label}_congestion.rpt \
        -allow_congestion {*}$::congestion_options
    foreach {wire net} $held {
        $wire attach $net
    }
    puts "$label: wires of [expr {[llength $held] / 2}] nets held through the global route"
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
        set file $::report_dir/route_${label}_limits_$corner.rpt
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

# ------------------------------------------------------------------
# Repeaters beside the SRAM input pins
# ------------------------------------------------------------------

# Every SRAM input pin whose driver stands farther than SRAM_PIN_REACH_UM
# from it gets a repeater of its own in the row nearest the pin, so that
# the wire into the macro is a few microns long. In run 57 the write and
# address nets came to the pins from repeaters far off (bank 0's din0[6]
# from 450 um, round the macro's side), and sign-off read 114 pins over
# the SDC's 0.50 ns at ss, 0.857 ns at worst, on wires whose pin load is
# only 6.9 fF: the slew was the wire's. The nets up to the repeaters are
# ordinary nets, which the route stage's repair judges on global routes.
# Clock pins and pins tied to a constant keep their nets.
proc sram_pin_repeaters {} {
    global block dbu
    set master [[ord::get_db] findMaster $::env(SRAM_PIN_REPEATER)]
    if {$master eq "NULL"} {
        error "SRAM pin repeaters: no master $::env(SRAM_PIN_REPEATER)"
    }
    set reach [expr {$::env(SRAM_PIN_REACH_UM) * $dbu}]
    set count 0
    set near 0
    set added {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::env(SRAM_MASTERS)} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [string match clk* [[$iterm getMTerm] getName]]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver $other
                }
            }
            if {$driver eq "" || [[$driver getInst] getMaster] eq [[ord::get_db] findMaster $::env(TIE_CELL)]} {
                continue
            }
            lassign [$iterm getAvgXY] found px py
            lassign [$driver getAvgXY] found dx dy
            if {abs($px - $dx) + abs($py - $dy) <= $reach} {
                incr near
                continue
            }
            incr count
            set name sram_pin_repeater_$count
            set repeater [odb::dbInst_create $block $master $name]
            set out [odb::dbNet_create $block ${name}_net]
            if {$repeater eq "NULL" || $out eq "NULL"} {
                error "SRAM pin repeaters: $name could not be made"
            }
            $iterm disconnect
            $iterm connect $out
            [$repeater findITerm A] connect $net
            [$repeater findITerm X] connect $out
            $repeater setLocation $px $py
            $repeater setPlacementStatus PLACED
            lappend added $repeater
        }
    }
    move_off_macros $added
    puts "SRAM pin repeaters: $count added, $near pins with a driver within $::env(SRAM_PIN_REACH_UM) um"
    return $added
}
