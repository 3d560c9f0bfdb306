source flow/settings.tcl
set database $::env(CLOCK_ODB)
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set result $::env(CLOCK_RESULT)

read_db $database
suppress_message STA 1212
foreach lib [kit_libs $corner] {
    read_liberty $lib
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# A routed database is judged on its extracted parasitics only, never on estimates.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? [string map [list CORNER $corner] $::env(CLOCK_SPEF)] : ""}]
if {$routed} {
    if {$spef eq "" || ![file exists $spef]} {
        error "$database is routed, and no extracted parasitics were found for $corner (CLOCK_SPEF '$spef')"
    }
    read_spef $spef
    set parasitics "extracted, [file tail $spef]"
    # The flow writes a note beside each SPEF that says how it was made, and the table shows it.
    if {[file exists $spef.source]} {
        set note [open $spef.source]
        regsub {^\S+: } [string trim [read $note]] {} parasitics
        close $note
    }
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set block [ord::get_db_block]
source checks/clock_tree/sinks.tcl
set clock_nets [dict create]

# domain: root cell and the clock that reaches it in each mode
set domains {
    sw       {u_occ_sw.mode_mux.mux {func sw_clk shift scan_clk capture sw_clk}}
    dev      {u_occ_dev.mode_mux.mux {func dev_clk shift scan_clk capture dev_clk}}
    register {u_apb_clock_mux.mux {func apb_clk shift scan_clk capture scan_clk}}
}

# The late arrival of the rising edge at the pin, from either edge of the clock, less that edge's time.
proc latency {pin clock} {
    set latest ""
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name edge] || $name ne $clock} {
            continue
        }
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]}]
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
    }
    $paths finish
    return $latest
}

sta::worst_slack_cmd max
set file [open $result w]
dict for {domain spec} $domains {
    lassign $spec root clocks
    set clock [dict get $clocks $mode]
    if {[sta::find_clock $clock] eq "NULL"} {
        error "$mode.sdc defines no clock $clock"
    }
    set sinks [clock_sinks $root]
    set times {}
    set unreached 0
    set early ""
    set late ""
    foreach iterm $sinks {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            error "the timer has no pin $name"
        }
        set time [latency $pin $clock]
        if {$time eq ""} {
            incr unreached
            continue
        }
        if {$early eq "" || $time < [lindex $early 0]} {
            set early [list $time $name]
        }
        if {$late eq "" || $time > [lindex $late 0]} {
            set late [list $time $name]
        }
    }
    if {$late eq ""} {
        puts $file [format "domain %s %s %s %s %d %d - - - -" $domain $mode $corner $clock [llength $sinks] $unreached]
        continue
    }
    puts $file [format "domain %s %s %s %s %d %d %.1f %.1f %s %s" $domain $mode $corner $clock [llength $sinks] $unreached \
        [expr {[lindex $early 0] * 1e12}] [expr {[lindex $late 0] * 1e12}] [lindex $early 1] [lindex $late 1]]
}

# Every net of the trees must carry extracted parasitics, or the figures above would leave its wire out.
if {$routed} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n?(.*)$} $text -> whole listed partial rest]} {
        error "unreadable parasitic annotation report:\n$text"
    }
    set missing [dict create]
    foreach name [concat [split $listed \n] [split $rest \n]] {
        set name [string map {\\ {}} [string trim $name]]
        if {$name ne ""} {
            dict set missing $name 1
        }
    }
    set bare {}
    dict for {name net} $clock_nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                if {[dict exists $missing [string map {\\ {}} $driver]]} {
                    lappend bare $name
                }
            }
        }
    }
    if {[llength $bare]} {
        error "[llength $bare] of [dict size $clock_nets] clock nets lack parasitics in [file tail $spef], among them [lrange [lsort $bare] 0 4]"
    }
}

# cells by threshold flavour, without taps, fill and decap
set total 0
set low 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr low
    }
}
puts $file "cells $low $total"
puts $file "parasitics $parasitics"
close $file
