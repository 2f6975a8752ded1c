#!/usr/bin/env bash
# ==========================================================================
# run.sh
# ECO route retry on a real DRT-1231 stop
# ==========================================================================

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}

fail() {
    echo "ECO RETRY FAIL $*"
    exit 1
}

if [ $# -ne 2 ]; then
    echo "usage: $0 ECO_PLACED_ODB WORK_DIR"
    fail "no database or work folder given"
fi
source_db=$(realpath -e "$1" 2>/dev/null) || fail "missing database $1"
work=$(realpath -m "$2")
results=$work/results/asap7/geoduck_res/base
logs=$work/logs/asap7/geoduck_res/base

# Scratch copy of the edited database
rm -rf "$work"
mkdir -p "$results" "$logs" || fail "cannot make $work"
cp "$source_db" "$results/6_eco_placed.odb" || fail "cannot copy $source_db"

# Route session alone, with the boundary check off: on the edits of run 24
# (and run 25, byte-identical) the router stopped with DRT-1231 in its
# second pass, and the retry routes the nets of the pins it names again
make --no-print-directory -f "$flow_home/Makefile" FLOW_HOME="$flow_home" \
    DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$work" NUM_CORES=4 \
    GEODUCK_ECO_SESSIONS=eco_route.tcl GEODUCK_ECO_BOUNDARY_CHECK=0 \
    RUN_SCRIPT="$here/step.tcl" RUN_LOG_NAME_STEM=6_eco_retry run \
    > "$work/make.log" 2>&1
status=$?

# Verdict
first=$logs/6_eco_eco_route_attempt1.log
last=$logs/6_eco_eco_route.log
[ -f "$first" ] || fail "attempt 1 gave no DRT-1231 retry, make status $status ($last)"
grep -q "DRT-1231" "$first" || fail "attempt 1 stopped without DRT-1231 ($first)"
grep "DRT-1231" "$first"
[ -s "$results/6_eco_reroute_found.txt" ] || fail "no pins in 6_eco_reroute_found.txt"
[ "$status" -eq 0 ] || fail "the retry did not finish, make status $status ($work/make.log)"
[ ! -f "$logs/6_eco_eco_route_attempt2.log" ] || fail "attempt 2 stopped as well"
grep -E "ECO route: [1-9][0-9]* nets on pins of earlier attempts lose their wires" "$last" \
    || fail "attempt 2 rerouted no nets of the named pins"
grep "markers left by the router" "$last" || fail "attempt 2 gave no marker count"
[ -f "$results/6_1_fill.odb" ] || fail "attempt 2 wrote no 6_1_fill.odb"
echo "ECO RETRY PASS attempt 1 stopped with DRT-1231 on $(wc -l < "$results/6_eco_reroute_found.txt") pins, attempt 2 routed"
