#!/bin/bash
# ============================================================================
# check_review.sh : cases of the throughput change review
# ============================================================================

set -u -o pipefail

work=$1
mode=${2:-good}
only=${3:-}
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
    echo "FAIL review: $*"
    exit 1
}

for tool in verilator python3; do
    command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$work"

rtl=$(cd "$root" && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
    || fail "design.json not read"
models="tests/models/icgx1.v tests/models/fakeram7_256x128.v tests/models/fakeram7_256x32.v"
agents="tb/tdf_tb_pkg.sv tb/axi_read_slave.sv tb/doorbell_driver.sv tb/lane_sink.sv tb/pick_driver.sv tb/ring_master.sv"
bench="tests/review_tb.sv tests/review_probe.sv tests/review_bind.sv"
flags="--binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-MODDUP
       --timescale 1ns/1ps --x-assign unique --x-initial unique -O1"

# Bench build over a list of RTL files
build() {
    local dir=$1
    shift
    (cd "$root" && verilator $flags --top-module review_tb --Mdir "$dir/obj" -o review_tb $models "$@" $agents $bench) \
        > "$dir/verilate.log" 2>&1 || { grep "%Error" "$dir/verilate.log" | head -10; fail "bench did not build in $dir"; }
}

# One case; prints its figures and errors, returns 0 on BENCH PASS
run() {
    local dir=$1
    local name=$2
    shift 2
    (cd "$root" && timeout 300 "$dir/obj/review_tb" "$@") > "$dir/$name.log" 2>&1
    local status=$?
    grep -h "^FIGURE\|^REVIEW\|^ERROR\|^%Error\|^BENCH" "$dir/$name.log" | head -12
    [ $status -eq 0 ] && grep -q "^BENCH PASS" "$dir/$name.log"
}

# The cases and their limits
cases() {
    local dir=$1
    local failed=0
    run "$dir" v1 +case=v1 +misc_age_limit=64 || failed=1
    run "$dir" v2 +case=v2 +misc_age_limit=64 || failed=1
    run "$dir" v3 +case=v3 +misc_age_limit=64 || failed=1
    run "$dir" v4 +case=v4 +misc_age_limit=64 +lane_hold_limit=24 || failed=1
    run "$dir" v5 +case=v5 +flags_age_limit=24 || failed=1
    run "$dir" v6 +case=v6 +flags_age_limit=24 || failed=1
    run "$dir" v6_run +case=v6_run || failed=1
    return $failed
}


# ----------------------------------------------------------------------------
# Copies of the design
# ----------------------------------------------------------------------------

# Copy of one RTL file with texts replaced (pairs of old and new), in its
# own folder, and the bench built over it
mutate() {
    local label=$1
    local file=$2
    shift 2
    local dir="$work/$label"
    mkdir -p "$dir/rtl"
    python3 - "$root/$file" "$dir/rtl/$(basename "$file")" "$@" <<'EOF' || fail "$label: edit does not match $file"
import sys
text = open(sys.argv[1]).read()
pairs = sys.argv[3:]
for old, new in zip(pairs[0::2], pairs[1::2]):
    if text.count(old) != 1:
        sys.exit(1)
    text = text.replace(old, new)
open(sys.argv[2], "w").write(text)
EOF
    local files=""
    for source in $rtl; do
        if [ "$source" = "$file" ]; then
            files="$files $dir/rtl/$(basename "$file")"
        else
            files="$files $source"
        fi
    done
    build "$dir" $files
}

# Copies named in the third argument, or all of them
want() {
    [ -z "$only" ] || [[ " $only " == *" $1 "* ]]
}

# Edits that hold every next-pointer request in the link store for a number
# of cycles before the engine may take it
next_lag() {
    lag_edits=("  // Each engine takes a new word when its register is free or writing back."
               "  logic [5:0] next_age;
      always_ff @(posedge clk) next_age <= !next_write_valid ? 6'd0 : ((next_age == 6'd63) ? next_age : next_age + 6'd1);"
               "rmw_can[NEXT]  = rmw_valid[NEXT] & ~upper_busy[rmw_bank[NEXT]] & ~writeback_valid[NEXT];"
               "rmw_can[NEXT]  = rmw_valid[NEXT] & ~upper_busy[rmw_bank[NEXT]] & ~writeback_valid[NEXT] & (next_age >= 6'd$1);")
}

# Edits that let walks read a block whose next-pointer request is not yet taken
without_walk_hold=("assign walk_held[0] = next_write_valid & (next_write.block == walk_block[0]);"
                   "assign walk_held[0] = 1'b0;"
                   "assign walk_held[1] = next_write_valid & (next_write.block == walk_block[1]);"
                   "assign walk_held[1] = 1'b0;")

# ----------------------------------------------------------------------------
# The design, and a copy whose next-pointer writes lag
# ----------------------------------------------------------------------------

