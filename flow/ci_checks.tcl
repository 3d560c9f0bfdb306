source flow/settings.tcl
set_thread_count $threads
set stage_input $build_dir/5_stitch.odb
source flow/load.tcl
set mode $::env(MODE)
set block [ord::get_db_block]
set failures {}

proc fail {what} {
    lappend ::failures $what
}

proc overlaps {box other} {
    lassign $box x1 y1 x2 y2
    lassign $other u1 v1 u2 v2
    return [expr {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2}]
}

proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Every message while the constraints are read counts as a fault, so a name that matches nothing stops CI.
if {[catch {tee -variable sdc_messages -quiet "read_sdc constraints/$mode.sdc"} error]} {
    fail "sdc: $error"
    set sdc_messages ""
}
foreach line [split $sdc_messages \n] {
    if {[regexp {WARNING|ERROR} $line]} {
        fail "sdc: $line"
    }
}

# Constant pins, and data pins whose clocks are all stopped, are left untimed by the mode itself.
proc constant {pin} {
    return [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
}

proc idle {pin} {
    if {[constant $pin]} {
        return 1
    }
    set stopped {}
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "setup"} {
            lappend stopped [constant [$edge from_pin]]
        }
    }
    $edges finish
    return [expr {[llength $stopped] && 0 ni $stopped}]
}

# An input that the mode's constants keep from every register, clock and output has nothing to time.
proc blocked {port} {
    set waiting [$port vertices]
    set seen {}
    while {[llength $waiting]} {
        set waiting [lassign $waiting vertex]
        if {[dict exists $seen $vertex]} {
            continue
        }
        dict set seen $vertex 1
        set pin [$vertex pin]
        if {[constant $pin]} {
            continue
        }
        if {$pin ne $port && ([$pin is_top_level_port] || [sta::is_clock $pin])} {
            return 0
        }
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] ni {wire combinational}} {
                $edges finish
                return 0
            }
            if {[$edge sim_timing_sense] ne "none"} {
                lappend waiting [$edge to]
            }
        }
        $edges finish
    }
    return 1
}

# unconstrained endpoints, ports without delay, unclocked registers, loops
sta::worst_slack_cmd max
set kinds {
    "input without delay" {1 0 0 0 0 0 0}
    "output without delay" {0 1 0 0 0 0 0}
    "register without clock" {0 0 0 1 0 0 0}
    "unconstrained endpoint" {0 0 0 0 1 0 0}
    "combinational loop" {0 0 0 0 0 1 0}
    "generated clock" {0 0 0 0 0 0 1}
}
set untimed {}
foreach {kind flags} $kinds {
    foreach finding [sta::check_timing_cmd {*}$flags] {
        foreach label [lrange $finding 1 end] {
            set pin [sta::find_pin $label]
            if {$pin ne "NULL" && [idle $pin]} {
                continue
            }
            if {$kind eq "input without delay" && [blocked $pin]} {
                continue
            }
            if {$kind eq "unconstrained endpoint"} {
                lappend untimed $label
                continue
            }
            fail "$kind: $label"
        }
    }
}

# An endpoint that this mode leaves untimed passes if another mode times it, which ci_endpoints.py settles.
set file [open $build_dir/reports/ci_$mode.untimed w]
puts $file [join $untimed \n]
close $file
set file [open $build_dir/reports/ci_$mode.timed w]
foreach end [find_timing_paths -path_delay max -group_path_count 10000000] {
    puts $file [get_full_name [$end pin]]
}
close $file

# The layout does not change between modes, so macros and supplies are judged in the main mode only.
if {$mode eq "func"} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
    set core [corners [$block getCoreArea]]
    set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
    if {[llength $macros] != 20} {
        fail "macros: [llength $macros] found, 20 planned"
    }
    set blockages [lmap blockage [$block getBlockages] { corners [$blockage getBBox] }]
    foreach inst $macros {
        set name [$inst getName]
        set box [corners [$inst getBBox]]
        lassign $box left bottom right top
        lassign [$inst getLocation] x y
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "macro $name is [$inst getPlacementStatus], not fixed"
        }
        if {$left < [lindex $core 0] || $bottom < [lindex $core 1] || $right > [lindex $core 2] || $top > [lindex $core 3]} {
            fail "macro $name lies outside the core"
        }
        if {$x % $grid || $y % $grid} {
            fail "macro $name is off the manufacturing grid"
        }
        foreach other $macros {
            if {[string compare $name [$other getName]] < 0 && [overlaps $box [corners [$other getBBox]]]} {
                fail "macro $name overlaps [$other getName]"
            }
        }
        foreach blockage $blockages {
            if {[overlaps $box $blockage]} {
                fail "macro $name overlaps a placement blockage"
            }
        }
    }

    # supplies: every supply pin on its net, and each grid joined to its pins
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                fail "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
    set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 0
    set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 0
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net -floorplanning} message]} {
            fail "supply: $net grid, $message"
        }
    }
}

set report [open $build_dir/reports/ci_$mode.txt w]
puts $report "mode $mode: [llength $failures] faults"
foreach failure $failures {
    puts $report $failure
    puts $failure
}
close $report
if {[llength $failures]} {
    exit 1
}
