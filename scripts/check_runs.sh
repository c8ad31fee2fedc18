#!/bin/bash
# ============================================================================
# check_runs.sh : bench runs outside the sign-off's list
# ============================================================================

# Usage: check_runs.sh WORK READS_IN_FLIGHT RUN[:SEED]...
set -u -o pipefail

work=$1
reads=$2
shift 2
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
    echo "FAIL runs: $*"
    exit 1
}

for tool in verilator python3; do
    command -v $tool > /dev/null || fail "$tool not found"
done
[ $# -gt 0 ] || fail "no run named"
mkdir -p "$work"

# The sign-off's bench files, with the models of the clock gate and the RAMs
sources=$(cd "$root" && python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))") \
    || fail "design.json not read"
models="tests/models/icgx1.v tests/models/fakeram7_256x32.v views/fakeram7_256x128.v"

cd "$root"
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    +define+TDF_READS_IN_FLIGHT=$reads \
    --top-module tdf_tb --Mdir "$work/obj" -o tdf_tb $models $sources > "$work/verilate.log" 2>&1 \
    || { grep "%Error" "$work/verilate.log" | head -10; fail "testbench did not build"; }

failed=0
for spec in "$@"; do
    run=${spec%%:*}
    seed=1
    [ "$spec" = "$run" ] || seed=${spec#*:}
    timeout 300 "$work/obj/tdf_tb" +test=$run +seed=$seed +period_ns=1.12 > "$work/$run.$seed.log" 2>&1
    status=$?
    log="$work/$run.$seed.log"
    grep "^FIGURE\|^ERROR\|^BENCH" "$log" | head -20

    # PARAMS must give the size built, or the run checked another one
    if [ "$run" = reads ] && ! grep -q "^NOTE .*reads: $reads reads in flight" "$log"; then
        echo "FAIL runs: $run: PARAMS does not give $reads reads in flight"; failed=1
    elif [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$log"; then
        echo "FAIL runs: $run fails at $reads reads in flight, seed $seed"; failed=1
    else
        echo "check_runs: $run passes at $reads reads in flight, seed $seed"
    fi
done
exit $failed
