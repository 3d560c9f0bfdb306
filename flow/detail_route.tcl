source flow/settings.tcl
source flow/route_retry.tcl
# Detailed routing runs alone on the machine, in a stage of its own that starts from the saved global route.
# Run 23's first iteration took 32.2 GB at 12 threads, which leaves room for two more.
set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 14}]
set_thread_count $route_threads
set reports $build_dir/reports
set block_input $build_dir/8_grt.odb

# The router writes the database after every iteration into the snapshot folder, under the checksum of the
# global route it started from, and a stage that starts again on the same global route resumes from the
# second newest snapshot (the newest may have been cut off in its writing). A resumed call keeps the wires
# and starts the router's schedule again from its incremental passes. Only the three newest snapshots are
# kept.
set snapshots $build_dir/9_drt_snapshots
set input_sum [lindex [exec md5sum $block_input] 0]
set resume_from ""
if {[file exists $snapshots/input.md5]} {
    set file [open $snapshots/input.md5]
    set saved_sum [string trim [read $file]]
    close $file
    if {$saved_sum eq $input_sum} {
        set saved [lsort -command {apply {{a b} { expr {[file mtime $b] - [file mtime $a]} }}} \
            [glob -nocomplain $snapshots/call*/drt_iter*.odb]]
        if {[llength $saved] >= 2} {
            set resume_from [lindex $saved 1]
        }
    }
}
if {$resume_from eq ""} {
    file delete -force $snapshots
    file mkdir $snapshots
    set file [open $snapshots/input.md5 w]
    puts $file $input_sum
    close $file
}
set call 1
while {[file exists $snapshots/call$call]} {
    incr call
}
file mkdir $snapshots/call$call

set block_read [expr {$resume_from eq "" ? $block_input : $resume_from}]
puts "detailed route: reading $block_read"
read_db $block_read
set block [ord::get_db_block]

# fill and decap cells
# Every free site is filled before routing, decap cells first and widest first, so that the router sees their
# M1 and the final database holds far fewer fill cells (about 317,000 on run 48's placement, where run 23 had
# 990,719 plain fillers). The placer takes each gap's flavour from its neighbours. A snapshot holds them
# already.
set fill_cells {}
foreach flavour $vt_flavours {
    foreach width {10 6 4 2 1} {
        lappend fill_cells DECAPx${width}_ASAP7_75t_$flavour
    }
}
foreach flavour $vt_flavours {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
if {$resume_from eq ""} {
    filler_placement $fill_cells
    global_connect
}
set fill_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        incr fill_count
    }
}

detailed_route_debug -snapshot_dir $snapshots/call$call
set_debug_level DRT snapshot 1
set pruner [exec sh -c "while kill -0 [pid] 2>/dev/null; do ls -t $snapshots/call*/drt_iter*.odb 2>/dev/null | tail -n +4 | xargs -r rm -f; sleep 30; done" &]

set_routing_layers -signal $signal_layers -clock $clock_layers
# No iteration cap: the router runs until it converges. A marker report after every iteration shows where
# the violations that remain lie (flow/marker_map.py).
route_with_retry -output_drc $reports/9_drt_drc.rpt -drc_report_iter_step 1 -verbose 1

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
if {$resume_from ne ""} {
    puts $report "resumed from [file tail [file dirname $resume_from]]/[file tail $resume_from] of an earlier call on the same global route"
}
puts $report "fill and decap cells placed before routing: $fill_count"
puts $report "listed in its report by rule and layer, at most 10,000 of each type: $total"
dict for {key count} $counts {
    puts $report [format "%-40s %6d" $key $count]
}
close $report

write_db $build_dir/9_drt.odb
exec kill $pruner

