source flow/settings.tcl
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]
source checks/clock_tree/sinks.tcl
set chain_length 12
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# The first sw_clk flop by name gets a chain of buffers ahead of its clock pin.
set flops {}
foreach iterm [clock_sinks u_occ_sw.mode_mux.mux] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
        lappend flops [list [[$iterm getInst] getName] $iterm]
    }
}
if {![llength $flops]} {
    error "no sw_clk flop in $::env(CLOCK_ODB)"
}
lassign [lindex [lsort -index 0 $flops] 0] name iterm
set net [$iterm getNet]
$iterm disconnect
lassign [[$iterm getInst] getLocation] x y
for {set step 0} {$step < $chain_length} {incr step} {
    set inst [odb::dbInst_create $block $buffer clock_check_delay_$step]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block clock_check_delay_net_$step]
    [$inst findITerm Y] connect $net
}
$iterm connect $net
set file [open $::env(CLOCK_DELAYED_PIN) w]
puts $file "$name/[[$iterm getMTerm] getName]"
close $file
write_db $::env(CLOCK_DELAYED_ODB)