if [ "$mode" = good ]; then
    mkdir -p "$work/good"
    build "$work/good" $rtl
    cases "$work/good" || fail "a review case failed on the design"

    # Walks wait for the late writes, so the lag costs time and no descriptor
    next_lag 24
    mutate next_lag24 rtl/link_store.sv "${lag_edits[@]}"
    run "$work/next_lag24" v6 +case=v6 || fail "next_lag24: v6 failed with next-pointer writes 24 cycles late"
    run "$work/next_lag24" v6_run +case=v6_run || fail "next_lag24: v6_run failed with next-pointer writes 24 cycles late"
    grep -q "next-pointer write \(2[4-9]\|[3-9][0-9]\) cycles at most" "$work/next_lag24/v6.log" \
        || fail "next_lag24: the next-pointer writes did not lag 24 cycles"
    grep -q "walks waited [1-9][0-9]* cycles on a block whose next-pointer request" "$work/next_lag24/v6.log" \
        || fail "next_lag24: no walk waited for the late write of its own block"
    echo "check_review: every case passes"
    exit 0
fi

# ----------------------------------------------------------------------------
# Bad copies of the design, each of which a check must reject
# ----------------------------------------------------------------------------

# Runs a case on a bad copy, which must fail with the expected line
expect() {
    local label=$1
    local pattern=$2
    shift 2
    if run "$work/$label" case "$@"; then
        fail "$label: the case passed a bad copy"
    fi
    grep -q "$pattern" "$work/$label/case.log" || fail "$label: failed without '$pattern'"
    echo "$label: rejected"
}

# Reads of a bank no longer held back by the bypass write-back register
if want bank_put; then
    mutate bank_put rtl/context_pipe.sv \
        "assign head_bank_free[s] = ~bank_put_valid | (head_queue[s][1:0] != bank_put_bank);" \
        "assign head_bank_free[s] = 1'b1;"
    expect bank_put "REVIEW ERROR.*context bank" +case=v2
fi

# The misc bypass request judged on the lookup of the cycle before
if want stale_lookup; then
    mutate stale_lookup rtl/context_pipe.sv \
        "assign misc_bypass_request = head_valid[MISC] & head_miss[MISC] & ~misc_need_vis" \
        "logic misc_miss_before;
      always_ff @(posedge clk) misc_miss_before <= head_miss[MISC];
      assign misc_bypass_request = head_valid[MISC] & misc_miss_before & ~misc_need_vis"
    expect stale_lookup "bypass update of queue .*, which is cached" +case=v2
fi

# Fetches offered without a tracker entry of their own
if want tracker_full; then
    mutate tracker_full rtl/fetch_scheduler.sv \
        "(free_entries > 7'(outstanding))" \
        "(free_entries != 7'd0)"
    expect tracker_full "REVIEW ERROR.*tracker entries in flight" +case=v3
fi

# Misc lookup held by any lane op from the heads to P2, not only by a
# head of its queue, and never overdue
if want lane_hold; then
    mutate lane_hold rtl/context_pipe.sv \
        "assign lane_head_holds[s]   = (lane_head_valid[0] & (head_queue[0] == head_queue[s]))" \
        "assign lane_head_holds[s]   = ((s == MISC) & (|lane_head_valid | |w_valid | |p1_valid | |p2_valid)) | (lane_head_valid[0] & (head_queue[0] == head_queue[s]))" \
        "assign misc_yield = misc_overdue & ~|(misc_lane_match & reread_need);" \
        "assign misc_yield = 1'b0;"
    expect lane_hold "REVIEW ERROR.*held by lane heads" +case=v4 +lane_hold_limit=24
fi

# Flags engine kept off every bank while any walk waits
if want flags_wait; then
    mutate flags_wait rtl/link_store.sv \
        "& ~walk_wanted[rmw_bank[FLAGS]]" \
        "& ~|walk_valid"
    expect flags_wait "REVIEW ERROR.*flags write request" +case=v5 +flags_age_limit=24
fi

# Walks let onto a block whose next-pointer request waits, with the writes
# held 24 cycles, so reads complete before them. The lane then sends a
# descriptor never written, or one of another queue left in the block
if want next_late; then
    next_lag 24
    mutate next_late rtl/link_store.sv "${without_walk_hold[@]}" "${lag_edits[@]}"
    expect next_late "REVIEW ERROR.*trusts its next pointer" +case=v6
    grep -q "^ERROR.*lane[01] queue [0-9]*: .* was never written by the host\|^ERROR.*lane[01]: descriptor of queue [0-9]* index [0-9]* sent as queue" \
        "$work/next_late/case.log" || fail "next_late: no lane sent a descriptor that the host never wrote to that queue"
fi

echo "check_review: every bad copy rejected"
