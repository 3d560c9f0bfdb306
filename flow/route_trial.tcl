# A first global route of the tree database with other layer adjustments or router options, outside the flow's
# stages, to judge them before a whole route stage runs. TRIAL names the folder under the build,
# TRIAL_ADJUSTMENTS gives layer and share pairs as flow/global_route.tcl does, and TRIAL_OPTIONS any further
# options of global_route.
source flow/settings.tcl
set trial_threads [expr {[info exists ::env(TRIAL_THREADS)] ? $::env(TRIAL_THREADS) : 4}]
set_thread_count $trial_threads
set trial $::env(TRIAL)
set layer_adjustments $::env(TRIAL_ADJUSTMENTS)
set route_options [expr {[info exists ::env(TRIAL_OPTIONS)] ? $::env(TRIAL_OPTIONS) : ""}]
set trial_dir $build_dir/trials/$trial
file mkdir $trial_dir

read_db $build_dir/7_cts.odb
suppress_message STA 1212
set mode_constraints $build_dir/sdc/7_cts
source flow/scenes.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set start [clock seconds]
tee -variable first_route [list global_route -allow_congestion -verbose -congestion_iterations 40 \
    -congestion_report_file $trial_dir/congestion.rpt {*}$route_options]
set route_minutes [expr {([clock seconds] - $start) / 60.0}]
grt::write_segments $trial_dir/segments
estimate_parasitics -global_routing

set report [open $trial_dir/first_route.txt w]
puts $report "first global route of 7_cts.odb, layer adjustments $layer_adjustments, options {$route_options},\
    $trial_threads threads, [format %.1f $route_minutes] min"
foreach line [split $first_route \n] {
    if {[regexp {^(Layer|-{5}|M\d|Total)} [string trim $line]] ||
        [regexp {(Total wirelength|Total number of vias|overflow)} $line]} {
        puts $report $line
    }
}
puts $report ""
puts $report [join [scene_slacks] \n]
close $report

# The worst setup paths of each link clock in functional mode at SS, with each net's load and each pin's slew,
# so that a detour shows as a load far above its fanout's.
sta::set_cmd_scene [sta::find_scene func_SS]
foreach clock [dict get $flow_clocks func] {
    report_checks -path_delay max -path_group $clock -scenes func_SS -group_path_count 5 -endpoint_path_count 1 \
        -fields {slew capacitance fanout} -digits 1 > $trial_dir/paths_$clock.txt
}

# The trial's database can be given to flow/detail_route.tcl as 8_grt.odb of a scratch build folder.
write_db $trial_dir/8_grt.odb
