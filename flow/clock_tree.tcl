# ------------------------------------------------------------------
# clock_tree.tcl
# Clock trunks, local trees and timing repair of txc
# ------------------------------------------------------------------

source flow/common.tcl

read_db $build_dir/scan_stitch.odb
read_corners
apply_dont_use
read_constraints $::env(SDC_FILE)
set_layers

set_padding

# Design repair drops its buffers beside the nets that it repairs, and
# legalization packed them into the descriptor list at 101% in a 50 um
# window, where global routing overflowed. A global placement from the
# present positions spreads them before the tree, to a density below the
# placement's that leaves room in the fetch region. The region groups fence
# it, since without them 282 walker and fetch cells drifted into the gaps
# between the north banks (run 14).
# With the region groups in force the placer starts their cells from the
# region's centre (GPL-0051: 25,652 of them in run 22b), and the stage's
# wire length rose from 3.99 m to 5.19 m; without them it had moved the
# register file 2,400 um east (run 14). Without the spread (CLOCK_SPREAD=0)
# run 22b's stage still ended at 5.00 m, with setup at -2.375 ns against
# -0.297 ns, so the spread stayed on. In run 24, with the style color table
# beside its readers, the spread started 25,980 region cells from their
# regions' centres again and took the wire length from 2.52 m at detail
# place to 3.78 m, so it is off (CLOCK_SPREAD=0) and the placement goes to
# the tree as legalized.
if {$::env(CLOCK_SPREAD)} {
    make_region_groups
    global_placement -skip_initial_place -skip_io -density $::env(SPREAD_DENSITY)
    destroy_region_groups
}
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT_UM)
optimize_mirroring
check_legal_placement

# ------------------------------------------------------------------
# Scan enable and reset trees
# ------------------------------------------------------------------

# Design repair strings the scan enable and the synchronized resets
# through chains of small buffers, which reach the far flops late and
# leave recovery to repair. Their buffers are taken out and each net is
# built again as a tree: the sinks are halved along the longer side of
# their box into four groups at each level, with a buffer at the middle
# of each group, until a group has few enough pins within a small enough
# span for one buffer. A group of few pins spread wide adds no level: its
# leaf buffers hang on the net above it.
proc is_plain_buffer {inst} {
    return [regexp {__buf_[0-9]+$} [[$inst getMaster] getName]]
}

# The pins below a net, through buffers
proc buffered_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_plain_buffer $inst] && ![llength [[[$inst findITerm X] getNet] getBTerms]]} {
            lappend sinks {*}[buffered_sinks [[$inst findITerm X] getNet]]
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# The buffers below a net are destroyed; returns the pins that they drove
proc unbuffer {net} {
    set sinks {}
    set buffers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_plain_buffer $inst] && ![llength [[[$inst findITerm X] getNet] getBTerms]]} {
            lappend buffers $inst
        } else {
            lappend sinks $iterm
        }
    }
    foreach iterm $sinks {
        $iterm disconnect
    }
    foreach inst $buffers {
        set output [[$inst findITerm X] getNet]
        lappend sinks {*}[unbuffer $output]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    return $sinks
}

proc iterm_point {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    return [list $x $y]
}

# Halves a group of pins at the median along the longer side of its box
proc halve {group} {
    set xs [lmap iterm $group {lindex [iterm_point $iterm] 0}]
    set ys [lmap iterm $group {lindex [iterm_point $iterm] 1}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index 0 [lmap iterm $group {list [lindex [iterm_point $iterm] $index] $iterm}]]
    set middle [expr {[llength $sorted] / 2}]
    return [list [lmap item [lrange $sorted 0 [expr {$middle - 1}]] {lindex $item 1}] \
                 [lmap item [lrange $sorted $middle end] {lindex $item 1}]]
}

# A group fits one buffer when it has few pins and spans little
proc fits_leaf {group} {
    set xs [lmap iterm $group {lindex [iterm_point $iterm] 0}]
    set ys [lmap iterm $group {lindex [iterm_point $iterm] 1}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [expr {[llength $group] <= $::env(FANOUT_TREE_SINKS) && $span <= $::env(FANOUT_TREE_SPAN_UM) * $::micron}]
}

proc build_tree {net sinks name} {
    global block fanout_count
    if {[llength $sinks] < 2 || [fits_leaf $sinks]} {
        foreach iterm $sinks {
            $iterm connect $net
        }
        return
    }
    set halves [halve $sinks]
    foreach group [concat [halve [lindex $halves 0]] [halve [lindex $halves 1]]] {
        if {![llength $group]} continue
        set leaf [expr {[llength $group] < 2 || [fits_leaf $group]}]
        # a few pins spread wide hang their leaves on this net
        if {!$leaf && [llength $group] <= $::env(FANOUT_TREE_SINKS)} {
            build_tree $net $group $name
            continue
        }
        set master [[ord::get_db] findMaster [expr {$leaf ? $::env(FANOUT_LEAF_CELL) : $::env(FANOUT_BRANCH_CELL)}]]
        set x 0
        set y 0
        foreach iterm $group {
            lassign [iterm_point $iterm] point_x point_y
            incr x $point_x
            incr y $point_y
        }
        set buffer [odb::dbInst_create $block $master ${name}_[incr fanout_count]]
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set output [odb::dbNet_create $block ${name}_${fanout_count}_out]
        [$buffer findITerm X] connect $output
        build_tree $output $group $name
    }
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set fanout_count 0

# The scan enable tree starts below the port buffer
set roots {}
set scan_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set port_loads {}
foreach iterm [$scan_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend port_loads $iterm
    }
}
if {[llength $port_loads] == 1 && [is_plain_buffer [[lindex $port_loads 0] getInst]]} {
    set scan_net [[[[lindex $port_loads 0] getInst] findITerm X] getNet]
}
if {$::env(SCAN_ENABLE_TREE)} {
    lappend roots $scan_net scan_enable_tree
}

# A reset tree starts at the first cell ahead of the flops' reset pins that
# is not a buffer. Resets from a port or a tie keep their buffers.
set root_names [list [$scan_net getName]]
foreach inst [$block getInsts] {
    foreach pin_name {RESET_B SET_B} {
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        while 1 {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![is_plain_buffer [$driver getInst]]} break
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] eq $::env(TIE_CELL)} continue
        if {$::env(RESET_TREES) && [$net getName] ni $root_names} {
            lappend roots $net reset_tree
            lappend root_names [$net getName]
        }
    }
}

