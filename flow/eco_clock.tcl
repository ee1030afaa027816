# ------------------------------------------------------------------
# eco_clock.tcl
# Clock balance of an ECO round on the extraction of the routed txc
# ------------------------------------------------------------------

# The tree stage balances the leaves on a global route of the placement,
# and the extraction of the detailed route does not keep that balance.
# On run 70's databases at ss, each leaf net's arrival moved from the tree
# stage's global route to the extraction of its detailed route by -0.41 ns
# on average, but by -0.72 to +0.05 ns from leaf to leaf: the core clock
# went from 0.455 ns of skew to 0.720 ns and the AXI clock from 0.287 ns to
# 0.667 ns, while the two ECO rounds after it moved them by 0.025 ns at
# most. So each round lifts the early leaves again on the extraction that
# it reads: a leaf whose earliest sink arrives more than ECO_CLOCK_WINDOW_NS
# ahead of the latest sink of its clock at the slow corner gets pads ahead
# of it, counted at CLOCK_PAD_STAGE_NS, an upper bound of a pad's delay,
# and never more than would take its latest sink past the latest of all.
# The round's route then takes the pads' nets and the nets that they cut,
# and the next round, or sign-off, reads the result.

# Every register clock pin and macro clock pin of each clock, with its
# arrival at the slowest corner loaded: a dict of clock to {arrival iterm}
proc clock_sink_arrivals {} {
    set arrivals {}
    # A macro clock pin is both a register clock pin and a macro's
    foreach pin [lsort -unique [clock_sink_pins]] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            error "clock balance: [get_full_name $pin] has no clock arrival"
        }
        foreach clock [get_property $pin clocks] {
            dict lappend arrivals [get_name $clock] [list $arrival [sta::sta_to_db_pin $pin]]
        }
    }
    return $arrivals
}

# The input ahead of which a leaf net is padded: the input of its driver
# when the net drives sinks only and its driver is a clock buffer or gate,
# or else the sinks themselves
proc leaf_inputs {net sinks} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    set driver [$net getFirstOutput]
    if {$loads == [llength $sinks] && $driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *clkbuf* $master]} {
            return [list [$inst findITerm A]]
        } elseif {[string match $::env(CLOCK_GATE_CELLS) $master]} {
            return [list [$inst findITerm CLK]]
        }
    }
    return $sinks
}

# count pads in series ahead of the inputs, which share one net. A pad
# ahead of one input stands at it (at the centre of a macro pin) and is a
# CLOCK_PAD_CELL. Pads ahead of several sinks stand at their centre, and
# the last of them, which drives the sinks, is a copy of the net's driver
# (the largest tree buffer if a gate drives it):
# in run 71 a clkbuf_4 pad driving the 12 registers of a FIFO entry's leaf
# gave their clock pins 252.51 ps of slew at tt, against 150 ps.
proc eco_pad_inputs {iterms count prefix} {
    set first [lindex $iterms 0]
    set net [$first getNet]
    set pad_master [[ord::get_db] findMaster $::env(CLOCK_PAD_CELL)]
    set last_master $pad_master
    if {[llength $iterms] > 1} {
        set x 0
        set y 0
        foreach iterm $iterms {
            lassign [[$iterm getInst] getLocation] point_x point_y
            incr x $point_x
            incr y $point_y
        }
        set x [expr {$x / [llength $iterms]}]
        set y [expr {$y / [llength $iterms]}]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match *clkbuf* [[[$driver getInst] getMaster] getName]]} {
            set last_master [[$driver getInst] getMaster]
        } else {
            set last_master [[ord::get_db] findMaster [lindex $::env(CLOCK_TREE_BUFFERS) end]]
        }
    } elseif {[[[$first getInst] getMaster] isBlock]} {
        set box [$first getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
        lassign [[$first getInst] getLocation] x y
    }
    set pads {}
    for {set stage 0} {$stage < $count} {incr stage} {
        set master [expr {$stage == $count - 1 ? $last_master : $pad_master}]
        set pad [odb::dbInst_create $::block $master ${prefix}_[incr ::eco_pad_count]]
        if {$pad eq "NULL"} {
            error "clock balance: pad ${prefix}_$::eco_pad_count could not be made"
        }
        $pad setLocation $x $y
        $pad setPlacementStatus PLACED
        [$pad findITerm A] connect $net
        set net [odb::dbNet_create $::block ${prefix}_${::eco_pad_count}_out]
        $net setSigType CLOCK
        [$pad findITerm X] connect $net
        lappend pads $pad
    }
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    return $pads
}

# The sinks of each leaf net of a clock's entries from clock_sink_arrivals,
# and their earliest and latest arrival: two dicts by net name
proc leaf_ranges {entries} {
    set sinks_of {}
    set range_of {}
    foreach entry $entries {
        lassign $entry arrival iterm
        set name [[$iterm getNet] getName]
        dict lappend sinks_of $name $iterm
        if {[dict exists $range_of $name]} {
            lassign [dict get $range_of $name] low high
            dict set range_of $name [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
        } else {
            dict set range_of $name [list $arrival $arrival]
        }
    }
    return [list $sinks_of $range_of]
}

# One lift of every clock's early leaves at a stage delay; returns a dict
# of leaf net name to {earliest arrival, pads, sinks}
proc lift_clock_leaves {window stage prefix} {
    set lifted {}
    dict for {clock entries} [clock_sink_arrivals] {
        set arrivals [lmap entry $entries {lindex $entry 0}]
        set latest [tcl::mathfunc::max {*}$arrivals]
        set earliest [tcl::mathfunc::min {*}$arrivals]
        lassign [leaf_ranges $entries] sinks_of range_of
        set leaves 0
        set added 0
        dict for {name sinks} $sinks_of {
            lassign [dict get $range_of $name] low high
            set count [expr {min(int(ceil(($latest - $window - $low) / $stage)), int(floor(($latest - $high) / $stage)))}]
            if {$count <= 0} continue
            eco_pad_inputs [leaf_inputs [$::block findNet $name] $sinks] $count $prefix
            dict set lifted $name [list $low $count $sinks]
            incr leaves
            incr added $count
        }
        puts [format "clock balance: %s %.3f to %.3f ns, skew %.3f ns, %d leaves lifted by %d pads of %.3f ns toward %.3f ns of the latest" \
                  $clock $earliest $latest [expr {$latest - $earliest}] $leaves $added $stage $window]
    }
    return $lifted
}

# Lifts the early leaves of every clock twice, as the tree stage does: the
# first lift counts at the configured stage delay, an upper bound, and
# stops short; the second counts at the delay that the first one gained
# on the leaves that it lifted. Pads are named from prefix.
proc balance_clock_leaves {window prefix} {
    set ::eco_pad_count 0
    set lifted [lift_clock_leaves $window $::env(CLOCK_PAD_STAGE_NS) $prefix]
    if {![dict size $lifted]} {
        return
    }
    set gain 0.0
    set pads 0
    dict for {name record} $lifted {
        lassign $record low count sinks
        set now [tcl::mathfunc::min {*}[lmap iterm $sinks {
            get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise}]]
        set gain [expr {$gain + $now - $low}]
        incr pads $count
    }
    set stage [expr {$gain / $pads}]
    if {$stage <= 0.05} {
        error [format "clock balance: the pads gained %.3f ns each" $stage]
    }
    lift_clock_leaves $window $stage $prefix
    puts [format "clock balance: %d pads, %.3f ns each in the first lift" $::eco_pad_count $stage]
}
