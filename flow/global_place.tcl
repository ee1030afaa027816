# ------------------------------------------------------------------
# global_place.tcl
# Entry checks and global placement of txc
# ------------------------------------------------------------------

source flow/common.tcl

read_db $build_dir/scan.odb
read_corners
apply_dont_use REPAIR_DONT_USE
read_constraints $::env(SDC_FILE)
set_layers

# ------------------------------------------------------------------
# Entry checks
# ------------------------------------------------------------------

check_constraints $report_dir/check_setup.rpt
check_macros
check_supplies

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# Timing-driven net weights come from a trial repair that is undone, once
# the cells have spread. A kept repair at the stock first point (63%
# overflow) buffered 11,800 nets of a clumped placement, and the step took
# 16 minutes.
if {$::env(PLACE_TIMING_DRIVEN)} {
    global_placement -timing_driven -density $::env(PLACE_DENSITY) \
        -timing_driven_net_reweight_overflow $::env(TIMING_REWEIGHT_OVERFLOW) -keep_resize_below_overflow 0
} else {
    global_placement -density $::env(PLACE_DENSITY)
}

report_design_area
finish_stage $::env(GLOBAL_PLACE_ODB)
