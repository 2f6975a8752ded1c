#!/usr/bin/env bash
# ==========================================================================
# run.sh
# Scan chain trace and shift simulation of a netlist
# ==========================================================================

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit=$flow_home/platforms/asap7/verilog
build=${SCAN_BUILD:-$root/build/scan}
simulator=${SCAN_SIMULATOR:-icarus}
threads=${SCAN_THREADS:-4}
trace_limit=120
build_limit=480
run_limit=420

self_test=0
if [ "${1:-}" = "--self-test" ]; then
    self_test=1
    shift
fi
if [ $# -ne 1 ]; then
    echo "usage: $0 [--self-test] NETLIST"
    echo "SCAN SHIFT FAIL no netlist given"
    exit 1
fi
netlist=$(realpath -e "$1" 2>/dev/null) || {
    echo "SCAN SHIFT FAIL missing netlist $1"
    exit 1
}
name=$(basename "$netlist" .v)
work=$build/$name

fail() {
    echo "SCAN SHIFT FAIL $*"
    exit 1
}

# --------------------------------------------------------------------------
# Tools and models
# --------------------------------------------------------------------------

case $simulator in
    icarus)    tools="python3 timeout iverilog vvp" ;;
    verilator) tools="python3 timeout verilator make g++" ;;
    *)         fail "unknown simulator $simulator" ;;
esac
for tool in $tools; do
    command -v $tool > /dev/null || fail "missing tool $tool"
done

models=$work/models
mkdir -p "$models" || fail "cannot make $models"

# The kit has RVT models only. The LVT and SLVT cells behave the same, so
# each model file is copied once for each flavour under its cell names.
sources=()
for file in asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
            asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
            dff.v empty.v; do
    [ -f "$kit/stdcell/$file" ] || fail "missing $kit/stdcell/$file"
    sources+=("$kit/stdcell/$file")
done
sources+=("$here/scan_cells.sv")
cells=()
for source in "${sources[@]}"; do
    base=$(basename "$source")
    for flavour in R L SL; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$source" > "$models/${flavour}_$base" \
            || fail "cannot copy $source"
        cells+=("$models/${flavour}_$base")
    done
done

# SRAM macros from the repository for the fakeram7 parts and from the kit,
# without specify blocks, for the other two
macros=("$root/tb/macros/fakeram7_64x256.v" "$root/tb/macros/fakeram7_128x64.v")
for macro in fakeram_256x128 fakeram_256x64; do
    [ -f "$kit/$macro.v" ] || fail "missing $kit/$macro.v"
    sed '/^ *specify/,/^ *endspecify/d' "$kit/$macro.v" > "$models/$macro.v"
    macros+=("$models/$macro.v")
done
for macro in "${macros[@]}"; do
    [ -f "$macro" ] || fail "missing $macro"
done

# --------------------------------------------------------------------------
# Steps
# --------------------------------------------------------------------------

# Chain table and testbench includes of a netlist, written to its folder
trace() {
    local source=$1 work=$2
    shift 2
    mkdir -p "$work"
    rm -f "$work"/scan_*.svh
    timeout $trace_limit python3 "$here/trace_chains.py" "$source" --header "$work/scan" "$@" \
        > "$work/trace.log" 2>&1
    local status=$?
    cat "$work/trace.log"
    [ $status -eq 124 ] && echo "TRACE FAIL time-out after $trace_limit s"
    return $status
}

# Testbench build and run with the includes in the folder
simulate() {
    local source=$1 work=$2
    [ -f "$work/scan_chains.svh" ] && [ -f "$work/scan_dut.svh" ] || {
        echo "SIM FAIL no testbench includes in $work"
        return 1
    }
    local files=("$here/scan_shift_tb.sv" "$source" "${macros[@]}" "${cells[@]}")
    local start=$SECONDS status
    rm -rf "$work/obj"
    if [ "$simulator" = icarus ]; then
        timeout $build_limit iverilog -g2012 -s scan_shift_tb -I"$work" \
            -o "$work/obj" "${files[@]}" > "$work/build.log" 2>&1
        status=$?
    else
        timeout $build_limit verilator --binary --timing \
            --x-initial unique --x-assign unique \
            -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN \
            --top-module scan_shift_tb -I"$work" --Mdir "$work/obj" \
            -j "$threads" --build-jobs "$threads" \
            -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
            "${files[@]}" > "$work/build.log" 2>&1
        status=$?
    fi
    if [ $status -ne 0 ] || [ ! -e "$work/obj" ]; then
        grep -v "sorry: ifnone" "$work/build.log" | grep -m 20 -i -E "error|sorry"
        [ $status -eq 124 ] && echo "SIM FAIL build time-out after $build_limit s"
        echo "SIM FAIL compile, see $work/build.log"
        return 1
    fi
    echo "SIM $simulator build $((SECONDS - start)) s"

    start=$SECONDS
    if [ "$simulator" = icarus ]; then
        timeout $run_limit vvp -n "$work/obj" > "$work/sim.log" 2>&1
    else
        timeout $run_limit "$work/obj/Vscan_shift_tb" +verilator+rand+reset+2 \
            +verilator+seed+1 > "$work/sim.log" 2>&1
    fi
    status=$?
    echo "SIM $simulator run $((SECONDS - start)) s"
    grep "^SHIFT" "$work/sim.log"
    [ $status -eq 124 ] && echo "SIM FAIL run time-out after $run_limit s"
    if [ $status -ne 0 ] || ! grep -q "^SHIFT PASS" "$work/sim.log"; then
        grep -q "^SHIFT" "$work/sim.log" || tail -n 20 "$work/sim.log"
        return 1
    fi
    return 0
}

# --------------------------------------------------------------------------
# Check
# --------------------------------------------------------------------------

options=()
[ $self_test -eq 1 ] && options=(--mutant "$work/mutant.v")

trace "$netlist" "$work" "${options[@]}" || fail "trace, see $work/trace.log"
figures=$(sed -n 's/^TRACE PASS //p' "$work/trace.log")
[ -n "$figures" ] || fail "no pass line from the trace"
simulate "$netlist" "$work" || fail "simulation, see $work/sim.log"
echo "SCAN SHIFT PASS $figures"
[ $self_test -eq 1 ] || exit 0

# --------------------------------------------------------------------------
# Self-test
# --------------------------------------------------------------------------

# The mutant has one stage skipped. The trace must reject it, and the
# simulation, given the chain table of the good netlist, must see the
# shortened chain.
mutant=$build/${name}_mutant
mkdir -p "$mutant"
mv "$work/mutant.v" "$mutant/mutant.v" || fail "no mutant written"
echo "SELF-TEST mutant $mutant/mutant.v"

trace "$mutant/mutant.v" "$mutant"
trace_status=$?
cp "$work/scan_chains.svh" "$work/scan_dut.svh" "$mutant/"
simulate "$mutant/mutant.v" "$mutant"
simulate_status=$?

verdict() {
    [ "$1" -ne 0 ] && echo FAIL || echo PASS
}
overall=FAIL
[ $trace_status -eq 0 ] && [ $simulate_status -eq 0 ] && overall=PASS
echo "SCAN SHIFT $overall mutant: trace $(verdict $trace_status), simulation $(verdict $simulate_status)"
if [ $trace_status -ne 0 ] && [ $simulate_status -ne 0 ]; then
    echo "SCAN SELF-TEST PASS"
    exit 0
fi
echo "SCAN SELF-TEST FAIL the mutant was not rejected"
exit 1
