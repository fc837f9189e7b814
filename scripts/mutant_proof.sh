#!/bin/sh
# Mutant equivalence proofs
set -u

cd "$(dirname "$0")/.."

cases_dir=tests/cases/mutant_proofs
out_root=build/mutant_proofs
limit=${MUTANT_PROOF_SECONDS:-300}

fail() {
    echo "mutant_proof: $*"
    echo "MUTANT PROOFS FAIL"
    exit 1
}

# Check the tools
for tool in yosys sby yosys-abc python3 timeout; do
    command -v "$tool" >/dev/null 2>&1 || fail "$tool is not installed"
done

# Take the named cases, or every case
if [ $# -eq 0 ]; then
    set -- $(cd "$cases_dir" && ls -d m*/ | tr -d /)
fi
[ $# -gt 0 ] || fail "no case found in $cases_dir"

errors=0
for name in "$@"; do
    case_dir="$cases_dir/$name"
    out="$out_root/$name"
    [ -f "$case_dir/harness.sv" ] || fail "$case_dir/harness.sv not found"
    [ -f "$case_dir/rtl" ] || fail "$case_dir/rtl not found"
    [ -f "$case_dir/expect" ] || fail "$case_dir/expect not found"
    expect=$(cat "$case_dir/expect")
    rm -rf "$out"
    mkdir -p "$out"
    echo "mutant_proof: $name, expected $expect"

    # Write the mutant's copy of its module
    mutant_file=""
    if [ -f "$case_dir/source" ]; then
        source_file=$(cat "$case_dir/source")
        mutant_file="$out/mutant.sv"
        module=$(python3 scripts/mutant_edit.py "$source_file" "$case_dir" "$mutant_file") \
            || fail "$name: the edit does not apply to $source_file"
        echo "mutant_proof: $name: $module from $source_file"
    fi

    # Read, flatten and move gated flops onto their free clock
    rtl_files=$(cat "$case_dir/rtl")
    # shellcheck disable=SC2086
    yosys -q -l "$out/read.log" -p "
        read_verilog -sv -lib $cases_dir/boxes.v
        read_slang --top harness --compat vcs --ignore-timing -I $cases_dir $rtl_files $mutant_file $case_dir/harness.sv
        hierarchy -top harness
        proc
        flatten
        memory -nomap
        memory_map
        opt_clean
        select -assert-min 1 t:\$check
        write_json $out/read.json
    " >/dev/null 2>&1 || fail "$name: Yosys did not read the design, see $out/read.log"
    python3 scripts/mutant_clock_enables.py "$out/read.json" "$out/proof.json" harness > "$out/gates.log" 2>&1 \
        || fail "$name: $(tail -n 1 "$out/gates.log")"
    sed 's/^/mutant_proof: /' "$out/gates.log"

    # Prove from a start of zeros, with every input free apart from the harness's assumptions
    # PDR without its anytime schedule: SymbiYosys gives ABC's pdr the -l toggle, whose schedule
    # times each frame by the clock, so that a proof took different steps from run to run and
    # could miss a short counterexample within the limit. A second -l turns the schedule off,
    # and the same case then takes the same steps on any machine.
    # A packet buffer is cut out, and its read data are free in every cycle.
    # A read beyond an array's end is undefined in the RTL. It is mapped to gates and taken as 0 in
    # both copies alike, as the netlist gives one value for one input.
    cat > "$out/proof.sby" <<EOF
[options]
mode prove

[engines]
abc pdr -l

[script]
read_json proof.json
hierarchy -top harness
delete t:sram_64x256
techmap
setundef -zero
setundef -undriven -anyseq
setundef -zero -init
opt_clean

[files]
$out/proof.json
EOF
    started=$(date +%s)
    timeout "$limit" sby -f -d "$out/sby" "$out/proof.sby" > "$out/sby.log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - started ))
    verdict=UNDECIDED
    if [ "$status" -eq 124 ]; then
        echo "mutant_proof: $name: no result within $limit s"
    elif grep -q "DONE (PASS" "$out/sby.log"; then
        verdict=PASS
    elif grep -q "DONE (FAIL" "$out/sby.log"; then
        verdict=FAIL
        trace=$(ls "$out"/sby/engine_*/*.vcd 2>/dev/null | head -n 1)
        echo "mutant_proof: $name: counterexample ${trace:-not written}"
    else
        echo "mutant_proof: $name: $(grep -E 'ERROR|DONE' "$out/sby.log" | tail -n 1)"
    fi
    # A case passes only when it ends as expected, so an undecided proof always fails
    echo "$verdict $name ($seconds s)"
    if [ "$verdict" != "$expect" ]; then
        errors=$((errors + 1))
    fi
done

if [ "$errors" -ne 0 ]; then
    echo "MUTANT PROOFS FAIL: $errors of $# cases did not end as expected"
    exit 1
fi
echo "MUTANT PROOFS PASS: $# cases ended as expected"