foreach {net label} $roots {
    set count [llength [buffered_sinks $net]]
    if {$count <= $::env(FANOUT_TREE_SINKS)} continue
    build_tree $net [unbuffer $net] $label
    puts "fanout tree: [$net getName], $count sinks, $fanout_count buffers so far"
}
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT_UM)
check_legal_placement

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set core_low  [expr {[$core xMin] / double($micron)}]
set core_high [expr {[$core xMax] / double($micron)}]
set core_mid_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $micron}]

set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set stage_um     $::env(CLOCK_STAGE_UM)

# ------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------

# A trunk buffer centred on (x, y) in microns, driven by input_net; returns
# the net that it drives
proc trunk_buffer {name input_net x y} {
    set inst [odb::dbInst_create $::block $::trunk_master $name]
    set left [expr {round($x * $::micron) - [$::trunk_master getWidth] / 2}]
    $inst setLocation $left [expr {round($y * $::micron)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output_net [odb::dbNet_create $::block ${name}_out]
    $output_net setSigType CLOCK
    [$inst findITerm X] connect $output_net
    return $output_net
}

proc pin_x {iterm} {
    set box [$iterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}]
}

proc port_location {name} {
    set box [lindex [[lindex [[$::block findBTerm $name] getBPins] 0] getBoxes] 0]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]]
}

proc tap_of {iterm} {
    set tap [expr {int(([pin_x $iterm] - $::core_low) / ($::core_width / $::taps))}]
    return [expr {min(max($tap, 0), $::taps - 1)}]
}

proc is_macro {iterm} {
    return [[[$iterm getInst] getMaster] isBlock]
}

# Points along a clock wire from (x0, y0) to (x1, y1), in database units:
# at each fraction of the Manhattan length, on whichever of the two L-shaped
# paths (across first, or up first) leaves fewer of them over a macro
proc over_macro {x y} {
    foreach macro $::macro_boxes {
        lassign $macro xl yl xh yh
        if {$x > $xl && $x < $xh && $y > $yl && $y < $yh} {
            return 1
        }
    }
    return 0
}

proc path_points {x0 y0 x1 y1 fractions} {
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    set length [expr {abs($dx) + abs($dy)}]
    set best {}
    set best_blocked -1
    foreach across_first {1 0} {
        set points {}
        set blocked 0
        foreach fraction $fractions {
            set run [expr {$fraction * $length}]
            if {$across_first} {
                set along [expr {min($run, abs($dx))}]
                set x [expr {$x0 + ($dx < 0 ? -$along : $along)}]
                set up [expr {$run - $along}]
                set y [expr {$y0 + ($dy < 0 ? -$up : $up)}]
            } else {
                set up [expr {min($run, abs($dy))}]
                set y [expr {$y0 + ($dy < 0 ? -$up : $up)}]
                set along [expr {$run - $up}]
                set x [expr {$x0 + ($dx < 0 ? -$along : $along)}]
            }
            lappend points [list [expr {round($x)}] [expr {round($y)}]]
            incr blocked [over_macro $x $y]
        }
        if {$best_blocked < 0 || $blocked < $best_blocked} {
            set best $points
            set best_blocked $blocked
        }
    }
    return $best
}

proc move_sinks {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# Nets at the bottom of the buffered tree below net
proc leaf_nets {net} {
    set leaves {}
    set below {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match *clkbuf* [[$inst getMaster] getName]]} {
            lappend below [[$inst findITerm X] getNet]
        }
    }
    if {![llength $below]} {
        return [list $net]
    }
    foreach child $below {
        lappend leaves {*}[leaf_nets $child]
    }
    return $leaves
}

