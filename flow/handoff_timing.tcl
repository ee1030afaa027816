# ------------------------------------------------------------------
# handoff_timing.tcl
# Liberty timing model of a txc database at one corner
# ------------------------------------------------------------------

source flow/common.tcl

set corner $::env(HANDOFF_CORNER)

# ------------------------------------------------------------------
# Views and parasitics
# ------------------------------------------------------------------

# One corner a session, so that no other corner's delays enter the model.
# The SRAMs have a typical view only, which the SDC derates by 10% at
# every corner.
read_db $::env(HANDOFF_ODB)
read_liberty $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
foreach sram $::env(SRAM_MASTERS) {
    read_liberty $::env(VIEWS_DIR)/$sram.lib
}

set ::clock_tree_built 1
read_constraints $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------
# Model
# ------------------------------------------------------------------

write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $::env(HANDOFF_LIB)
