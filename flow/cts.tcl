source flow/settings.tcl
set_thread_count $threads
set block_input $build_dir/6_dpl.odb

# Setup is judged at SS and hold at FF, so both corners are loaded. The design has no generated clock, whose
# latency would mix the corners in one session.
read_db $block_input
source flow/padding.tcl
suppress_message STA 1212
define_corners slow fast
foreach lib [kit_libs SS] {
    read_liberty -corner slow $lib
}
foreach lib [kit_libs FF] {
    read_liberty -corner fast $lib
}
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# The platform estimates clock wires at 51 ohm/um, which is far above the M5 and M6 trunks the router gives them.
set clock_wire_layer M5
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The keep-out and the pin channels have no rows, so cells that repair drops there need a long reach.
set legal_reach {100 100}

# clock domains: root cell, link port, scan port
set domains {
    sw       {u_occ_sw.mode_mux.mux sw_clk scan_clk}
    dev      {u_occ_dev.mode_mux.mux dev_clk scan_clk}
    register {u_apb_clock_mux.mux apb_clk scan_clk}
}

proc root_net {root} {
    set inst [$::block findInst $root]
    if {$inst eq "NULL"} {
        error "clock root $root is not in the design"
    }
    return [[$inst findITerm Y] getNet]
}

# Register and macro clock pins below a net, through clock gates and buffers.
proc clock_sinks {net} {
    set sinks {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock]} {
                lappend sinks $iterm
            } elseif {[string match ICG* [$master getName]]} {
                lappend pending [[[$iterm getInst] findITerm GCLK] getNet]
            } elseif {[$master isSequential]} {
                lappend sinks $iterm
            } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $sinks
}

proc port_xy {name} {
    set box [[$::block findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# controller placement
# The port leg and the tree below the root add up, so each controller goes where the longer of its two port
# legs plus the Manhattan reach to its farthest sink is least. That reach needs only the extremes of x+y and x-y.
set core [$block getCoreArea]
set step [expr {$dbu * 2}]
set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [expr {round($macro_halo * $dbu)}]
        lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set controller_report [open $build_dir/reports/7_cts_controllers.txt w]
puts $controller_report [format "%-9s %6s %16s %16s %10s %10s %10s" domain sinks "before (um)" "after (um)" "port (um)" "reach (um)" "sum (um)"]
dict for {domain spec} $domains {
    lassign $spec root link_port scan_port
    set sinks [clock_sinks [root_net $root]]
    if {![llength $sinks]} {
        error "clock root $root reaches no register"
    }
    set sums {}
    set differences {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend sums [expr {$x + $y}]
        lappend differences [expr {$x - $y}]
    }
    set sum_low [tcl::mathfunc::min {*}$sums]
    set sum_high [tcl::mathfunc::max {*}$sums]
    set difference_low [tcl::mathfunc::min {*}$differences]
    set difference_high [tcl::mathfunc::max {*}$differences]
    set ports [list [port_xy $link_port] [port_xy $scan_port]]

    set best ""
    for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $step} {
        for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $step} {
            set blocked 0
            foreach box $obstacles {
                lassign $box x1 y1 x2 y2
                if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                    set blocked 1
                    break
                }
            }
            if {$blocked} {
                continue
            }
            set reach [expr {max($x + $y - $sum_low, $sum_high - $x - $y, $x - $y - $difference_low, $difference_high - $x + $y)}]
            set leg [expr {max([distance [list $x $y] [lindex $ports 0]], [distance [list $x $y] [lindex $ports 1]])}]
            if {$best eq "" || $leg + $reach < [lindex $best 0]} {
                set best [list [expr {$leg + $reach}] $x $y $leg $reach]
            }
        }
    }
    lassign $best cost target_x target_y leg reach

    # The controller's cells, and the clock inverters that serve them alone.
    set prefix [lindex [split $root .] 0]
    set moved {}
    foreach inst [$block getInsts] {
        if {[string match $prefix.* [$inst getName]]} {
            lappend moved $inst
        }
    }
    foreach port [list $link_port $scan_port] {
        foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
            set inst [$iterm getInst]
            if {[$inst getName] in [lmap cell $moved { $cell getName }] || [[$inst getMaster] isSequential]} {
                continue
            }
            set own 1
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$output getNet] getITerms] {
                    if {$load ne $output && ![string match $prefix.* [[$load getInst] getName]]} {
                        set own 0
                    }
                }
            }
            if {$own} {
                lappend moved $inst
            }
        }
    }
    # The cells on the clock path through the controller take the SLVT flavour, which is ahead of every sink.
    foreach inst $moved {
        set master [[$inst getMaster] getName]
        if {[regexp {^(ICG|OR2|AO22)\S*_ASAP7_75t_(L|R)$} $master]} {
            $inst swapMaster [[ord::get_db] findMaster [regsub {_(L|R)$} $master _SL]]
        }
    }
    set root_box [[$block findInst $root] getBBox]
    set before [format "%.1f,%.1f" [expr {[$root_box xMin] / double($dbu)}] [expr {[$root_box yMin] / double($dbu)}]]
    foreach inst $moved {
        $inst setLocation $target_x $target_y
        $inst setPlacementStatus PLACED
    }
    puts $controller_report [format "%-9s %6d %16s %16s %10.1f %10.1f %10.1f" $domain [llength $sinks] $before \
        [format "%.1f,%.1f" [expr {$target_x / double($dbu)}] [expr {$target_y / double($dbu)}]] \
        [expr {$leg / double($dbu)}] [expr {$reach / double($dbu)}] [expr {$cost / double($dbu)}]]
}
close $controller_report
detailed_placement -max_displacement $legal_reach
check_placement

