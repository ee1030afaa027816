# ------------------------------------------------------------------
# synth.tcl
# Flat Yosys synthesis of txc at the slow corner
# ------------------------------------------------------------------

yosys -import

set cell_lib $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__$::env(SLOW_CORNER).lib
set out_dir  $::env(SYNTH_DIR)

set dont_use {}
foreach pattern [concat $::env(DONT_USE) $::env(SYNTH_DONT_USE)] {
    lappend dont_use -dont_use $pattern
}

# ------------------------------------------------------------------
# Read
# ------------------------------------------------------------------

# Kit cells and SRAMs are black boxes
read_liberty -lib $cell_lib
foreach sram $::env(SRAM_MASTERS) {
    read_liberty -lib $::env(VIEWS_DIR)/$sram.lib
}

set parameters {}
if {$::env(DESCRIPTOR_DEPTH) ne ""} {
    lappend parameters -G DESCRIPTOR_DEPTH=$::env(DESCRIPTOR_DEPTH)
}
read_slang --top $::env(DESIGN_NAME) --keep-hierarchy {*}$parameters {*}$::env(RTL_FILES)
hierarchy -check -top $::env(DESIGN_NAME)

# ------------------------------------------------------------------
# Generic synthesis and mapping, unit by unit
# ------------------------------------------------------------------

# Units are mapped inside their own modules and flattened afterwards, so
# that every cell keeps its unit's instance path, by which the floorplan
# places the walker and fetch region
synth -top $::env(DESIGN_NAME) -noabc

# Flops are named after the register bit that they hold, so that equivalence
# and scan find them by their RTL names
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

dfflibmap -liberty $cell_lib {*}$dont_use
opt -purge

abc -liberty $cell_lib -D $::env(CLOCK_PERIOD_PS) -script $::env(ABC_SCRIPT) {*}$dont_use
opt_clean -purge
yosys rename -enumerate -pattern cell_% t:*

# ------------------------------------------------------------------
# Flat netlist
# ------------------------------------------------------------------

flatten
hierarchy -top $::env(DESIGN_NAME)
opt_clean -purge

setundef -zero
hilomap -hicell $::env(TIE_CELL) HI -locell $::env(TIE_CELL) LO
insbuf -buf $::env(PORT_BUFFER) A X
opt_clean -purge
check -assert

# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$::env(DESIGN_NAME).v

tee -q -o $out_dir/cell_count.rpt stat -liberty $cell_lib

proc cell_count {args} {
    regexp {\d+} [tee -q -s result.string select -count {*}$args] count
    return $count
}

set total   [cell_count t:*]
set macros  [cell_count t:sky130_sram_*]
set support [cell_count t:sky130_fd_sc_hd__buf_* t:sky130_fd_sc_hd__conb_1]
set flops   [cell_count t:sky130_fd_sc_hd__df*]
set gates   [cell_count t:*sdlclkp*]

set summary [open $out_dir/cell_count.txt w]
puts $summary "depth          [expr {$::env(DESCRIPTOR_DEPTH) eq {} ? {default} : $::env(DESCRIPTOR_DEPTH)}]"
puts $summary "cells          $total"
puts $summary "macros         $macros"
puts $summary "buffers_ties   $support"
puts $summary "logic_cells    [expr {$total - $macros - $support}]"
puts $summary "flops          $flops"
puts $summary "clock_gates    $gates"
close $summary
