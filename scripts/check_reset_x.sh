#!/bin/bash
# ============================================================================
# check_reset_x.sh : four-state reset simulation of the tdf RTL
# ============================================================================

set -u -o pipefail

work=$1
shift
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
    echo "FAIL reset_x: $*"
    exit 1
}

for tool in yosys iverilog vvp; do
    command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$@"; do
    [ -f "$file" ] || fail "no source $file"
done
mkdir -p "$work"

# Icarus 13 stops on selects into arrays of packed structs in the RTL,
# so the synthesis front end flattens it into plain Verilog first.
# Its flops start unknown as in the RTL, and its muxes are more pessimistic.
models="$root/tests/models/icgx1.v $root/tests/models/fakeram7_256x32.v $root/tests/models/fakeram7_256x128.v"
cat > "$work/elaborate.ys" <<SCRIPT
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top tdf \
    --blackboxed-module ICGx1_ASAP7_75t_R --blackboxed-module fakeram7_256x128 \
    --blackboxed-module fakeram7_256x32 $models $*
hierarchy -top tdf
proc
bwmuxmap
bmuxmap
demuxmap
opt_clean
write_verilog -noattr $work/tdf_flat.v
SCRIPT
TMPDIR=/tmp yosys -m slang -q -l "$work/elaborate.log" "$work/elaborate.ys" > /dev/null 2>&1 \
    || { grep -i error "$work/elaborate.log" | head -5; fail "RTL did not elaborate"; }

iverilog -g2012 -s reset_x_tb -o "$work/reset_x.vvp" $root/tests/reset_x_tb.sv "$work/tdf_flat.v" $models \
    > "$work/compile.log" 2>&1 || { head -20 "$work/compile.log"; fail "testbench did not compile"; }

timeout 600 vvp -n "$work/reset_x.vvp" > "$work/simulation.log" 2>&1
status=$?
grep "^FAIL\|^PASS\|^NOTE\|^reset_x" "$work/simulation.log"
[ $status -eq 0 ] || fail "simulation ended with status $status"
grep -q "^reset_x: 0 failures" "$work/simulation.log" || fail "control outputs unknown after reset"
[ $(grep -c "^PASS reset_x/" "$work/simulation.log") -eq 8 ] || fail "not every control output was checked"
echo "check_reset_x: every control output known after reset"