# The net among nets whose driver lies nearest the pin
proc nearest_net {iterm nets} {
    set box [$iterm getBBox]
    set best ""
    foreach net $nets {
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getBBox]
            }
        }
        set distance [expr {abs([$driver xMin] - [$box xMin]) + abs([$driver yMin] - [$box yMin])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# ------------------------------------------------------------------
# Channel
# ------------------------------------------------------------------

# The trunks run along the middle of the channel between the macro rows
set channel_low  [expr {[$core yMin] / double($micron)}]
set channel_high [expr {[$core yMax] / double($micron)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set top    [expr {[$box yMax] / double($micron)}]
        set bottom [expr {[$box yMin] / double($micron)}]
        if {$top < $core_mid_y} {
            set channel_low [expr {max($channel_low, $top)}]
        } elseif {$bottom > $core_mid_y} {
            set channel_high [expr {min($channel_high, $bottom)}]
        }
    }
}
set trunk_y [expr {($channel_low + $channel_high) / 2.0}]
puts "clock trunk: channel $channel_low to $channel_high um, trunk at y $trunk_y um"

# ------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------

# Macro clock pins leave the nets before the tree is built and join a leaf
# of the register tree after it. Left on, the tree builder gives them a
# macro tree of their own that arrives far from the registers.
set macro_sinks {}
set core_net [$block findNet clk_core]
set core_sinks {}
foreach iterm [$core_net getITerms] {
    if {[is_macro $iterm]} {
        lappend macro_sinks $iterm clk_core
    } else {
        lappend core_sinks $iterm
    }
}

set gate_nets {}
foreach inst [$block getInsts] {
    if {[string match $::env(CLOCK_GATE_CELLS) [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        set registers 0
        foreach iterm [$gated getITerms] {
            if {[$iterm isInputSignal] && [is_macro $iterm]} {
                lappend macro_sinks $iterm [$gated getName]
            } elseif {[$iterm isInputSignal]} {
                incr registers
            }
        }
        if {$registers} {
            lappend gate_nets $gated
        }
    }
}

# Gated nets of macro pins alone keep their pins and get no tree
set held_sinks {}
foreach {iterm net_name} $macro_sinks {
    set net [$block findNet $net_name]
    if {$net ne $core_net && $net ni $gate_nets} continue
    lappend held_sinks $iterm $net_name
    $iterm disconnect
}
puts "clock trunk: [llength $core_sinks] core sinks, [llength $gate_nets] gated nets with registers, [expr {[llength $held_sinks] / 2}] macro clock pins held"

# ------------------------------------------------------------------
# Core feeder and split
# ------------------------------------------------------------------

lassign [port_location clk_core] port_x port_y
set core_width [expr {$core_high - $core_low}]
set core_center [expr {($core_low + $core_high) / 2.0}]
set taps $::env(CLOCK_TAPS)
set split_levels [expr {int(round(log($taps) / log(2)))}]

# Feeder: one buffer at the pin, then equal unloaded stages to the middle
set feeder_stages [expr {int(ceil(($core_center - $port_x) / $stage_um))}]
set feeder_step [expr {($core_center - $port_x) / $feeder_stages}]
set net [trunk_buffer clock_core_feeder_0 $core_net [expr {$port_x + $::env(CLOCK_PIN_BUFFER_UM)}] $trunk_y]
set stage_lengths {}
for {set stage 1} {$stage <= $feeder_stages} {incr stage} {
    set net [trunk_buffer clock_core_feeder_$stage $net [expr {$port_x + $feeder_step * $stage}] $trunk_y]
    lappend stage_lengths $feeder_step
}

# Split: at each level every branch divides in two with mirrored stages, so
# that each tap sees the same wire and buffers
set ends [list [list $net $core_center]]
for {set level 1} {$level <= $split_levels} {incr level} {
    set offset [expr {$core_width / 2 ** ($level + 1)}]
    set stages [expr {int(ceil($offset / $stage_um))}]
    set step [expr {$offset / $stages}]
    set next {}
    foreach end $ends {
        lassign $end end_net end_x
        foreach side {-1 1} {
            set branch [llength $next]
            set net $end_net
            for {set stage 1} {$stage <= $stages} {incr stage} {
                set name clock_core_split_${level}_${branch}_$stage
                if {$level == $split_levels && $stage == $stages} {
                    set name clock_core_tap_$branch
                }
                set net [trunk_buffer $name $net [expr {$end_x + $side * $step * $stage}] $trunk_y]
            }
            lappend next [list $net [expr {$end_x + $side * $offset}]]
        }
    }
    for {set stage 1} {$stage <= $stages} {incr stage} {
        lappend stage_lengths $step
    }
    set ends $next
}

# Each sink belongs to the tap of its own slice of the core
set tap_names {}
set tap_x {}
set tap_sinks {}
foreach end $ends {
    lappend tap_names [[lindex $end 0] getName]
    lappend tap_x [lindex $end 1]
    lappend tap_sinks {}
}
foreach iterm $core_sinks {
    lset tap_sinks [tap_of $iterm] end+1 $iterm
}
puts "clock trunk: $feeder_stages feeder stages, stages of [join [lmap length $stage_lengths {format %.0f $length}] { }] um"
puts "clock trunk: tap sinks [join [lmap sinks $tap_sinks {llength $sinks}] { }]"

# A tap without sinks goes, with any split buffer left without a load. A
# macro clock pin keeps its tap.
foreach {iterm net_name} $held_sinks {
    if {$net_name eq "clk_core"} {
        lset tap_sinks [tap_of $iterm] end+1 $iterm
    }
}
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set tap [lsearch $tap_names ${name}_out]
        if {[string match clock_core_* $name] && [llength [[[$inst findITerm X] getNet] getITerms]] == 1
            && ($tap < 0 || ![llength [lindex $tap_sinks $tap]])} {
            set output_net [[$inst findITerm X] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output_net
            puts "clock trunk: $name removed, it has no load"
            set removed 1
        }
    }
}

# Clock gates hang on the tap itself, and the registers on a buffer beside
# them, so that a gate and its own tree stand level with the register tree
# instead of below it
set register_names {}
for {set tap 0} {$tap < $taps} {incr tap} {
    set registers {}
    set gates {}
    set macros 0
    foreach iterm [lindex $tap_sinks $tap] {
        if {[is_macro $iterm]} {
            incr macros
        } elseif {[string match $::env(CLOCK_GATE_CELLS) [[[$iterm getInst] getMaster] getName]]} {
            lappend gates $iterm
        } else {
            lappend registers $iterm
        }
    }
    lappend register_names {}
    if {![llength [lindex $tap_sinks $tap]]} continue
    set tap_net [$block findNet [lindex $tap_names $tap]]
    move_sinks $gates $tap_net
    if {[llength $registers] || $macros} {
        set register_net [trunk_buffer clock_core_registers_$tap $tap_net [lindex $tap_x $tap] [expr {$trunk_y - $::env(CLOCK_SIDE_OFFSET_UM)}]]
        move_sinks $registers $register_net
        lset register_names $tap [$register_net getName]
    }
}

# ------------------------------------------------------------------
# AXI delay chain
# ------------------------------------------------------------------

# The AXI root repeats the core path's stages, the same buffers at the same
# spacing, so that its delay tracks the core feeder and split at every
# corner. The chain folds back where needed to end over its registers.
# The AXI registers stand in two groups, the register file in the west zone
# and the style color table at the east end of the line store's channel,
# and each group gets a chain and a tap of its own. With one tap at the
# mean of both (runs 25 to 30), the tree builder cloned the tap for the
# west group and built no tree below the clone, whose one net drove 128
# sinks (0.66 pF, 1.27 ns of delay at ff on global routes in run 30).
lassign [port_location clk_axi] axi_port_x axi_port_y
set axi_start [expr {$axi_port_x + $::env(CLOCK_PIN_BUFFER_UM)}]
set axi_y [expr {$trunk_y + $::env(CLOCK_SIDE_OFFSET_UM)}]

# A chain of the core path's stages from the AXI port, folded to end
# nearest target; returns the net of its last buffer, the tap
proc axi_chain {prefix target} {
    global axi_start axi_y stage_lengths core_low core_high
    set best_signs {}
    for {set pattern 0} {$pattern < 2 ** [llength $stage_lengths]} {incr pattern} {
        set x $axi_start
        set inside 1
        set signs {}
        foreach length $stage_lengths {
            set sign [expr {($pattern >> [llength $signs]) & 1 ? -1 : 1}]
            lappend signs $sign
            set x [expr {$x + $sign * $length}]
            if {$x < $core_low || $x > $core_high} {
                set inside 0
            }
        }
        if {$inside && ($best_signs eq "" || abs($x - $target) < $best_miss)} {
            set best_signs $signs
            set best_miss [expr {abs($x - $target)}]
        }
    }
    set net [trunk_buffer ${prefix}_delay_0 [$::block findNet clk_axi] $axi_start $axi_y]
    set x $axi_start
    set stage 0
    foreach length $stage_lengths sign $best_signs {
        set x [expr {$x + $sign * $length}]
        set name ${prefix}_delay_[incr stage]
        if {$stage == [llength $stage_lengths]} {
            set name ${prefix}_tap
        }
        set net [trunk_buffer $name $net $x $axi_y]
    }
    puts [format "clock trunk: AXI chain %s of %d stages ends at x %.0f um, its registers centred at %.0f um" \
              $prefix [llength $stage_lengths] $x $target]
    return $net
}

# The groups divide at the middle of the core
set axi_net [$block findNet clk_axi]
set axi_groups [dict create clock_axi {} clock_axi_west {}]
set core_middle_x [expr {($core_low + $core_high) / 2.0}]
foreach iterm [$axi_net getITerms] {
    if {![$iterm isInputSignal]} continue
    dict lappend axi_groups [expr {[pin_x $iterm] < $core_middle_x ? "clock_axi_west" : "clock_axi"}] $iterm
}
set axi_tap_nets {}
dict for {prefix sinks} $axi_groups {
    if {$sinks eq ""} continue
    set sum 0.0
    foreach iterm $sinks {
        set sum [expr {$sum + [pin_x $iterm]}]
    }
    set tap_net [axi_chain $prefix [expr {$sum / [llength $sinks]}]]
    move_sinks $sinks $tap_net
    lappend axi_tap_nets $tap_net
}

# ------------------------------------------------------------------
# Local trees
# ------------------------------------------------------------------

# The pixel clock's port drives one buffer beside it, which drives the
# wire to the tree's root: on the port's own weak driver that wire took
# 0.56 ns at ss (run 14)
lassign [port_location clk_pix] pix_x pix_y
set pix_net [$block findNet clk_pix]
set pix_sinks {}
foreach iterm [$pix_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend pix_sinks $iterm
    }
}
set pix_root [trunk_buffer clock_pix_port $pix_net [expr {min($pix_x - $::env(CLOCK_PIN_BUFFER_UM), $core_high - 5)}] $pix_y]
move_sinks $pix_sinks $pix_root

set tree_nets [list {*}$axi_tap_nets $pix_root]
foreach name $register_names {
    if {$name ne "" && [llength [[$block findNet $name] getITerms]] > 1} {
        lappend tree_nets [$block findNet $name]
    }
}
lappend tree_nets {*}$gate_nets

# The tree builder clusters sinks into leaves only on nets with some
# hundreds of sinks. A gated net with fewer, spread sinks got an H-tree of
# three levels and no leaf buffer: in run 45 the resampler's gated clock
# (93 sinks over 794 by 960 um) drove up to 18 flops over 737 by 441 um
# from one branch, the worst clock slew at tt. Such a net's sinks are split
# at the median of the longer side until each group fits a leaf by count
# and span, and each group gets a leaf buffer at its centre, whose inputs
# the tree builder then takes as its sinks.
proc span_um {group} {
    set xs [lmap iterm $group {lindex [iterm_point $iterm] 0}]
    set ys [lmap iterm $group {lindex [iterm_point $iterm] 1}]
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::micron)}]
}