# clock pin buffers
# The port's driving cell is too weak for the 130 um to the controller, so buffers of the tree's size stand at
# each clock pin, one for each controller that the pin feeds, since the scan clock runs to all three.
set root_buffer BUFx16f_ASAP7_75t_SL
foreach port {sw_clk dev_clk scan_clk} {
    set port_net [[$block findBTerm $port] getNet]
    set groups [dict create]
    foreach iterm [$port_net getITerms] {
        set group [lindex [split [[$iterm getInst] getName] .] 0]
        dict lappend groups [expr {[string match u_apb* $group] ? "apb" : $group}] $iterm
    }
    lassign [port_xy $port] x y
    dict for {group loads} $groups {
        set name [expr {[dict size $groups] == 1 ? $port : "${port}_$group"}]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $root_buffer] clkbuf_pin_$name]
        set net [odb::dbNet_create $block ${name}_pin]
        $net setSigType CLOCK
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $net
        set master [$buffer getMaster]
        $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}] \
            [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $buffer setPlacementStatus PLACED
    }
}
detailed_placement -max_displacement $legal_reach

# trees
# The link domains get trees of the project's own, and the register domain, with its few hundred flops, the
# tree builder's. The tree builder finds no physical cell for its dummy loads here (CTS-0118), so it balances
# without them, and its latency balancing is off (-no_insertion_delay), since it put chains of delay buffers
# ahead of whole register trees.
source flow/clock_tree.tcl
set tree_report [open $build_dir/reports/7_cts_trees.txt w]
puts $tree_report [format "%-9s %7s %8s %6s %7s  %s" domain levels buffers gates sinks "other loads"]
dict for {domain spec} $domains {
    if {$domain eq "register"} {
        continue
    }
    lassign [build_link_tree $domain [root_net [lindex $spec 0]]] levels buffers gates sinks others
    puts $tree_report [format "%-9s %7d %8d %6d %7d  %s" $domain $levels $buffers $gates $sinks [join $others]]
}
close $tree_report
detailed_placement -max_displacement $legal_reach

read_sdc constraints/func.sdc
set tree_buffers {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis -clk_nets [[root_net [lindex [dict get $domains register] 0]] getName] -root_buf $root_buffer \
    -buf_list $tree_buffers -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 25 \
    -no_insertion_delay -apply_ndr none -dont_use_dummy_load

# The tree builder leaves the wire from each clock pin to its first buffer bare.
repair_clock_nets
detailed_placement -max_displacement $legal_reach

# timing with the tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
report_clock_skew

# The packers miss setup by over 500 ps, which no sizing reaches, so repair takes the worst endpoint alone.
# A pass over a fifth of the failing endpoints had not moved the worst slack after 15 minutes, and with the
# worst endpoint alone the repair still went on through the others for over 10 minutes.
repair_timing -setup -repair_tns 0 -max_passes 30 -max_iterations 100 -skip_last_gasp -verbose

# Hold is repaired with scan_en free, so that the shift paths from each flop's QN to the next SI are timed on
# the domain clocks. scan_mode stays held, because free it would let each link clock reach its flops through
# both inputs of the controller's multiplexer, and every hold check would carry the difference as skew. The
# shift mode gets a hold pass of its own afterwards.
set hold_margin 5
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
set_case_analysis 0 [get_ports scan_en]

detailed_placement -max_displacement $legal_reach
check_placement
global_connect

# worst slack of each clock at each corner
set report [open $build_dir/reports/7_cts_timing.txt w]
puts $report "7_cts func before the shift hold pass, 5% OCV, placement parasitics"
puts $report [format "%-10s %-6s %12s %12s" clock corner "setup (ps)" "hold (ps)"]
foreach group [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    foreach corner {slow fast} {
        set slacks {}
        foreach side {max min} {
            set path [find_timing_paths -path_group $group -path_delay $side -corner $corner -group_path_count 1]
            lappend slacks [expr {[llength $path] ? [format %.1f [sta::time_sta_ui [[lindex $path 0] slack]]] : "-"}]
        }
        puts $report [format "%-10s %-6s %12s %12s" $group $corner {*}$slacks]
    }
}
close $report

write_db $build_dir/7_cts_tree.odb
