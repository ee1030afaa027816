# ------------------------------------------------------------------
# eco_common.tcl
# Views, corners and routing settings of the ECO rounds on the routed txc
# ------------------------------------------------------------------

source flow/common.tcl

# Each round judges three corners, since the clock slew limit holds at tt
# and the slew, load and setup limits at ss: every corner reads its own
# copy of the SRAM view (the typical view, whose library name serves tt).
proc read_eco_corners {} {
    define_corners {*}$::env(ECO_CORNERS)
    foreach corner $::env(ECO_CORNERS) {
        read_liberty -corner $corner $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
        foreach sram $::env(SRAM_MASTERS) {
            set view $::env(VIEWS_DIR)/${sram}_$corner.lib
            if {![file exists $view]} {
                set view $::env(VIEWS_DIR)/$sram.lib
            }
            read_liberty -corner $corner $view
        }
    }
}

proc open_eco_round {odb} {
    read_db $odb
    read_eco_corners
    set ::clock_tree_built 1
    read_constraints $::env(SDC_FILE)
    set_layers
    free_test_inputs
    set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
    foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    uplevel #0 {
        set congestion_options [list -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS)]
        source flow/route_common.tcl
        set diode_prefix eco_$::env(ECO_ROUND)_diode
    }
}

# The guides of the routed nets that a round left as they were, kept
# across a global route of every net and put back after it, so that those
# nets are routed again along the paths that their extracted wires took
proc save_guides {nets} {
    set saved {}
    foreach net $nets {
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] \
                                [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        lappend saved $net $guides
    }
    return $saved
}

proc restore_guides {saved} {
    set count 0
    foreach {net guides} $saved {
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        foreach guide $guides {
            lassign $guide layer via_layer x_min y_min x_max y_max congested jumper to_term
            set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_min $y_min $x_max $y_max] $congested]
            $restored setIsJumper $jumper
            $restored setIsConnectedToTerm $to_term
        }
        incr count
    }
    puts "guides restored on $count unchanged nets"
}

# A detailed route beside kept wires can stop on a pin that has no access
# point (DRT-1231), on a net that the round did not touch. That cell's
# nets lose their wires and the route runs again, up to the given number
# of attempts; the caller then routes every net again.
proc route_with_retries {options log tries} {
    for {set attempt 1} {$attempt <= $tries} {incr attempt} {
        if {![catch {detailed_route {*}$options} message]} {
            return 1
        }
        set pin ""
        set stream [open $log]
        foreach line [split [read $stream] \n] {
            regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin
        }
        close $stream
        if {$pin eq ""} {
            error "detailed_route: $message"
        }
        set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {$inst eq "NULL"} {
            error "detailed_route: $message on $pin, whose cell was not found"
        }
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr count
            }
        }
        puts "detailed route attempt $attempt stopped on $pin, wires destroyed on $count nets of [$inst getName]"
    }
    return 0
}

proc destroy_signal_wires {} {
    foreach net [signal_nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# An antenna report's pin on its net, found among the net's pins by name,
# or an empty string
proc net_pin {net pin_name} {
    set name [string map {\\ {}} $pin_name]
    foreach iterm [$net getITerms] {
        if {[string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] eq $name} {
            return $iterm
        }
    }
    return ""
}

# Diodes beside every violating pin of an antenna report. A net or pin
# that the report names and the database lacks is listed and counted.
proc add_antenna_diodes {violations} {
    global block diode_master diode_count diode_prefix
    set missing 0
    dict for {net_name pin_names} $violations {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            puts "antenna net not found: $net_name"
            incr missing
            continue
        }
        foreach pin_name $pin_names {
            set iterm [net_pin $net $pin_name]
            if {$iterm eq ""} {
                puts "antenna pin not found: $pin_name on $net_name"
                incr missing
                continue
            }
            set box [$iterm getBBox]
            set added {}
            for {set count 0} {$count < $::env(ECO_ANTENNA_DIODES)} {incr count} {
                incr diode_count
                set diode [odb::dbInst_create $block $diode_master ${diode_prefix}_$diode_count]
                $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
                $diode setPlacementStatus PLACED
                [$diode findITerm DIODE] connect $net
                lappend added $diode
            }
            move_off_macros $added
        }
    }
    puts "antenna nets given diodes: [dict size $violations], names not found: $missing"
}
