# ------------------------------------------------------------------
# report_timing.tcl
# Placed timing of txc at the slow and fast corners
# ------------------------------------------------------------------

source flow/common.tcl

set stage $::env(REPORT_STAGE)
read_db $build_dir/$stage.odb
read_corners
read_constraints $::env(SDC_FILE)
set_layers
estimate_parasitics -placement

set report_file $report_dir/[file tail $stage]_timing.rpt
set summary_file $report_dir/[file tail $stage]_summary.rpt

# ------------------------------------------------------------------
# Slack by capture clock
# ------------------------------------------------------------------

proc capture_clock {path_end} {
    set clock [get_property $path_end endpoint_clock]
    return [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
}

# {clock {worst total count}} for one corner and one kind of check; the
# worst comes from each path group's worst path, the total from every
# failing endpoint
proc clock_slacks {corner delay} {
    set slacks {}
    foreach path_end [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set clock [capture_clock $path_end]
        set slack [get_property $path_end slack]
        if {![dict exists $slacks $clock] || $slack < [lindex [dict get $slacks $clock] 0]} {
            dict set slacks $clock [list $slack 0.0 0]
        }
    }
    foreach path_end [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set clock [capture_clock $path_end]
        lassign [dict get $slacks $clock] worst total count
        dict set slacks $clock [list $worst [expr {$total + [get_property $path_end slack]}] [incr count]]
    }
    return $slacks
}

proc logic_depth {path_end} {
    set depth 0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
            incr depth
        }
    }
    return [expr {max($depth - 1, 0)}]
}

set summary [open $summary_file w]
puts $summary [format "%-14s %-6s %-9s %10s %10s %9s" corner check clock wns_ns tns_ns failing]
foreach corner [list $slow_corner $fast_corner] {
    foreach {check delay} {setup max hold min} {
        dict for {clock values} [clock_slacks $corner $delay] {
            lassign $values worst total count
            puts $summary [format "%-14s %-6s %-9s %10.3f %10.3f %9d" $corner $check $clock $worst $total $count]
        }
    }
}

# ------------------------------------------------------------------
# Worst setup paths
# ------------------------------------------------------------------

puts $summary ""
puts $summary [format "%-8s %5s  %-48s %s" slack_ns depth startpoint endpoint]
set worst_paths [lrange [find_timing_paths -corner $slow_corner -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] 0 9]
foreach path_end $worst_paths {
    puts $summary [format "%-8.3f %5d  %-48s %s" [get_property $path_end slack] [logic_depth $path_end] \
                       [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
# ------------------------------------------------------------------
# Prefetch of the next advance
# ------------------------------------------------------------------

# The tracking field will be added to each glyph's advance on its way into
# the walker's second slot, so the slack of that path is the room it has
set prefetch_pins [get_pins -quiet u_walker.second_extra*_reg/D]
if {![llength $prefetch_pins]} {
    error "no prefetch register of the walker found"
}
set prefetch [find_timing_paths -corner $slow_corner -path_delay max -to $prefetch_pins -group_path_count 1]
puts $summary ""
puts $summary [format "prefetch %-8.3f %5d  %-48s %s" [get_property $prefetch slack] [logic_depth $prefetch] \
                   [get_full_name [get_property $prefetch startpoint]] [get_full_name [get_property $prefetch endpoint]]]
close $summary

# ------------------------------------------------------------------
# Full reports
# ------------------------------------------------------------------

report_design_area > $report_file
check_setup -verbose >> $report_file
report_checks -corner $slow_corner -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded >> $report_file
report_checks -corner $fast_corner -path_delay min -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded >> $report_file
report_checks -corner $slow_corner -path_delay min -group_path_count 5 >> $report_file
foreach corner [list $slow_corner $fast_corner] {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -corner $corner >> $report_file
}

puts [read [open $summary_file]]