proc leaf_groups {group} {
    if {[llength $group] <= $::env(CLOCK_GATE_LEAF_SINKS) && [span_um $group] <= $::env(CLOCK_GATE_LEAF_SPAN_UM)} {
        return [list $group]
    }
    set groups {}
    foreach half [halve $group] {
        if {[llength $half]} {
            lappend groups {*}[leaf_groups $half]
        }
    }
    return $groups
}

set leaf_master [[ord::get_db] findMaster $::env(CLOCK_GATE_LEAF_CELL)]
set gate_leaves 0
foreach net $gate_nets {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    if {[llength $sinks] < $::env(CLOCK_GATE_LEAF_FROM) || [llength $sinks] >= $::env(CLOCK_GATE_LEAF_BELOW)
        || [span_um $sinks] <= $::env(CLOCK_GATE_LEAF_SPAN_UM)} continue
    set groups [leaf_groups $sinks]
    foreach group $groups {
        if {[llength $group] < 2} continue
        set x 0
        set y 0
        foreach iterm $group {
            lassign [iterm_point $iterm] point_x point_y
            incr x $point_x
            incr y $point_y
        }
        set leaf [odb::dbInst_create $block $leaf_master clock_gate_leaf_[incr gate_leaves]]
        $leaf setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $leaf setPlacementStatus PLACED
        [$leaf findITerm A] connect $net
        set leaf_net [odb::dbNet_create $block clock_gate_leaf_${gate_leaves}_out]
        $leaf_net setSigType CLOCK
        [$leaf findITerm X] connect $leaf_net
        move_sinks $group $leaf_net
    }
    puts [format "clock gate leaves: %s, %d sinks over %.0f um, %d groups, %d leaf buffers so far" \
              [$net getName] [llength $sinks] [span_um $sinks] [llength $groups] $gate_leaves]
}

clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}]] \
    -buf_list $::env(CLOCK_TREE_BUFFERS) \
    -root_buf $::env(CLOCK_TRUNK_CELL) \
    -sink_clustering_enable \
    -dont_use_dummy_load \
    -apply_ndr none

# Each macro clock pin joins the nearest leaf of the tree that it left
foreach {iterm net_name} $held_sinks {
    set root [$block findNet $net_name]
    if {$root eq $core_net} {
        set root [$block findNet [lindex $register_names [tap_of $iterm]]]
    }
    set leaf [nearest_net $iterm [leaf_nets $root]]
    $iterm connect $leaf
    puts "clock trunk: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$leaf getName]"
}

# A macro clock pin far from its driver gets a clock buffer of its own on
# the root of its tree: the tap for the write clocks, the gate for the
# read and line buffer clocks. The balance below pads that branch like any
# other. Copies made after the tree (runs 14 to 19) moved the SRAM
# arrivals by up to 0.7 ns after the balance. The buffer stands beside the
# pin on a tap, a clkbuf_16 that drives the wire to it, and a third of the
# way along the wire on a gate (CLOCK_MACRO_BUFFER_AT), so that the gate
# drives a third and the buffer, about twice as strong, the rest: beside
# the pin (runs 25 to 42), it left the gate to drive the long wire, and in
# run 42 a line buffer gate (sdlclkp_4) drove 914 um, its own SRAM pin
# beside it at 1.023 ns of slew at ss; beside the gate (runs 45 to 63), the
# buffer drove it, and in run 63 a clkbuf_8 reached line buffer 3's clk0
# over 960 um at 0.749 ns; halfway (trial 66a), the gate drove 470 um at
# 0.72 ns on a global route.
set macro_boxes {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set macro_buffers 0
set macro_master [[ord::get_db] findMaster $::env(CLOCK_MACRO_BUFFER_CELL)]
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
        if {![string match clk* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set driver_inst [$driver getInst]
        lassign [$driver_inst getLocation] driver_x driver_y
        set box [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) <= $::env(CLOCK_MACRO_BUFFER_UM) * $micron} continue
        set root [$iterm getNet]
        set gate [string match $::env(CLOCK_GATE_CELLS) [[$driver_inst getMaster] getName]]
        while {!$gate} {
            set input [[[$root getFirstOutput] getInst] findITerm A]
            set upstream [[$input getNet] getFirstOutput]
            if {[[$input getNet] getName] in $tap_names || $upstream eq "NULL"
                || [string match clock_core_tap_* [[$upstream getInst] getName]]
                || [string match $::env(CLOCK_GATE_CELLS) [[[$upstream getInst] getMaster] getName]]} {
                set root [$input getNet]
                break
            }
            set root [$input getNet]
        }
        set name clock_macro_[incr macro_buffers]
        set buffer [odb::dbInst_create $block $macro_master $name]
        set root_driver [[$root getFirstOutput] getInst]
        if {[string match $::env(CLOCK_GATE_CELLS) [[$root_driver getMaster] getName]]} {
            lassign [$root_driver getLocation] gate_x gate_y
            lassign [lindex [path_points $gate_x $gate_y $pin_x $pin_y [list $::env(CLOCK_MACRO_BUFFER_AT)]] 0] buffer_x buffer_y
        } else {
            set buffer_x $pin_x
            set buffer_y $pin_y
        }
        $buffer setLocation $buffer_x $buffer_y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $root
        set output [odb::dbNet_create $block ${name}_out]
        $output setSigType CLOCK
        [$buffer findITerm X] connect $output
        $iterm disconnect
        $iterm connect $output
        puts [format "clock macro buffer: %s/%s, %.0f um from %s, on %s" [$macro getName] [[$iterm getMTerm] getName] \
                  [expr {(abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / double($micron)}] [$driver_inst getName] [$root getName]]
    }
}

# A register buffer whose only loads were macro pins that moved to buffers
# of their own is left without a load, and goes
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match *clkbuf* [[$inst getMaster] getName]]} continue
        set output_net [[$inst findITerm X] getNet]
        if {$output_net ne "NULL" && [llength [$output_net getITerms]] > 1} continue
        puts "clock trunk: [$inst getName] removed, it has no load"
        odb::dbInst_destroy $inst
        if {$output_net ne "NULL"} {
            odb::dbNet_destroy $output_net
        }
        set removed 1
    }
}

