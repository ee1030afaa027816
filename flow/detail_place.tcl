# ------------------------------------------------------------------
# detail_place.tcl
# Legal placement of txc
# ------------------------------------------------------------------

source flow/common.tcl

read_db $build_dir/repair_design.odb
read_corners
apply_dont_use REPAIR_DONT_USE
read_constraints $::env(SDC_FILE)
set_layers

# Padding of every cell and of the tie cell (common.tcl)
set_padding

# The region groups steer global placement only. With the fetch group in
# force the legalizer moved its cells 66 um on average and lengthened the
# wiring by 80%, without it by 3 um and 3%. The regions stay, the fetch
# region as the area that later changes to the walker may use.
destroy_region_groups

# Cells drawn to the write pins on the far side of a macro can end up over
# it, hundreds of microns from the nearest free row
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT_UM)
optimize_mirroring

# Setup repair on the legal placement, with ideal clocks. The design repair
# before it buffers long nets for slew alone, which left the advance copies
# 7 ns short behind a chain of 68 small repeaters.
estimate_parasitics -placement
repair_timing -setup -max_utilization $::env(PLACE_MAX_UTILIZATION)
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT_UM)
check_legal_placement

report_design_area
finish_stage $build_dir/detail_place.odb
