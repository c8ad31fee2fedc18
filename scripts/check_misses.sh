#!/bin/bash
# ============================================================================
# check_misses.sh : bench cases that fail on the design
# ============================================================================

set -u -o pipefail

work=$1
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
    echo "FAIL misses: $*"
    exit 1
}

for tool in verilator python3; do
    command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$work"

# The sign-off's bench files, with the models of the clock gate and the RAMs
sources=$(cd "$root" && python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))") \
    || fail "design.json not read"
models="tests/models/icgx1.v tests/models/fakeram7_256x32.v views/fakeram7_256x128.v"

cd "$root"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module tdf_tb --Mdir "$work/obj" -o tdf_tb $models $sources > "$work/verilate.log" 2>&1 \
    || { grep "%Error" "$work/verilate.log" | head -10; fail "testbench did not build"; }

timeout 300 "$work/obj/tdf_tb" +test=misses +period_ns=1.12 > "$work/simulation.log" 2>&1
status=$?
grep "^FIGURE\|^ERROR\|^BENCH" "$work/simulation.log" | head -20
[ $status -eq 0 ] || fail "simulation ended with status $status"
grep -q "^BENCH PASS" "$work/simulation.log" || fail "the listed misses still fail"
echo "check_misses: every listed miss passes"