# ------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
free_test_inputs

# The balance reads placement estimates until the last round, which reads
# the parasitics of a global route (see the end of the stage): the
# procedures below estimate with whichever is in force
set clock_parasitics placement
proc clock_estimate {} {
    if {$::clock_parasitics eq "routes"} {
        global_route -end_incremental -allow_congestion -congestion_report_file $::report_dir/clock_tree_route_congestion.rpt
        estimate_parasitics -global_routing
        global_route -start_incremental
    } else {
        estimate_parasitics -placement
    }
}
clock_estimate

# The registers, macro pins and gates below a load of a tap
proc branch_sinks {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *clkbuf* $master]} {
        set output [$inst findITerm X]
    } elseif {[string match $::env(CLOCK_GATE_CELLS) $master]} {
        set output [$inst findITerm GCLK]
    } else {
        return [list $iterm]
    }
    set sinks {}
    foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
            lappend sinks {*}[branch_sinks $load]
        }
    }
    return $sinks
}

proc mean_arrival {iterms} {
    set total 0.0
    foreach iterm $iterms {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $iterms]}]
}

proc arrival_range {iterms} {
    set arrivals {}
    foreach iterm $iterms {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Pads each group in items until its earliest sink is within window of the
# latest sink of all, as far as its own latest sink allows
proc lift {items window} {
    set ranges {}
    dict for {inputs sinks} $items {
        dict set ranges $inputs [arrival_range $sinks]
    }
    set latest [tcl::mathfunc::max {*}[lmap range [dict values $ranges] {lindex $range 1}]]
    set added {}
    dict for {inputs range} $ranges {
        lassign $range low high
        set count [expr {min(int(ceil(($latest - $window - $low) / $::stage_delay)), int(floor(($latest - $high) / $::stage_delay)))}]
        if {$count > 0} {
            dict set added $inputs [list [mean_arrival [dict get $items $inputs]] $count]
            pad_inputs $inputs $count
        }
    }
    puts [format "clock balance: %d groups within %.3f ns of %.3f ns, %d pads" [dict size $ranges] $window $latest $::pad_count]
    clock_estimate
    return $added
}

# Nets below root that drive registers or macro pins
proc leaf_sink_nets {net} {
    set leaves {}
    set direct 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *clkbuf* $master]} {
            lappend leaves {*}[leaf_sink_nets [[$inst findITerm X] getNet]]
        } elseif {[string match $::env(CLOCK_GATE_CELLS) $master]} {
            lappend leaves {*}[leaf_sink_nets [[$inst findITerm GCLK] getNet]]
        } else {
            set direct 1
        }
    }
    if {$direct} {
        lappend leaves $net
    }
    return $leaves
}

