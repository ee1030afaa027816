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

# The model leaves the ports' own drivers out. write_timing_model counts
# a port's set_driving_cell into every arc from that port (the clock
# ports' clkbuf_4 too), so a top that times its real drivers would count
# them twice and read hold better than flat timing does. A copy of the SDC
# without those lines is read instead; a copy with none to take out stops.
set stream [open $::env(HANDOFF_SDC)]
set lines [split [read $stream] "\n"]
close $stream
set kept {}
set dropped 0
foreach line $lines {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr dropped
    } else {
        lappend kept $line
    }
}
if {!$dropped} {
    error "$::env(HANDOFF_SDC) has no set_driving_cell to leave out"
}
file mkdir $::env(REPORT_DIR)
set model_sdc $::env(REPORT_DIR)/model_$corner.sdc
set stream [open $model_sdc w]
puts $stream [join $kept "\n"]
close $stream
puts "model constraints: $model_sdc, $dropped set_driving_cell lines left out"

set ::clock_tree_built 1
read_constraints $model_sdc
read_spef $::env(HANDOFF_SPEF)

report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------
# Model
# ------------------------------------------------------------------

write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $::env(HANDOFF_LIB)
