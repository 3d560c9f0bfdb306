source flow/settings.tcl
set_thread_count $threads
set stage $::env(STAGE)
set mode $::env(MODE)
set stage_input $build_dir/$stage.odb
source flow/load.tcl
read_sdc constraints/$mode.sdc
estimate_parasitics -placement

# worst and total negative slack of each clock, setup at the slow corner
set report [open $build_dir/reports/timing_${stage}_$mode.txt w]
puts $report "$stage $mode, SS with 5% OCV, placement parasitics"
puts $report [format "%-12s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" failing]
# A path object lives only until the next search, so each slack is read at once.
foreach group [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set worst [lmap path [find_timing_paths -path_group $group -path_delay max -group_path_count 1] { $path slack }]
    if {![llength $worst]} {
        continue
    }
    set failing [lmap path [find_timing_paths -path_group $group -path_delay max -group_path_count 1000000 -slack_max 0] { $path slack }]
    set total [tcl::mathop::+ 0.0 {*}$failing]
    puts $report [format "%-12s %10.1f %12.1f %10d" $group [sta::time_sta_ui [tcl::mathfunc::min {*}$worst]] [sta::time_sta_ui $total] [llength $failing]]
}
puts $report ""
puts $report [format "design WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# worst slack by unit, from each failing endpoint's top-level instance
puts $report ""
puts $report [format "%-20s %10s %10s" unit "WNS (ps)" failing]
set worst_by_unit [dict create]
set failing_by_unit [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set endpoint [get_full_name [$path pin]]
    if {[string first / $endpoint] < 0} {
        set unit ports
    } elseif {[string first . $endpoint] < 0} {
        set unit top
    } else {
        set unit [lindex [split $endpoint .] 0]
    }
    set slack [sta::time_sta_ui [$path slack]]
    if {![dict exists $worst_by_unit $unit] || $slack < [dict get $worst_by_unit $unit]} {
        dict set worst_by_unit $unit $slack
    }
    dict incr failing_by_unit $unit
}
foreach {unit slack} [lsort -real -stride 2 -index 1 $worst_by_unit] {
    puts $report [format "%-20s %10.1f %10d" $unit $slack [dict get $failing_by_unit $unit]]
}
close $report

report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
