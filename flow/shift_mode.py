import sys

from openroad import Design, Tech

source, target = sys.argv[1:3]
corners = {"slow": "SS", "fast": "FF"}
hold_margin = 5

tech = Tech()
design = Design(tech)


def tcl(command):
    return design.evalTclString(command)


tcl("source flow/settings.tcl")
tcl("set_thread_count $threads")
tcl(f"read_db {source}")
tcl("source flow/padding.tcl")
tcl("suppress_message STA 1212")
tcl(f"define_corners {' '.join(corners)}")
for corner, kit_corner in corners.items():
    tcl(f"foreach lib [kit_libs {kit_corner}] {{ read_liberty -corner {corner} $lib }}")
tcl("source $platform/setRC.tcl")
tcl("set_routing_layers -signal $signal_layers -clock $clock_layers")
tcl("set_dont_use $dont_use")
tcl("set_wire_rc -clock -layer M5")
tcl("set ::clock_tree_built 1")
tcl("read_sdc constraints/shift.sdc")

# scan_clk is held in functional mode, so the tree builder saw no clock on its net from the north pin to both
# controllers and the register clock mux. That net gets a tree of its own here.
tcl("clock_tree_synthesis -clk_nets scan_clk -root_buf BUFx16f_ASAP7_75t_SL -buf_list {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} "
    "-apply_ndr none -dont_use_dummy_load")
tcl("repair_clock_nets")
tcl("detailed_placement -max_displacement {100 100}")
tcl("estimate_parasitics -placement")

# Shift hold at both corners. Setup is that of shift mode only, whose period leaves it wide margins.
before = tcl("format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]")
tcl(f"repair_timing -hold -hold_margin {hold_margin} -max_buffer_percent 40")
tcl("detailed_placement -max_displacement {100 100}")
tcl("check_placement")
tcl("global_connect")
after = tcl("format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]")
print(f"shift_mode: hold slack {before} ps before repair, {after} ps after")
tcl(f"write_db {target}")
