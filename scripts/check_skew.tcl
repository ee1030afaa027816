# ------------------------------------------------------------------
# check_skew.tcl
# Clock arrival and skew at every sink, one corner
# ------------------------------------------------------------------

source flow/common.tcl

set corner   $::env(SKEW_CORNER)
set limit    $::env(SKEW_LIMIT_NS)
set database $::env(SKEW_DATABASE)

# ------------------------------------------------------------------
# Design and corner
# ------------------------------------------------------------------

read_db $database
define_corners $corner
read_liberty -corner $corner $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__$corner.lib

# The SRAMs have a typical view only; the slow and fast copies differ from
# it in the library name alone
foreach sram $::env(SRAM_MASTERS) {
    set view $::env(VIEWS_DIR)/${sram}_$corner.lib
    if {![file exists $view]} {
        set view $::env(VIEWS_DIR)/$sram.lib
    }
    read_liberty -corner $corner $view
}

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_layers

set spef ""
if {[info exists ::env(SKEW_SPEF_DIR)] && $::env(SKEW_SPEF_DIR) ne ""} {
    set spef $::env(SKEW_SPEF_DIR)/$corner.spef
    if {![file exists $spef]} {
        puts "check_skew: FAIL, $spef is missing"
        exit 1
    }
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# ------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------

set sinks [clock_sink_pins]

set faults {}
set arrivals {}
foreach pin $sinks {
    set clocks [get_property $pin clocks]
    set arrival [get_property $pin arrival_max_rise]
    if {![llength $clocks] || $arrival eq ""} {
        lappend faults "[get_full_name $pin] has no clock arrival"
        continue
    }
    foreach clock $clocks {
        dict lappend arrivals [get_name $clock] [list $arrival [get_full_name $pin]]
    }
}

# ------------------------------------------------------------------
# Skew by domain
# ------------------------------------------------------------------

set report [open $report_dir/skew_$corner.rpt w]
set heading [format "%-14s %-9s %6s %8s %8s %8s  %-44s %s" corner clock sinks min_ns max_ns skew_ns earliest latest]
puts $heading
puts $report $heading
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    if {![dict exists $arrivals $clock]} {
        lappend faults "$clock reaches no sink"
        continue
    }
    set ordered [lsort -real -index 0 [dict get $arrivals $clock]]
    lassign [lindex $ordered 0] earliest earliest_pin
    lassign [lindex $ordered end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    set line [format "%-14s %-9s %6d %8.3f %8.3f %8.3f  %-44s %s" $corner $clock [llength $ordered] \
                  $earliest $latest $skew $earliest_pin $latest_pin]
    puts $line
    puts $report $line
    if {$skew > $limit} {
        lappend faults [format "%s skew %.3f ns is over the limit of %.3f ns" $clock $skew $limit]
    }
}
close $report

if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] {
        puts "check_skew: $fault"
    }
    puts "check_skew: FAIL at $corner, [llength $faults] faults in $database"
    exit 1
}
puts "check_skew: PASS at $corner, every sink within $limit ns in $database"
