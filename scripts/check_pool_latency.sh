#!/bin/bash
# ============================================================================
# check_pool_latency.sh : pool read latency at the lane ports
# ============================================================================

set -u -o pipefail

work=$1
shift
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
    echo "FAIL pool_latency: $*"
    exit 1
}

for tool in verilator python3; do
    command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$work"

# The design's files, with any file given on the command line in place of
# the one of the same name
sources=""
for file in $(cd "$root" && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"); do
    for other in "$@"; do
        [ "$(basename "$other")" = "$(basename "$file")" ] && file=$other
    done
    sources="$sources $file"
done
[ -n "$sources" ] || fail "design.json not read"
for other in "$@"; do
    [ -f "$other" ] || fail "no source $other"
done

models="tests/models/icgx1.v tests/models/fakeram7_256x128.v tests/models/fakeram7_256x32.v"
agents="tb/tdf_tb_pkg.sv tb/axi_read_slave.sv tb/doorbell_driver.sv tb/lane_sink.sv tb/pick_driver.sv tb/ring_master.sv"

# Unknown values are randomized, so data captured outside the RAM's
# one-cycle read window does not match
cd "$root"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
    --timescale 1ns/1ps --x-assign unique --x-initial unique -O1 --top-module pool_latency_tb \
    --Mdir "$work/obj" -o pool_latency $models $sources $agents tests/pool_latency_tb.sv \
    > "$work/verilate.log" 2>&1 \
    || { grep "%Error" "$work/verilate.log" | head -10; fail "testbench did not build"; }

timeout 600 "$work/obj/pool_latency" +verilator+rand+reset+2 +verilator+seed+1 > "$work/simulation.log" 2>&1
status=$?
grep "^FAIL pool_latency/[a-z0-9]*: cycle\|^ERROR\|^%Error" "$work/simulation.log" | head -8
grep "^pool_latency\|^PASS\|^FAIL pool_latency/[a-z0-9]*: [0-9]* errors\|^BENCH" "$work/simulation.log"
[ $status -eq 0 ] || fail "simulation ended with status $status"
grep -q "^pool_latency: 0 failures, 0 scoreboard errors" "$work/simulation.log" || fail "pool reads off their latency"
[ $(grep -c "^PASS pool_latency/" "$work/simulation.log") -eq 3 ] || fail "not every phase passed"
echo "check_pool_latency: 5 cycles from P0 to laneN_desc on every bank and lane without contention"
