#!/bin/sh
# ==========================================================================
# workload_duty.sh
# Macro enable and register load duty on the workload
# ==========================================================================

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-$root/build/workload_duty}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit=$flow_home/platforms/asap7/verilog

fail() {
    echo "WORKLOAD DUTY FAIL $1"
    exit 1
}

mkdir -p "$work" || fail "cannot make $work"
work=$(cd "$work" && pwd)
cd "$root" || fail "no checkout at $root"

# Kit macro models
# The kit's models OR the write data into the old word, so a rewritten
# word reads back wrong. Copies with a plain write are simulated instead,
# as in sign-off's own models.
mkdir -p "$work/models" || fail "cannot make $work/models"
for macro in fakeram_256x128 fakeram_256x64; do
    [ -f "$kit/$macro.v" ] || fail "missing $kit/$macro.v"
    sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
        "$kit/$macro.v" > "$work/models/$macro.v" || fail "cannot copy $macro.v"
    [ "$(grep -c 'mem\[addr_in\] <= wd_in;' "$work/models/$macro.v")" = 1 ] \
        || fail "write of $kit/$macro.v not found"
done

# Probes of every register module's clocks and parameters
python3 scripts/workload_duty.py --rtl rtl --binds "$work/binds.sv" \
    || fail "bind file"

# Build
# The flags are those of sign-off's line coverage build, so the counts
# match its coverage run of the workload.
rm -rf "$work/obj" "$work/annotate" "$work/coverage.dat"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$work/obj" --cc --main --exe \
    --prefix Vbench --top-module geoduck_res_tb -o bench \
    --x-initial unique --x-assign unique --output-groups 4 \
    --output-split-cfuncs 1000 --coverage-line \
    -I"$root/tb" -I"$root/rtl" -I"$root" \
    "$work/models/fakeram_256x128.v" "$work/models/fakeram_256x64.v" tb/macros/*.v \
    tests/formal/icg_model.sv scripts/duty_probe.sv "$work/binds.sv" rtl/*.sv tb/*.sv \
    > "$work/build.log" 2>&1 || fail "verilator, see $work/build.log"
make -s -C "$work/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 \
    >> "$work/build.log" 2>&1 || fail "compile, see $work/build.log"

# Workload run
"$work/obj/bench" +verilator+seed+1 +test=workload +case=workload \
    +period_ns=0.8888 +verilator+coverage+file+"$work/coverage.dat" \
    > "$work/run.log" 2>&1 || fail "bench exit status, see $work/run.log"
[ -s "$work/coverage.dat" ] || fail "no coverage file $work/coverage.dat"

# Line counts
verilator_coverage --annotate "$work/annotate" --annotate-all \
    "$work/coverage.dat" > "$work/annotate.log" 2>&1 \
    || fail "verilator_coverage, see $work/annotate.log"

python3 "$root/scripts/workload_duty.py" --log "$work/run.log" \
    --annotate "$work/annotate" --coverage "$work/coverage.dat" --rtl "$root/rtl" \
    || fail "report"