proc net_driver_input {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            return [expr {[string match $::env(CLOCK_GATE_CELLS) [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
        }
    }
}

# count buffers in series ahead of the inputs, which share one net
# Pads ahead of a macro clock pin stand at the pin, not at the macro's
# origin: in run 57's tree stage two pads at line buffer 3's origin put
# 1.09 ns ahead of its clk1 pin and made it the latest sink by 0.36 ns,
# which the next lift then followed with 840 more pads.
# A chain of pads whose driver stands far from its inputs spreads along
# the wire between them, each pad a step nearer the inputs: in run 63 the
# chains of the glyph banks' write clocks stood at their pins, 830 um from
# the tap clkbuf_16 that drove them and six more chains over 2,310 um of
# wire, at 0.70 to 0.73 ns of slew at ss.
proc pad_inputs {iterms count} {
    set first [lindex $iterms 0]
    if {[is_macro $first]} {
        set box [$first getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
        lassign [[$first getInst] getLocation] x y
    }
    set net [[lindex $iterms 0] getNet]
    set points [lrepeat $count [list $x $y]]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        lassign [[$driver getInst] getLocation] driver_x driver_y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $::env(CLOCK_PAD_SPREAD_UM) * $::micron} {
            set points [path_points $driver_x $driver_y $x $y \
                            [lmap stage [lsearch -all [lrepeat $count 0] 0] {expr {($stage + 1.0) / ($count + 1)}}]]
        }
    }
    for {set stage 0} {$stage < $count} {incr stage} {
        set pad [odb::dbInst_create $::block $::pad_master clock_pad_[incr ::pad_count]]
        $pad setLocation {*}[lindex $points $stage]
        $pad setPlacementStatus PLACED
        [$pad findITerm A] connect $net
        set net [odb::dbNet_create $::block clock_pad_${::pad_count}_out]
        $net setSigType CLOCK
        [$pad findITerm X] connect $net
    }
    move_sinks $iterms $net
}

# Pads each group of inputs in items, a dict of {inputs sinks} whose inputs
# share one net, toward the latest mean arrival among them, in count of
# stage_delay rounded down by slack. Returns the pads that each group got.
proc balance {items slack {target ""}} {
    set means {}
    dict for {inputs sinks} $items {
        dict set means $inputs [mean_arrival $sinks]
    }
    if {$target eq ""} {
        set target [tcl::mathfunc::max {*}[dict values $means]]
    }
    set ::balance_target $target
    set added {}
    dict for {inputs mean} $means {
        set count [expr {int(floor(($target - $mean) / $::stage_delay + 1.0 - $slack))}]
        if {$count > 0} {
            pad_inputs $inputs $count
            dict set added $inputs [list $mean $count]
        }
    }
    puts [format "clock balance: %d groups toward %.3f ns, %d pads" [dict size $means] $target $::pad_count]
    clock_estimate
    return $added
}

proc measure_stage {items added} {
    set gain 0.0
    set pads 0
    dict for {inputs record} $added {
        lassign $record mean count
        set gain [expr {$gain + [mean_arrival [dict get $items $inputs]] - $mean}]
        incr pads $count
    }
    if {$pads} {
        set ::stage_delay [expr {$gain / $pads}]
    }
    puts [format "clock balance: %.3f ns a pad stage" $::stage_delay]
}

# Each branch below a tap (a gate, the register tree, the AXI registers)
# gets clock buffers ahead of it until its mean arrival at the slow corner
# meets the latest branch. The first round stops short, the later ones
# round with the stage delay that the first one measured, toward the same
# target. Then each leaf of the local trees whose earliest sink is more than
# a window ahead of the latest sink of its clock is brought up to the
# window, so that a few late leaves do not pad the whole tree.
set pad_master [[ord::get_db] findMaster $::env(CLOCK_PAD_CELL)]
set pad_count 0
set stage_delay $::env(CLOCK_PAD_STAGE_NS)
# The tree builder may clone a tap buffer for far sinks; the clone's net is
# a root as well
proc tap_roots {tap_nets} {
    set roots {}
    foreach net $tap_nets {
        set tap_input [[[[$net getFirstOutput] getInst] findITerm A] getNet]
        foreach iterm [$tap_input getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match *clkbuf* [[$inst getMaster] getName]]} {
                set root [[$inst findITerm X] getNet]
                if {$root ni $roots && ([$root getName] in [lmap tap $tap_nets {$tap getName}] || [string match clone* [$inst getName]])} {
                    lappend roots $root
                }
            }
        }
    }
    return $roots
}

set core_taps {}
foreach name $tap_names {
    if {[$block findNet $name] ne "NULL"} {
        lappend core_taps [$block findNet $name]
    }
}
set core_roots [tap_roots $core_taps]
set axi_roots [tap_roots $axi_tap_nets]

set balance_target ""
foreach slack {1.0 0.5 0.5} {
    set branches {}
    foreach net [concat $core_roots $axi_roots] {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                dict set branches [list $iterm] [branch_sinks $iterm]
            }
        }
    }
    set added [balance $branches $slack $balance_target]
    if {$slack == 1.0} {
        measure_stage $branches $added
    }
}

# The leaves below roots: a dict of {inputs sinks}, where the inputs share
# one net and the sinks are the registers and macro pins below them
proc lift_groups {roots} {
    set leaves {}
    foreach root $roots {
        foreach net [leaf_sink_nets $root] {
            set sinks {}
            set loads 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                incr loads
                set master [[[$iterm getInst] getMaster] getName]
                if {![string match *clkbuf* $master] && ![string match $::env(CLOCK_GATE_CELLS) $master]} {
                    lappend sinks $iterm
                }
            }
            # A net that also drives buffers pads only its own sinks
            if {[llength $sinks] == $loads} {
                dict set leaves [list [net_driver_input $net]] $sinks
            } else {
                dict set leaves $sinks $sinks
            }
        }
    }
    return $leaves
}

foreach roots [list $core_roots $axi_roots] {
    set leaves [lift_groups $roots]
    # A pad ahead of a leaf is slower than one ahead of a branch (0.30
    # against 0.21 ns at ss in run 57), so the first lift counts at the
    # configured stage delay, an upper bound, and stops short of the latest
    # leaf rather than past it. The second counts at the delay it measured.
    set stage_delay [expr {max($stage_delay, $::env(CLOCK_PAD_STAGE_NS))}]
    set added [lift $leaves $::env(CLOCK_LEAF_WINDOW_NS)]
    measure_stage $leaves $added
    lift $leaves $::env(CLOCK_LEAF_WINDOW_NS)
}

