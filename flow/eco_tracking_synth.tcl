# ------------------------------------------------------------------
# eco_tracking_synth.tcl
# Cells of the logic that the tracking ECO adds
# ------------------------------------------------------------------

yosys -import

set cell_lib $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__$::env(SLOW_CORNER).lib
set out_dir  $::env(TRACKING_CELLS_DIR)
file mkdir $out_dir

set dont_use {}
foreach pattern [concat $::env(DONT_USE) $::env(SYNTH_DONT_USE)] {
    lappend dont_use -dont_use $pattern
}

# Each module is mapped alone, with the base synthesis's library, cell
# list and delay script, and written as a netlist of its own
foreach file $::env(TRACKING_CELL_RTL) {
    set module [file rootname [file tail $file]]
    design -reset
    read_liberty -lib $cell_lib
    read_slang --top $module $file
    hierarchy -check -top $module

    synth -top $module -flatten -noabc
    abc -liberty $cell_lib -D $::env(CLOCK_PERIOD_PS) -script $::env(ABC_SCRIPT) {*}$dont_use
    opt_clean -purge
    yosys rename -enumerate -pattern tracking_% t:*
    check -assert

    write_json $out_dir/$module.json
    write_verilog -noattr -noexpr -nohex -nodec $out_dir/$module.v
    tee -q -o $out_dir/$module.rpt stat -liberty $cell_lib
}
