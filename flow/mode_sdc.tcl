source flow/settings.tcl
set_thread_count $threads
set mode $::env(MODE)
set output $::env(MODE_SDC)

# One mode alone, so that the port budgets follow its own clock arrivals at SS and FF, as in a stage that
# times one mode.
read_db $::env(MODE_ODB)
suppress_message STA 1212
define_corners slow fast
foreach lib [kit_libs SS] {
    read_liberty -corner slow $lib
}
foreach lib [kit_libs FF] {
    read_liberty -corner fast $lib
}
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

file mkdir [file dirname $output]
write_sdc -no_timestamp $output.new
file rename -force $output.new $output
