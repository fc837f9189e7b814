#!/bin/sh
# Four-state reset check of transport_switch
#
# Usage: scripts/xcheck.sh [CASE.sv] [+plusarg ...]
# A case file holds a module named xcheck_case, simulated as a second root beside the testbench.
set -u

cd "$(dirname "$0")/.."

fail() {
    echo "xcheck: $*"
    echo "XCHECK FAIL"
    exit 1
}

# Check the tools and the kit's cell models
for tool in iverilog vvp python3 timeout; do
    command -v "$tool" >/dev/null 2>&1 || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the kit's cell models can't be found"
cell_models="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
[ -f "$cell_models" ] || fail "kit cell models not found: $cell_models"

case_file=""
if [ $# -gt 0 ] && [ "${1#+}" = "$1" ]; then
    case_file="$1"
    shift
    [ -f "$case_file" ] || fail "case file not found: $case_file"
fi

out=build/xcheck
mkdir -p "$out"
rm -f "$out/compile.log" "$out/sim.log" "$out/xcheck.vvp"

# Take the RTL files from design.json
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "design.json can't be read"
for file in $rtl_files; do
    [ -f "$file" ] || fail "RTL file not found: $file"
done

# Compile: testbench first for its timescale, kit models last for theirs
roots="-s tb_xcheck"
if [ -n "$case_file" ]; then
    roots="$roots -s xcheck_case"
    echo "xcheck: case $case_file"
fi
echo "xcheck: compiling $(echo $rtl_files | wc -w) RTL files with $(iverilog -V 2>&1 | head -n 1)"
# shellcheck disable=SC2086
iverilog -g2012 -o "$out/xcheck.vvp" $roots tests/xcheck/tb_xcheck.sv $rtl_files $case_file \
    models/fakeram7_64x256.sv models/fakeram7_64x28.sv tests/xcheck/lvt_cells.v "$cell_models" \
    >"$out/compile.log" 2>&1
status=$?

# Accept only the two known limits of Icarus: whole-vector sensitivity, and specify paths that are not simulated
unexpected=$(grep -v -e "sorry: constant selects in always_\* processes are not fully supported" \
                     -e "sorry: ifnone with an edge-sensitive path is not supported" "$out/compile.log")
if [ "$status" -ne 0 ] || [ -n "$unexpected" ]; then
    echo "$unexpected"
    fail "Icarus did not compile the RTL cleanly (exit $status), see $out/compile.log"
fi
echo "xcheck: compiled, $(grep -c "constant selects" "$out/compile.log") notes on whole-vector sensitivity"

# Simulate
echo "xcheck: simulating"
timeout 300 vvp -n "$out/xcheck.vvp" "$@" >"$out/sim.log" 2>&1
status=$?
grep "^xcheck:" "$out/sim.log"
[ "$status" -eq 0 ] || fail "vvp ended with exit $status, see $out/sim.log"
if grep -q "^xcheck: FAIL" "$out/sim.log"; then
    fail "a control output is X or Z after reset"
fi
grep -q "^xcheck: PASS" "$out/sim.log" || fail "the simulation ended without a verdict, see $out/sim.log"
echo "XCHECK PASS"
