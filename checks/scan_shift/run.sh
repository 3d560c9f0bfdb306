#!/bin/sh
set -u

if [ $# -lt 3 ]; then
    echo "usage: $0 NETLIST STITCH_REPORT OUT_DIR"
    exit 2
fi

netlist=$1
report=$2
out=$3
here=$(dirname "$0")
jobs=${SCAN_JOBS:-3}
libs=${FLOW_HOME:-}/platforms/asap7/lib/NLDM

fail() {
    echo "SCAN FAIL, $*"
    exit 1
}

for tool in yosys verilator python3 timeout; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -f "$netlist" ] || fail "$netlist is missing"
[ -f "$report" ] || fail "$report is missing"
macro_models=$(ls models/*.sv 2> /dev/null)
[ -n "$macro_models" ] || fail "no macro models in models/"

mkdir -p "$out"
rm -rf "$out/obj" "$out/chains.svh" "$out/cells.v" "$out/compile.log" "$out/sim.log"

# cell models from the kit's Liberty
liberty=""
for vt in LVT RVT SLVT; do
    for file in "$libs/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz" "$libs/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz" \
        "$libs/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz" "$libs/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz" \
        "$libs/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib"; do
        [ -f "$file" ] || fail "$file is missing"
        liberty="$liberty read_liberty -ignore_miss_func $file;"
    done
done
TMPDIR=/tmp yosys -q -l "$out/cells.log" -p "$liberty write_verilog -noattr $out/cells.v" > /dev/null 2>&1 ||
    fail "yosys could not write the cell models, see $out/cells.log"

# chain lengths
python3 "$here/chains.py" "$report" "$out/chains.svh" || fail "cannot read the chains from $report"

# compile
start=$(date +%s)
timeout 3600 verilator --binary --timing -j "$jobs" --top-module scan_tb -Mdir "$out/obj" -I"$out" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
    --x-initial unique -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    "$here/scan_tb.sv" "$netlist" $macro_models "$here/icg.v" "$out/cells.v" > "$out/compile.log" 2>&1 ||
    { grep -E "%Error" "$out/compile.log" | head -20; fail "compile errors, see $out/compile.log"; }
built=$(date +%s)

# simulate
timeout 900 "$out/obj/Vscan_tb" +verilator+rand+reset+2 +verilator+seed+7 > "$out/sim.log" 2>&1
status=$?
done_time=$(date +%s)
echo "compile $((built - start)) s, simulation $((done_time - built)) s"
[ $status -ne 124 ] || fail "simulation timed out"
grep -E "^(chain |[0-9]+ cycles)" "$out/sim.log"
if grep -qx "SCAN FAIL" "$out/sim.log"; then
    echo "SCAN FAIL"
    exit 1
fi
[ $status -eq 0 ] || fail "simulation exit status $status, see $out/sim.log"
grep -qx "SCAN PASS" "$out/sim.log" || fail "no result line in $out/sim.log"
echo "SCAN PASS"
