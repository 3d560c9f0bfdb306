import sys

from openroad import Design, Tech

database, spef_stem, mode, report_path = sys.argv[1:5]
corners = {"slow": "SS", "fast": "FF"}

tech = Tech()
design = Design(tech)


def tcl(command):
    return design.evalTclString(command)


tcl("source flow/settings.tcl")
tcl(f"read_db {database}")
tcl("suppress_message STA 1212")
tcl(f"define_corners {' '.join(corners)}")
for corner, kit_corner in corners.items():
    tcl(f"foreach lib [kit_libs {kit_corner}] {{ read_liberty -corner {corner} $lib }}")

# The parasitics come before the constraints, because the port budgets are taken from the clock arrivals.
# The stage writes one file for each of its scenes, named by mode and corner.
for corner, kit_corner in corners.items():
    tcl(f"read_spef -corner {corner} {spef_stem}_{mode}_{kit_corner}.spef")
tcl("set ::clock_tree_built 1")
tcl(f"read_sdc constraints/{mode}.sdc")

clocks = sorted(tcl("lmap clock [all_clocks] { get_name $clock }").split())
if not clocks:
    sys.exit(f"{mode}.sdc defines no clock")
lines = [f"{mode}, 5% OCV, parasitics of {spef_stem}", f"{'clock':<10} {'corner':<6} {'setup (ps)':>12} {'hold (ps)':>12}"]
for clock in clocks:
    for corner in corners:
        slacks = []
        for side in ("max", "min"):
            value = tcl(f"set path [find_timing_paths -path_group {clock} -path_delay {side} -corner {corner} -group_path_count 1]; "
                        f"expr {{[llength $path] ? [format %.1f [sta::time_sta_ui [[lindex $path 0] slack]]] : \"-\"}}")
            slacks.append(value)
        lines.append(f"{clock:<10} {corner:<6} {slacks[0]:>12} {slacks[1]:>12}")
with open(report_path, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
