source flow/settings.tcl
# Detailed routing is most of the back end's time, so it takes more of the machine than the other stages.
set route_threads 12
set_thread_count $route_threads
set reports $build_dir/reports
read_db $build_dir/8_grt.odb

set_routing_layers -signal $signal_layers -clock $clock_layers
# The router counts from iteration 0, so an end iteration of 0 runs one. At this size the first took 72 minutes
# at 12 threads and left 158,360 markers, and the second another 71 minutes for 37,889 (run 12). The whole pass
# from a clean checkout to the sign-off verdict has to fit one working session, so it stops after the first.
set end_iteration 0
detailed_route -droute_end_iter $end_iteration -output_drc $reports/9_drt_drc.rpt -verbose 1

# markers by rule and layer
set counts [dict create]
set file [open $reports/9_drt_drc.rpt]
set rule ""
set markers 0
while {[gets $file line] >= 0} {
    if {[regexp {^\s*violation type:\s*(.+?)\s*$} $line -> rule]} {
        incr markers
        continue
    }
    if {$rule ne "" && [regexp {^\s*bbox = .* on Layer (\S+)} $line -> layer]} {
        dict incr counts "$rule $layer"
        set rule ""
    }
}
close $file
set total [tcl::mathop::+ 0 {*}[dict values $counts]]
if {$total != $markers} {
    error "read $total of the $markers markers in the router's report"
}
# The router's report file holds at most 10,000 markers of each type (run 23: 56,443 listed of the 182,686 it
# counted), so the total is the router's own count, and the table below covers only the listed markers.
set counted [drt::detailed_route_num_drvs]
set report [open $reports/9_drt.txt w]
puts $report "detailed route of 8_grt.odb, $counted violations after the last iteration in the router's count"
puts $report "listed in its report by rule and layer, at most 10,000 of each type: $total"
dict for {key count} $counts {
    puts $report [format "%-40s %6d" $key $count]
}
close $report

write_db $build_dir/9_drt.odb