# Pads ahead of a gate are counted by the gate's mean arrival, and a gated
# branch with a wide tree below it ended 0.75 ns after the earliest register
# in run 11's first tree. Such a branch loses the pad nearest to it while
# the earliest register below that pad stays clear of the earliest overall.
# The trim runs at the end of the stage.
proc clock_pad_above {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match clock_pad_* [$driver getName]]} {
            return $driver
        } elseif {[string match *clkbuf* $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[string match $::env(CLOCK_GATE_CELLS) $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc trim {clock limit} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        if {$clock in [lmap item [get_property $pin clocks] {get_name $item}]} {
            lappend arrivals [list [get_property $pin arrival_max_rise] [sta::sta_to_db_pin $pin]]
        }
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set earliest [lindex $arrivals 0 0]
    set below {}
    foreach entry $arrivals {
        lassign $entry arrival iterm
        set pad [clock_pad_above $iterm]
        if {$pad ne ""} {
            dict lappend below [$pad getName] $arrival
        }
    }
    set removed 0
    dict for {name values} $below {
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        if {$high <= $earliest + $limit || $low - $::stage_delay < $earliest} continue
        set pad [$::block findInst $name]
        set input_net  [[$pad findITerm A] getNet]
        set output_net [[$pad findITerm X] getNet]
        set loads {}
        foreach iterm [$output_net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        move_sinks $loads $input_net
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $output_net
        incr removed
    }
    puts [format "clock trim: %s, %d pads removed above registers later than %.3f ns" $clock $removed [expr {$earliest + $limit}]]
    clock_estimate
    return $removed
}


global_connect
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT_UM)
check_legal_placement

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

proc report_slack {label} {
    foreach corner [list $::slow_corner $::fast_corner] {
        foreach delay {max min} {
            puts [format "clock timing: %-8s %-14s %-5s wns %8.3f ns  tns %10.3f ns" $label $corner \
                      [expr {$delay eq "max" ? "setup" : "hold"}] \
                      [worst_slack -corner $corner -$delay] [total_negative_slack -corner $corner -$delay]]
        }
    }
}

# Clock cells stay for the tree; delay cells are left free for hold. The
# tree's buffers are held, since gate cloning otherwise splits a tap.
apply_dont_use CLOCK_REPAIR_DONT_USE
set clock_buffers [hold_clock_buffers]
estimate_parasitics -placement
report_slack tree

# Slew and load first, for the scan hops that stitching added
repair_slew_and_load
estimate_parasitics -placement

set started [clock seconds]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_NS) -max_utilization $::env(CLOCK_MAX_UTILIZATION)
estimate_parasitics -placement
report_slack setup
puts "clock timing: setup repair [expr {[clock seconds] - $started}] s"

set started [clock seconds]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_utilization $::env(CLOCK_MAX_UTILIZATION)
puts "clock timing: hold repair [expr {[clock seconds] - $started}] s"

foreach inst $clock_buffers {
    $inst setDoNotTouch 0
}
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT_UM)

# Room in the fetch region, after the last buffers of the stage
# The scan enable tree's buffers, timed in shift mode only (16.76 ns of
# setup slack at ss in run 70), leave every window fuller than the other
# cells' destination bound, ROOM_DENSITY less 5 points: in run 70 the densest window of the walker and fetch region, 77.7% at
# (233, 723) um on the final database, held a leaf buffer of the tree
# (15 um2, 0.6 points), which stood there at the tree stage when the
# window was 55% full.
foreach pass {1 2} {
    estimate_parasitics -placement
    foreach region {fetch descriptors} {
        region_room $region $::env(ROOM_WINDOW_UM) $::env(ROOM_DENSITY) $::env(ROOM_SLACK_NS)
        region_room $region $::env(ROOM_WINDOW_UM) [expr {$::env(ROOM_DENSITY) - 0.05}] $::env(ROOM_SLACK_NS) scan_enable_tree_*
    }
    detailed_placement -max_displacement $::env(MAX_DISPLACEMENT_UM)
}

# The late gated branches are trimmed on the legal placement, where they
# arrive 0.4 ns later than at the balance
estimate_parasitics -placement
foreach pass {1 2 3} {
    if {![trim clk_core $::env(CLOCK_TRIM_NS)]} break
}
optimize_mirroring
check_legal_placement
global_connect

# ------------------------------------------------------------------
# Last lift and trim on global routes
# ------------------------------------------------------------------

# The rounds above balance on placement estimates, which do not hold after
# routing: on run 60's tree the skew at ss was 0.459 ns on placement
# estimates, 0.619 ns on a global route of the same placement and 0.656 ns
# on the extraction of its detailed route, whose earliest and latest
# sinks the global route named as well (the resampler's registers early,
# a FIFO entry late). So with CLOCK_ROUTE_BALANCE the leaves are lifted and
# the gated branches trimmed once more on the parasitics of a global route
# of the legal placement, rerouted incrementally after each change. The
# route stage routes every net again from scratch.
proc clock_spread {clock} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        if {$clock in [lmap item [get_property $pin clocks] {get_name $item}]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    return [format "%s %.3f to %.3f ns, skew %.3f ns" $clock $low $high [expr {$high - $low}]]
}

if {$::env(CLOCK_ROUTE_BALANCE)} {
    puts "clock routes: placement estimates, [clock_spread clk_core]"
    foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
        -congestion_report_file $report_dir/clock_tree_route_congestion.rpt
    estimate_parasitics -global_routing
    puts "clock routes: global route, [clock_spread clk_core], [clock_spread clk_axi]"
    global_route -start_incremental
    set clock_parasitics routes
    foreach roots [list $core_roots $axi_roots] {
        lift [lift_groups $roots] $::env(CLOCK_LEAF_WINDOW_NS)
    }
    puts "clock routes: after the lift, [clock_spread clk_core], [clock_spread clk_axi]"
    foreach pass {1 2 3} {
        if {![trim clk_core $::env(CLOCK_TRIM_NS)]} break
    }
    # The last estimate left an incremental route open, which takes the
    # legalization's moves as well
    set clock_parasitics placement
    detailed_placement -max_displacement $::env(MAX_DISPLACEMENT_UM)
    check_legal_placement
    global_connect
    global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/clock_tree_route_congestion.rpt
    estimate_parasitics -global_routing
    puts "clock routes: legal, [clock_spread clk_core], [clock_spread clk_axi]"
    report_slack routes
}

estimate_parasitics -placement
report_slack legal
report_design_area
finish_stage $build_dir/clock_tree.odb
