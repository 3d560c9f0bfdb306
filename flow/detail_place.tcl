source flow/settings.tcl
# Pinned at six threads, as global placement is, so that a run repeats exactly.
set_thread_count 6
set stage_input $build_dir/5_stitch.odb
source flow/load.tcl
source flow/padding.tcl
read_sdc constraints/func.sdc
estimate_parasitics -placement

# port buffers
# buffer_ports passes over inputs held by case analysis, so the test controls get theirs by name.
set held_inputs {scan_en scan_mode}
buffer_ports -inputs -outputs
foreach port $held_inputs {
    insert_buffer -net $port -buffer_cell [lindex $pass_buffer 0] -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# Case analysis hides the nets of the held test controls from repair, so they are freed for a second pass.
repair_design
unset_case_analysis [get_ports $held_inputs]
repair_design
set_case_analysis 0 [get_ports $held_inputs]

# The kit's dont-use list keeps the scan flops at SDFHx1, whose output slews past 200 ps on the packers'
# control nets (run 30); repair may size them here. One repair_timing call stops on its own progress rule,
# and a further call on its result still finds moves, so it is repeated while a round gains 2 ps or more,
# four rounds at most: on the timing-driven placement the rounds gave -110.2, -83.4 and -77.2 ps from
# -393.5 ps (run 38).
# Buffer removal is skipped. Its move times every candidate buffer by name and took most of a two-hour
# round while removing 29 buffers (run 44); without it the same database went from -430.5 ps to -60.9 ps in
# the first round and -51.3 ps in the second (run 45).
unset_dont_use [get_lib_cells */SDFHx*]
set previous [sta::worst_slack -max]
puts "repair start: worst slack $previous"
for {set round 1} {$round <= 4} {incr round} {
    repair_timing -setup -repair_tns 100 -skip_buffer_removal
    set now [sta::worst_slack -max]
    puts "repair round $round: worst slack $now"
    if {$now - $previous < 2.0} {
        break
    }
    set previous $now
}
set_dont_use $dont_use
# Repair drops some buffers inside the keep-out or a pin channel, which have no rows, farther from the nearest
# row than the legalizer's default reach of about 27 um (run 50 stopped on three).
detailed_placement -max_displacement {100 100}
optimize_mirroring

# flop flavour at failing endpoints
# Repair sizes the cells along a failing path but keeps the flavour of the flop that ends it, and a scan flop
# of the first flavour needs about 5 ps more setup than its SLVT twin of the same footprint (run 45). Every flop
# that still ends a failing path takes its twin, so no cell moves.
estimate_parasitics -placement
set endpoint_flops {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set cell [get_cells -quiet -of_objects [$path pin]]
    if {$cell ne ""} {
        lappend endpoint_flops [get_full_name $cell]
    }
}
set report [open $build_dir/reports/6_dpl_flops.txt w]
foreach name [lsort -unique $endpoint_flops] {
    set flop [get_cells $name]
    set master [get_property $flop ref_name]
    if {[string match SDF* $master] && [regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin]} {
        replace_cell $flop $twin
        puts $report "$name $master $twin"
    }
}
close $report
puts "endpoint flops: worst slack [sta::worst_slack -max]"
check_placement -verbose
global_connect

report_design_area

# cells by threshold flavour
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavour] && [[$inst getMaster] getType] eq "CORE"} {
        dict incr counts $flavour
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set report [open $build_dir/reports/6_dpl_cells.txt w]
dict for {flavour count} $counts {
    puts $report [format "%-4s %7d %5.1f %%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts $report [format "%-4s %7d" all $total]
close $report

write_db $build_dir/6_dpl.odb
