# Setup timing of the synthesized netlist on the floorplan database, with no wires: pin loads only, cells as
# synthesis left them, at SS in func mode. It judges the logic depth of an RTL change before placement; it is
# no placement figure. Writes the worst slack of each link clock, the count of failing endpoints, and the
# worst slack of each start point within 30 ps of failing (register bits folded to [*]).
source flow/settings.tcl
set stage_input $build_dir/2_floorplan.odb
source flow/load.tcl
set_thread_count $threads
read_sdc constraints/func.sdc

set report [open $build_dir/reports/netlist_timing.txt w]
foreach group {sw_clk dev_clk} {
    # Each search frees the paths of the one before, so a slack is read before the next search.
    set paths [find_timing_paths -path_delay max -group_path_count 1 -path_group $group]
    if {[llength $paths] != 1} {
        error "netlist timing: no path in group $group"
    }
    set group_worst [sta::time_sta_ui [[lindex $paths 0] slack]]
    set failing [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                              -slack_max 0 -path_group $group]]
    puts $report [format "%s worst %.1f ps, %d failing endpoints" $group $group_worst $failing]
    set worst [dict create]
    set count [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max 30 -path_group $group] {
        set names [lmap p [[$path path] pins] {get_full_name $p}]
        set start [lindex $names end]
        set clock_at [lsearch -regexp $names {/CLK$}]
        if {$clock_at > 0} {
            set start [lindex $names [expr {$clock_at - 1}]]
        }
        regsub -all {\[[0-9]+\]} $start {[*]} start
        set slack [sta::time_sta_ui [$path slack]]
        if {![dict exists $worst $start] || $slack < [dict get $worst $start]} {
            dict set worst $start $slack
        }
        dict incr count $start
    }
    foreach start [lsort -command {apply {{a b} {upvar worst w; expr {[dict get $w $a] < [dict get $w $b] ? -1 : 1}}}} [dict keys $worst]] {
        puts $report [format "  %8.1f ps %4d endpoints from %s" [dict get $worst $start] [dict get $count $start] $start]
    }
}
close $report
