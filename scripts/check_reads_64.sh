#!/bin/bash
# ============================================================================
# check_reads_64.sh : reads run of the bench at 64 reads in flight
# ============================================================================

set -u -o pipefail

work=$1
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
    echo "FAIL reads_64: $*"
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
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    +define+TDF_READS_IN_FLIGHT=64 \
    --top-module tdf_tb --Mdir "$work/obj" -o tdf_tb $models $sources > "$work/verilate.log" 2>&1 \
    || { grep "%Error" "$work/verilate.log" | head -10; fail "testbench did not build"; }

timeout 300 "$work/obj/tdf_tb" +test=reads +period_ns=1.12 > "$work/simulation.log" 2>&1
status=$?
grep "^FIGURE\|^ERROR\|^BENCH" "$work/simulation.log" | head -20

# PARAMS must give the size built, or the run checked the default
grep -q "^NOTE .*reads: 64 reads in flight" "$work/simulation.log" || fail "PARAMS does not give 64 reads in flight"
[ $status -eq 0 ] || fail "simulation ended with status $status"
grep -q "^BENCH PASS" "$work/simulation.log" || fail "the reads run fails at 64 reads in flight"
echo "check_reads_64: the reads run passes at 64 reads in flight"
