#!/bin/bash
# ============================================================================
# throughput_waits.sh : context pipe wait table on throughput runs
# ============================================================================

set -u -o pipefail

work=$1
cases=${2:-workload short3 short4}
root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}

fail() {
    echo "FAIL throughput_waits: $*"
    exit 1
}

command -v verilator > /dev/null || fail "verilator not found"
mkdir -p "$work"

rtl=$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))" | sed "s#rtl/#$rtl_dir/#g")
models="$root/tests/models/icgx1.v $root/tests/models/fakeram7_256x128.v $root/tests/models/fakeram7_256x32.v"
agents="tb/tdf_tb_pkg.sv tb/axi_read_slave.sv tb/doorbell_driver.sv tb/lane_sink.sv tb/pick_driver.sv tb/ring_master.sv"
probe="tests/context_pipe_probe.sv tests/chainer_probe.sv tests/link_store_probe.sv tests/read_tracker_probe.sv tests/throughput_bind.sv"
flags="--binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-MODDUP
       --timescale 1ns/1ps --x-assign unique --x-initial unique -O1"

# Testbench with the probe bound in, and the short-pick bench
build() {
    local top=$1
    shift
    (cd "$root" && verilator $flags --top-module $top --Mdir "$work/$top" -o $top \
        $models $rtl $agents "$@" $probe) > "$work/$top.verilate.log" 2>&1 \
        || { grep "%Error" "$work/$top.verilate.log" | head -10; fail "$top did not build"; }
}

[[ " $cases " == *" workload "* ]] && build tdf_tb tb/tdf_tb.sv
[[ " $cases " == *" short"* ]] && build short_picks_tb tests/short_picks_tb.sv

# Runs one case and keeps its probe table and figures
run() {
    local name=$1
    local binary=$2
    shift 2
    (cd "$root" && timeout 600 "$work/$binary/$binary" +period_ns=1.12 +probe_name=$name "$@") \
        > "$work/$name.log" 2>&1
    local status=$?
    grep -h "^FIGURE desc\|^SHORT_PICKS\|^PROBE\|^BENCH\|^ERROR" "$work/$name.log"
    [ $status -eq 0 ] || fail "$name ended with status $status"
    grep -q "^BENCH PASS\|^SHORT_PICKS PASS" "$work/$name.log" || fail "$name did not pass"
}

for name in $cases; do
    case $name in
        workload) run workload tdf_tb +test=workload +probe_after=6000 +probe_cycles=5000 ;;
        short3)   run short3 short_picks_tb +length=3 +rounds=40 +probe_after=25 +probe_cycles=0 +probe_until=984 ;;
        short4)   run short4 short_picks_tb +length=4 +rounds=7 +probe_after=33 +probe_cycles=0 +probe_until=256 ;;
        *)        fail "unknown case $name" ;;
    esac
done
echo "throughput_waits: tables written to $work"
