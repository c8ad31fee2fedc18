#!/bin/bash
# ============================================================================
# check_pool_latency.sh : pool_store read latency testbench
# ============================================================================

set -u -o pipefail

work=$1
pool_store=$2
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
    echo "FAIL pool_latency: $*"
    exit 1
}

command -v verilator > /dev/null || fail "verilator not found"
[ -f "$pool_store" ] || fail "no source $pool_store"
mkdir -p "$work"

# Unknown values are randomized, so data captured outside the RAM's
# one-cycle read window does not match
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --x-assign unique --x-initial unique --top-module pool_latency_tb \
    --Mdir "$work/obj" -o pool_latency \
    $root/tests/models/icgx1.v $root/tests/models/fakeram7_256x128.v \
    $root/rtl/tdf_pkg.sv $root/rtl/clock_gate.sv $root/rtl/sram_256x128.sv "$pool_store" \
    $root/tests/pool_latency_tb.sv > "$work/verilate.log" 2>&1 \
    || { grep "%Error" "$work/verilate.log" | head -10; fail "testbench did not build"; }

timeout 300 "$work/obj/pool_latency" +verilator+rand+reset+2 +verilator+seed+1 > "$work/simulation.log" 2>&1
status=$?
grep "^FAIL\|^PASS\|^pool_latency" "$work/simulation.log"
[ $status -eq 0 ] || fail "simulation ended with status $status"
grep -q "^pool_latency: 0 failures" "$work/simulation.log" || fail "pool reads off their latency"
[ $(grep -c "^PASS pool_latency/" "$work/simulation.log") -eq 4 ] || fail "not every test passed"
echo "check_pool_latency: 5 cycles from P0 to P5 on every bank and lane without contention"
