# Every mode at SS and FF, one scene for each pair. Each mode's constraints come from a session of its own
# (flow/mode_sdc.tcl), which chose the port budgets' reference pins on the same database: the budgets' helper
# reads every clock arrival at a register, and in a session that times several modes it stops on a clock
# that another mode defines.
set flow_modes {func shift capture}
set flow_corners {SS FF}

set read_libs [dict create]
foreach corner $flow_corners {
    foreach lib [kit_libs $corner] {
        if {![dict exists $read_libs $lib]} {
            read_liberty $lib
            dict set read_libs $lib 1
        }
    }
}
foreach mode $flow_modes {
    set_mode $mode
    foreach corner $flow_corners {
        define_scene ${mode}_$corner -mode $mode -liberty [kit_libs $corner]
    }
}

# The layer values are kept per scene, and estimate_parasitics stops on an assertion when they were set
# before the scenes were defined.
source $platform/setRC.tcl

# OpenSTA puts SDC commands in the mode of the command scene, and set_mode or read_sdc -mode on a mode that
# already exists does not change it, so each mode is read with one of its own scenes current.
set flow_clocks [dict create]
foreach mode $flow_modes {
    set constraints ${mode_constraints}_$mode.sdc
    if {![file exists $constraints]} {
        error "no constraints of $mode mode for this database ($constraints)"
    }
    sta::set_cmd_scene [sta::find_scene ${mode}_SS]
    read_sdc $constraints
    dict set flow_clocks $mode [lsort [lmap clock [all_clocks] { get_name $clock }]]
    if {![llength [dict get $flow_clocks $mode]]} {
        error "$constraints defines no clock"
    }
}
sta::set_cmd_scene [sta::find_scene func_SS]

# Worst setup and hold of each clock in each scene. Path groups are looked up in the command scene's mode,
# so each scene is made current while it is reported.
proc scene_slacks {} {
    set lines [list [format "%-8s %-6s %-10s %12s %12s" mode corner clock "setup (ps)" "hold (ps)"]]
    dict for {mode clocks} $::flow_clocks {
        foreach corner $::flow_corners {
            sta::set_cmd_scene [sta::find_scene ${mode}_$corner]
            foreach clock $clocks {
                set slacks {}
                foreach side {max min} {
                    set path [find_timing_paths -path_group $clock -path_delay $side -scenes ${mode}_$corner -group_path_count 1]
                    lappend slacks [expr {[llength $path] ? [format %.1f [sta::time_sta_ui [[lindex $path 0] slack]]] : "-"}]
                }
                lappend lines [format "%-8s %-6s %-10s %12s %12s" $mode $corner $clock {*}$slacks]
            }
        }
    }
    sta::set_cmd_scene [sta::find_scene func_SS]
    return $lines
}

# Worst hold and endpoints below 0 ps in each scene, then the verdict. A scene without a single hold path was
# not timed, which stops the stage.
proc scene_hold {} {
    set lines {}
    set misses {}
    dict for {mode clocks} $::flow_clocks {
        foreach corner $::flow_corners {
            set scene ${mode}_$corner
            sta::set_cmd_scene [sta::find_scene $scene]
            set worst [lmap path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1] { $path slack }]
            if {![llength $worst]} {
                error "no hold path in $mode mode at $corner"
            }
            set slack [sta::time_sta_ui [tcl::mathfunc::min {*}$worst]]
            set failing 0
            foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
                if {[$path slack] < 0} {
                    incr failing
                }
            }
            lappend lines [format "hold %-8s %-3s %10.1f ps, %d endpoints below 0" $mode $corner $slack $failing]
            if {$slack < 0} {
                lappend misses [format "%s %s %.1f ps" $mode $corner $slack]
            }
        }
    }
    sta::set_cmd_scene [sta::find_scene func_SS]
    if {[llength $misses]} {
        lappend lines "hold MISSED: [join $misses {, }]"
    } else {
        lappend lines "hold met in every mode at SS and FF"
    }
    return $lines
}
