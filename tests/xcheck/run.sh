#!/bin/sh
# ==========================================================================
# run.sh
# Four-state check of the top in Icarus
# ==========================================================================

root=$(cd "$(dirname "$0")/../.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit=$flow_home/platforms/asap7/verilog
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

fail() {
    echo "XCHECK FAIL $1"
    exit 1
}

# Kit macro models, copied without their specify blocks because Icarus
# rejects the edge-sensitive full path in them
for macro in fakeram_256x128 fakeram_256x64; do
    [ -f "$kit/$macro.v" ] || fail "missing $kit/$macro.v"
    sed '/^ *specify/,/^ *endspecify/d' "$kit/$macro.v" > "$work/$macro.v"
done

# Clock gate cell
icg=$(grep -l "module ICGx1_ASAP7_75t_R" "$kit"/stdcell/*.v 2>/dev/null | head -n 1)
[ -n "$icg" ] || fail "no model of ICGx1_ASAP7_75t_R in $kit/stdcell"

# Icarus cannot run concurrent assertions, so it leaves them out. The
# testbench runs them under Verilator.
cd "$root" || fail "no checkout at $root"
iverilog -g2012 -gsupported-assertions -s xcheck_tb -o "$work/xcheck" \
    tests/xcheck/xcheck_tb.sv rtl/*.sv tb/macros/*.v \
    "$work/fakeram_256x128.v" "$work/fakeram_256x64.v" "$icg" \
    > "$work/compile.log" 2>&1
status=$?
grep -v "sorry: ifnone" "$work/compile.log"
[ $status -eq 0 ] || fail "compile"

vvp -n "$work/xcheck" > "$work/run.log" 2>&1
cat "$work/run.log"
grep -q "^XCHECK PASS" "$work/run.log" || fail "no pass line"
grep -q "XCHECK FAIL" "$work/run.log" && exit 1
exit 0
