set macro_channel 12.0
set macro_gap 2.0
set stack_top_gap 2.4
# A column whose pins face the back of the next column sends all its pins up that channel or over the next column
# on M6. At 8 and 12 um, with about 850 pins a column, global routing overflowed M4 and M6 there, so these channels are wider.
set pin_channel 24.0
set macro_y_step 0.048

# macro groups by master and by the direction named in the instance path
set groups [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set words [regexp -all -inline {[a-z0-9]+} [string tolower [$inst getName]]]
    set directions [lmap word {w2e e2w} { if {$word ni $words} continue; set word }]
    switch [$master getName] {
        fakeram_256x128 { set group host_replay; set needed host }
        fakeram7_64x256 { set group device_replay; set needed dev }
        fakeregfile_64x64 { set group [lindex $directions 0]_header; set needed [lindex $directions 0] }
        fakeregfile_128x64 { set group [lindex $directions 0]_data; set needed [lindex $directions 0] }
        default { error "macro [$inst getName] has an unplanned master [$master getName]" }
    }
    if {[llength $directions] > 1 || $needed eq "" || $needed ni $words} {
        error "macro [$inst getName] of [$master getName] has no single direction word ($needed) in its path"
    }
    dict lappend groups $group $inst
}
foreach {group count} {host_replay 2 device_replay 2 w2e_header 4 e2w_header 4 w2e_data 4 e2w_data 4} {
    if {![dict exists $groups $group] || [llength [dict get $groups $group]] != $count} {
        error "expected $count macros in $group"
    }
    set names [lsort -dictionary [lmap inst [dict get $groups $group] { $inst getName }]]
    dict set groups $group [lmap name $names { $block findInst $name }]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

# A column stands on the south edge of the core. Its y steps are kept on the M4 track pitch so that every macro pin is on track.
proc place_column {insts x orient} {
    set y $::core_margin
    foreach inst $insts {
        lassign [macro_size $inst] width height
        set y [expr {ceil($y / $::macro_y_step - 1e-6) * $::macro_y_step}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        set y [expr {$y + $height + $::macro_gap}]
    }
    return [expr {$y - $::macro_gap}]
}

# spine, from the keep-out edge westwards
lassign [macro_size [lindex [dict get $groups device_replay] 0]] stack_width stack_height
set stack_x [expr {$keepout_x - $stack_width}]
set y [expr {$core_margin + $core_height - $stack_top_gap}]
foreach inst [dict get $groups device_replay] {
    set y [expr {floor(($y - $stack_height) / $macro_y_step + 1e-6) * $macro_y_step}]
    place_macro -macro_name [$inst getName] -location [list $stack_x $y] -orientation MY
    set y [expr {$y - $macro_gap}]
}
set stack_bottom [expr {$y + $macro_gap}]
if {$stack_bottom < $keepout_y + $macro_halo} {
    error "the device replay stack reaches down to the keep-out"
}

set column_width [lindex [macro_size [lindex [dict get $groups w2e_header] 0]] 0]
set x [snap [expr {$stack_x - $macro_channel - $column_width}] $site_width]
set top [place_column [dict get $groups w2e_header] $x MY]
set x [snap [expr {$x - $pin_channel - $column_width}] $site_width]
set top [expr {max($top, [place_column [dict get $groups w2e_data] $x MY])}]
set x [snap [expr {$x - $macro_gap - $column_width}] $site_width]
set top [expr {max($top, [place_column [dict get $groups e2w_data] $x R0])}]
set x [snap [expr {$x - $pin_channel - $column_width}] $site_width]
set top [expr {max($top, [place_column [dict get $groups e2w_header] $x R0])}]

# host replay pair, pins facing each other across a channel
lassign [dict get $groups host_replay] host_west host_east
set host_width [lindex [macro_size $host_east] 0]
set x [snap [expr {$x - $pin_channel - $host_width}] $site_width]
place_column [list $host_east] $x R0
set x [snap [expr {$x - $macro_channel - $host_width}] $site_width]
place_column [list $host_west] $x MY

set west_band [expr {$x - $side_margin}]
if {$west_band < $macro_channel} {
    error "the west band is only $west_band um wide"
}
if {$top > $core_margin + $core_height} {
    error "a macro column rises above the core"
}
