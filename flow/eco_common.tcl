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

proc open_eco_round {odb step} {
    read_db $odb
    read_eco_corners
    set ::clock_tree_built 1
    read_constraints $::env(SDC_FILE)
    set_layers
    free_test_inputs
    set_padding
    foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    # The crossings between clk_core and clk_axi share no clock cells, and
    # their hold slack moved by up to 86 ps between the round's repair and
    # sign-off in run 38 (flow/route.mk): they are repaired with more
    # margin than the rest
    set crossing [expr {$::env(ECO_CROSSING_HOLD_UNCERTAINTY_NS)}]
    set_clock_uncertainty -hold $crossing -from [get_clocks clk_core] -to [get_clocks clk_axi]
    set_clock_uncertainty -hold $crossing -from [get_clocks clk_axi] -to [get_clocks clk_core]
    uplevel #0 {
        set congestion_options [list -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS)]
        source flow/route_common.tcl
    }
    # Each step names its diodes apart, since the count restarts in each
    # session (a repeated name made no instance)
    set ::diode_prefix eco_$::env(ECO_ROUND)_${step}_diode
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
                if {$diode eq "NULL"} {
                    error "diode ${diode_prefix}_$diode_count could not be made"
                }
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

# The changed nets lose their wires, every net is routed globally, the
# unchanged nets get their former guides back, and the detailed router adds
# the missing wires. Returns the names of the changed nets.
proc route_changed {snapshot routed label} {
    global_connect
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
    puts "$label: [dict size $changed] changed nets, [llength $kept] routed nets kept"
    set saved [save_guides $kept]
    destroy_changed_wires $snapshot
    route_globally $label
    restore_guides $saved
    detailed_route -output_drc $::report_dir/${label}_drc.rpt -drc_report_iter_step 10 -verbose 1 \
        -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS)
    return [dict keys $changed]
}
