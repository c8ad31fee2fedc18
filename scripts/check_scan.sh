#!/bin/bash
# ============================================================================
# check_scan.sh : scan shift simulation of a tdf netlist
# ============================================================================

set -u -o pipefail

netlist=$1
work=$2
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
    echo "FAIL scan: $*"
    exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
[ -d "$FLOW_HOME/platforms/asap7/verilog/stdcell" ] || fail "no cell models under $FLOW_HOME"
for tool in openroad iverilog vvp; do
    command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Each kit file repeats the same primitives, and the kit has models for RVT
# only, so the primitives are kept once and the cells are copied per flavour.
kit=$FLOW_HOME/platforms/asap7/verilog
awk '/^primitive/ { keep = !($2 in seen); seen[$2] = 1 }
     /^primitive/, /^endprimitive/ { if (keep) print }' \
    $kit/stdcell/asap7sc7p5t_*.v > "$work/primitives.v"
awk '/^primitive/, /^endprimitive/ { next }
     /^module SDF/, /^endmodule/ { next }
     { print }' \
    $kit/stdcell/asap7sc7p5t_*.v > "$work/cells_R.v"
cat $kit/stdcell/empty.v $root/tests/scan_cells.v >> "$work/cells_R.v"
for flavor in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$work/cells_R.v" > "$work/cells_$flavor.v"
done

# Icarus rejects the timing block of the kit's 256x32 model
sed '/^ *specify/,/^ *endspecify/d' $kit/fakeram7_256x32.v > "$work/fakeram7_256x32.v"

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

TDF_NETLIST=$netlist TDF_CHAINS=$work/chains.txt \
    openroad -no_init -threads 2 -exit $root/scripts/scan_trace.tcl > "$work/trace.log" 2>&1
status=$?
grep "^FAIL\|^scan_trace" "$work/trace.log"
[ $status -eq 0 ] || fail "chains could not be traced"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

iverilog -g2012 -s scan_shift_tb -o "$work/scan_shift.vvp" \
    $root/tests/scan_shift_tb.sv "$netlist" \
    "$work/primitives.v" "$work"/cells_{R,L,SL}.v \
    $root/views/fakeram7_256x128.v "$work/fakeram7_256x32.v" > "$work/compile.log" 2>&1 \
    || { tail -20 "$work/compile.log"; fail "netlist did not compile"; }

timeout 3600 vvp -n "$work/scan_shift.vvp" +chains=$work/chains.txt > "$work/simulation.log" 2>&1
status=$?
grep "^FAIL\|^PASS\|^scan_shift" "$work/simulation.log"
[ $status -eq 0 ] || fail "simulation ended with status $status"
grep -q "^scan_shift: 0 failures" "$work/simulation.log" || fail "shift simulation failed"
[ $(grep -c "^PASS scan_chain/" "$work/simulation.log") -eq 16 ] || fail "not every chain passed"
echo "check_scan: 16 chains shift"
