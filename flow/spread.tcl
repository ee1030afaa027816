# ------------------------------------------------------------------
# spread.tcl
# Spreading of the repaired placement of txc
# ------------------------------------------------------------------

source flow/common.tcl

read_db $build_dir/repair_design.odb
read_corners
apply_dont_use REPAIR_DONT_USE
read_constraints $::env(SDC_FILE)
free_test_inputs
set_layers

# Design repair drops its buffers beside the nets that it repairs, and
# legalization packed them into the descriptor list at 101% in a 50 um
# window. A global placement from the present positions spreads them below
# the fetch region's density limit, ahead of the timing repair, which then
# sees the spread placement.

# Each region's placer keeps other cells out of its box, so a repair buffer
# inside a box joins that region's group; left outside the group, the
# buffers in the fetch box diverged the placer (GPL-0307).
proc join_regions {} {
    set block [ord::get_db_block]
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        set boxes [$region getBoundaries]
        set joined 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ni {PLACED SUGGESTED} || [[$inst getMaster] isBlock]} {
                continue
            }
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach boundary $boxes {
                if {$x >= [$boundary xMin] && $x < [$boundary xMax] && $y >= [$boundary yMin] && $y < [$boundary yMax]} {
                    $group addInst $inst
                    incr joined
                    break
                }
            }
        }
        puts "spread: [$region getName] group gains $joined repair cells"
    }
}

# The nets that a spread lengthens are repaired again, and the repeaters of
# parallel buses then stack in columns (buf_16 at 30% of a 50 um window),
# so spread and repair alternate. Each round moves less and repairs fewer
# nets.
for {set round 1} {$round <= $::env(SPREAD_ROUNDS)} {incr round} {
    puts "spread: round $round"
    join_regions
    global_placement -skip_initial_place -skip_io -density $::env(SPREAD_DENSITY)
    estimate_parasitics -placement
    repair_design -max_wire_length $::env(MAX_WIRE_LENGTH_UM)
}

report_design_area
finish_stage $build_dir/spread.odb
