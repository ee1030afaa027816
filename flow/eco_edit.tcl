# ------------------------------------------------------------------
# eco_edit.tcl
# First step of an ECO round on the routed txc: clock leaves and copies
# of far macro clock drivers, placed by geometry ahead of the round's
# extraction
# ------------------------------------------------------------------

source flow/eco_common.tcl

open_eco_round $::env(ECO_INPUT) edit
set round $::env(ECO_ROUND)

set snapshot [take_snapshot]

# ------------------------------------------------------------------
# Clock leaves
# ------------------------------------------------------------------

# A local tree's leaf whose registers spread far drives a long wire, and
# the last registers on it see a slow clock edge and a late arrival (run
# 14: glyph bank 0's capture registers over 617 um, 188.9 ps at tt, and
# the latest clock pin at ss). The sinks of such a leaf are cut in two
# along its longer side, and the half away from the buffer gets a copy of
# it, on the same input, at its own centroid.
proc leaf_sinks {net} {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$master getName] eq $::env(DIODE_CELL)} {
            continue
        } elseif {[string match *clkbuf* [$master getName]] || [string match *clkinv* [$master getName]]
                  || [string match *dlclkp* [$master getName]]} {
            return {}
        } else {
            lappend sinks $iterm
        }
    }
    if {$driver eq "" || ![string match *clkbuf* [[$driver getMaster] getName]]} {
        return {}
    }
    return [list $driver $sinks]
}

proc pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaf_limit [expr {$::env(ECO_CLOCK_LEAF_UM) * $dbu}]
set split 0
foreach net [signal_nets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaf [leaf_sinks $net]
    if {![llength $leaf]} {
        continue
    }
    lassign $leaf driver sinks
    if {[llength $sinks] < 6} {
        continue
    }
    set points {}
    foreach iterm $sinks {
        lappend points [pin_point $iterm]
    }
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {$width + $height <= $leaf_limit} {
        continue
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set order [lsort -integer -indices [lmap point $points {lindex $point $axis}]]
    set half [expr {[llength $order] / 2}]
    set low  [lrange $order 0 [expr {$half - 1}]]
    set high [lrange $order $half end]
    lassign [$driver getLocation] driver_x driver_y
    set driver_at [expr {$axis == 0 ? $driver_x : $driver_y}]
    set low_mean 0
    foreach index $low {
        incr low_mean [lindex $points $index $axis]
    }
    set low_mean [expr {$low_mean / [llength $low]}]
    set high_mean 0
    foreach index $high {
        incr high_mean [lindex $points $index $axis]
    }
    set high_mean [expr {$high_mean / [llength $high]}]
    set moved [expr {abs($driver_at - $low_mean) > abs($driver_at - $high_mean) ? $low : $high}]
    set sum_x 0
    set sum_y 0
    foreach index $moved {
        lassign [lindex $points $index] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $moved]}]
    set y [expr {$sum_y / [llength $moved]}]
    incr split
    set name eco_${round}_clock_leaf_$split
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    set copy_net [odb::dbNet_create $block ${name}_out]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm X] connect $copy_net
    foreach index $moved {
        set iterm [lindex $sinks $index]
        $iterm disconnect
        $iterm connect $copy_net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    move_off_macros [list $copy]
    puts "clock leaf $split: [$net getName], [llength $sinks] sinks over [expr {($width + $height) / $dbu}] um, [llength $moved] to $name ([[$driver getMaster] getName])"
}
puts "clock leaves split: $split"

# ------------------------------------------------------------------
# Far macro clock pins
# ------------------------------------------------------------------

# Each line bank's clock gate drives both clock pins of its SRAM, at
# opposite corners of the macro, and the registers of its bank on the
# same net (run 14: 1.14 ns of slew at ss on line bank 2's clk1). A
# buffer behind the gate delayed the macro pins by up to 0.7 ns at ss and
# broke the skew limit, so a far macro clock pin gets a copy of its
# driver, the gate itself, on the same inputs, in the row nearest the
# pin: the copy's output switches with the gate's. The repair stage gave
# the local trees' buffers their copies; a copy made here serves any
# clock driver that is still far.
set clone_distance [expr {$::env(ECO_CLOCK_SPLIT_UM) * $dbu}]
set cloned 0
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
                set driver $other
            } elseif {[[[$other getInst] getMaster] getName] ne $::env(DIODE_CELL)} {
                incr loads
            }
        }
        if {$driver eq "" || $loads < 2} {
            continue
        }
        set gate [$driver getInst]
        set master [$gate getMaster]
        if {![string match *clkbuf* [$master getName]] && ![string match *dlclkp* [$master getName]]} {
            continue
        }
        lassign [pin_point $iterm] pin_x pin_y
        lassign [pin_point $driver] driver_x driver_y
        if {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) <= $clone_distance} {
            continue
        }
        incr cloned
        set name eco_${round}_clock_copy_$cloned
        set copy [odb::dbInst_create $block $master $name]
        set copy_net [odb::dbNet_create $block ${name}_out]
        $copy_net setSigType CLOCK
        foreach input [$gate getITerms] {
            set mterm [$input getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$input getNet] eq "NULL"} {
                continue
            }
            if {[$input isOutputSignal]} {
                [$copy findITerm [$mterm getName]] connect $copy_net
            } else {
                [$copy findITerm [$mterm getName]] connect [$input getNet]
            }
        }
        $iterm disconnect
        $iterm connect $copy_net
        $copy setLocation {*}[off_macro_point $macro $pin_x $pin_y [$master getWidth]]
        $copy setPlacementStatus PLACED
        set pin_name [string map {\\ {}} "[$macro getName]/[[$iterm getMTerm] getName]"]
        puts "clock copy $cloned: $pin_name, [expr {(abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / $dbu}] um from [$gate getName] ([$master getName])"
    }
}
puts "macro clock pins given a copy of their driver: $cloned"

# ------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------

# The changed nets lose their wires, so that the round's extraction leaves
# them to placement estimates, and the repair step routes them
global_connect
legalize $snapshot
check_placement -verbose
destroy_changed_wires $snapshot
finish_stage $::env(ECO_OUTPUT)
