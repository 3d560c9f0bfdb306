source flow/settings.tcl
set_thread_count $threads
set stage_input $build_dir/5_stitch.odb
source flow/load.tcl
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

repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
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
