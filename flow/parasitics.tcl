source flow/settings.tcl
set_thread_count 4
set database $::env(PARASITICS_ODB)
set corner $::env(PARASITICS_CORNER)
set spef $::env(PARASITICS_SPEF)

read_db $database
suppress_message STA 1212
foreach lib [kit_libs $corner] {
    read_liberty $lib
}

# A database without routing gives nothing to extract. The placement estimate stands in for it only in tests
# of the view steps, and the source file beside the SPEF says which was used.
file mkdir [file dirname $spef]
if {$::env(PARASITICS_SOURCE) eq "placement"} {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file $spef.new
    set source "placement estimate (estimate_parasitics -placement), not an extraction"
} else {
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {!$routed} {
        error "$database has no routed net to extract"
    }
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef.new
    set source "extracted from the routed database with rcx_patterns.rules"
}

file rename -force $spef.new $spef
set note [open $spef.source w]
puts $note "$corner: $source, from $database"
close $note
