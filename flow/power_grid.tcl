# ------------------------------------------------------------------
# power_grid.tcl
# Tracks, tap cells and power grid of txc
# ------------------------------------------------------------------

source flow/common.tcl

read_db $build_dir/macros.odb
read_corners
check_macros

# ------------------------------------------------------------------
# Tracks and taps
# ------------------------------------------------------------------

source $::env(PLATFORM_DIR)/make_tracks.tcl

tapcell -distance $::env(TAP_DISTANCE_UM) -tapcell_master $::env(TAP_CELL)

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VPWR -ground VGND

# ------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------

# Rails on met1, upright straps on met4 and level straps on met5, which are
# also the block's supply pins. The met4 straps stop at the macros, and the
# met5 straps cross them and drop onto each macro's met4 ring.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe  -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe  -grid core_grid -layer met4 -width 1.60 -pitch $::env(MET4_STRAP_PITCH_UM) -offset $::env(MET4_STRAP_OFFSET_UM)
add_pdn_stripe  -grid core_grid -layer met5 -width 1.60 -pitch $::env(MET5_STRAP_PITCH_UM) -offset $::env(MET5_STRAP_OFFSET_UM)
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $::env(SRAM_MASTERS) -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

check_supplies
report_design_area

finish_stage $build_dir/floorplan.odb
