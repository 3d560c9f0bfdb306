source flow/settings.tcl
set_thread_count $threads
read_db $build_dir/9_drt.odb

# Every free site gets a plain filler of its neighbours' flavour. Decap cells are left out because their M1 can
# come too close to routed wires.
set fillers {}
foreach flavour $vt_flavours {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fillers {TAPCELL_ASAP7_75t_L}] $build_dir/final.v
