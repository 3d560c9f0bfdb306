#!/bin/sh
set -u

if [ $# -lt 2 ]; then
    echo "usage: $0 NETLIST|rtl OUT_DIR [DESIGN_JSON]"
    exit 2
fi

netlist=$1
out=$2
design=${3:-design.json}
here=$(dirname "$0")
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell

fail() {
    echo "occ-sim $netlist: FAIL, $*"
    exit 1
}

for tool in iverilog vvp python3 timeout; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done

cell_models="$cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v
 $cells/asap7sc7p5t_OA_RVT_TT_201020.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
 $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
macro_models=$(ls models/*.sv 2> /dev/null)
[ -n "$macro_models" ] || fail "no macro models in models/"
for file in $cell_models $macro_models; do
    [ -f "$file" ] || fail "$file is missing"
done

mkdir -p "$out"
rm -f "$out/occ_tb.vvp" "$out/occ_probe.svh" "$out/compile.log" "$out/sim.log" "$out/cone.v" "$out/cone_count.txt"

# design sources and the controller outputs
if [ "$netlist" = rtl ]; then
    sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") ||
        fail "cannot read the file list from $design"
    for file in $sources; do
        [ -f "$file" ] || fail "$file is missing"
    done
    cat > "$out/occ_probe.svh" << 'EOF'
assign sw_out = dut.u_occ_sw.clk_out;
assign dev_out = dut.u_occ_dev.clk_out;
EOF
else
    [ -f "$netlist" ] || fail "$netlist is missing"

    # the kit has simulation models for RVT only, so LVT and SLVT cells are renamed to their RVT twins
    sed -E 's/\b([A-Za-z0-9_]+_ASAP7_75t)_(L|SL)\b/\1_R/g' "$netlist" > "$out/netlist.v"
    sources=$out/cone.v

    # the probe is the net driven by each controller's mode mux, the cell behind clk_out
    python3 - "$out/netlist.v" "$out/occ_probe.svh" << 'EOF' || fail "controller outputs not found in $netlist"
import re
import sys

text = open(sys.argv[1]).read()
lines = []
for instance, probe in (("u_occ_sw", "sw_out"), ("u_occ_dev", "dev_out")):
    name = re.escape(instance + ".mode_mux.mux")
    cells = re.findall(r"^\s*(\w+)\s+\\" + name + r"\s+\((.*?)\);", text, re.M | re.S)
    if len(cells) != 1:
        sys.exit(f"{len(cells)} cells named {instance}.mode_mux.mux")
    master, pins = cells[0]
    output = re.search(r"\.Y\(\s*(.*?)\s*\)\s*(,|$)", pins, re.S)
    if not master.startswith("AO22") or output is None:
        sys.exit(f"{instance}.mode_mux.mux is a {master} without a Y pin")
    net = output.group(1)
    if net.startswith("\\") and " " not in net:
        net += " "
    lines.append(f"assign {probe} = dut.{net};")
    print(f"{instance}: {master} drives {net.strip()}")
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
EOF

    # Only the fan-in cone of the two mode muxes is simulated. In shift mode the inverting chains toggle every
    # flop on every scan_clk edge, which made the whole netlist too slow for Icarus, and nothing outside the
    # cone can reach a controller output.
    command -v yosys > /dev/null || fail "yosys is not installed"
    libs=$FLOW_HOME/platforms/asap7/lib/NLDM
    cat > "$out/cone.ys" << EOF
read_liberty -lib $libs/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz $libs/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
read_liberty -lib $libs/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz $libs/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz
read_liberty -lib $libs/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
read_verilog -sv -lib $(echo $macro_models)
read_verilog $out/netlist.v
hierarchy -top aegaeon_fcp
select -set cone c:u_occ_sw.mode_mux.mux c:u_occ_dev.mode_mux.mux %u %ci*
tee -q -o $out/cone_count.txt select -count @cone
delete c:* @cone %d
write_verilog -noattr $out/cone.v
EOF
    TMPDIR=${TMPDIR:-/tmp} yosys -q -l "$out/cone.log" "$out/cone.ys" > /dev/null 2>&1 ||
        fail "the controllers' cone could not be cut out, see $out/cone.log"
    grep -q "u_occ_sw.mode_mux.mux" "$out/cone.v" && grep -q "u_occ_dev.mode_mux.mux" "$out/cone.v" ||
        fail "a mode mux is missing from the cone"
    echo "controllers' fan-in cone: $(grep -c "_ASAP7_75t_R " "$out/cone.v") cells of the netlist"
fi

# compile
# the bench goes first so that its time scale holds for the design files that set none
iverilog -g2012 -gsupported-assertions -s occ_tb -I "$out" -o "$out/occ_tb.vvp" \
    "$here/occ_tb.sv" $sources $macro_models $cell_models > "$out/compile.log" 2>&1 ||
    { grep -v "sorry" "$out/compile.log" | head -20; fail "compile errors, see $out/compile.log"; }

# simulate
timeout 900 vvp -n "$out/occ_tb.vvp" > "$out/sim.log" 2>&1
status=$?
grep -E "^(u_occ_|occ_tb|FATAL)" "$out/sim.log"
[ $status -ne 124 ] || fail "simulation timed out"
[ $status -eq 0 ] || fail "simulation exit status $status, see $out/sim.log"
grep -q "^occ_tb: PASS" "$out/sim.log" || fail "no pass line in $out/sim.log"
echo "occ-sim $netlist: PASS"
