# ------------------------------------------------------------------
# handoff_sdc.tcl
# Resolved constraints of one mode for chip integration
# ------------------------------------------------------------------

source flow/common.tcl

set corners $::env(HANDOFF_CORNERS)

# ------------------------------------------------------------------
# Views and parasitics
# ------------------------------------------------------------------

# Every corner reads the SRAMs' typical view under the kit's library name,
# not the flow's corner copies, so that the written derates name a library
# that the integrator has. The repeated name is expected (STA-1140).
read_db $::env(HANDOFF_ODB)
define_corners {*}$corners
suppress_message STA 1140
foreach corner $corners {
    read_liberty -corner $corner $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
    foreach sram $::env(SRAM_MASTERS) {
        read_liberty -corner $corner $::env(VIEWS_DIR)/$sram.lib
    }
}

foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_SPEF_DIR)/$::env(DESIGN_NAME)_$corner.spef
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# The port budgets' reference register is the one whose clock arrival
# lies nearest the mean at all three corners at once
set ::clock_tree_built 1
read_constraints $::env(HANDOFF_SDC)

report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------

# write_sdc repeats each SRAM derate for every corner's copy of the
# library, all under one name, so the repeats are dropped
set output $::env(HANDOFF_OUTPUT)
write_sdc -no_timestamp -digits 4 $output

set stream [open $output]
set lines [split [string trimright [read $stream] \n] \n]
close $stream

set kept {}
set derates {}
foreach line $lines {
    if {[string match "set_timing_derate *" $line]} {
        if {$line in $derates} {
            continue
        }
        lappend derates $line
    }
    lappend kept $line
}

set stream [open $output w]
puts $stream [join $kept \n]
close $stream
