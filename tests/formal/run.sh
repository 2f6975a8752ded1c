#!/bin/sh
# ==========================================================================
# run.sh
# Equivalence proofs of the surviving mutants
# ==========================================================================

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
work=build/formal
mkdir -p "$work/changed" || exit 1

expect=pass
if [ "$1" = "--expect-fail" ]; then
    expect=fail
    shift
fi
proofs=${*:-"carry tags ring"}
status=0

fail() {
    echo "FORMAL FAIL $1"
    status=1
}

for tool in python3 yosys yosys-smtbmc yices-smt2 sby eqy timeout; do
    command -v $tool >/dev/null || { echo "FORMAL FAIL missing tool $tool"; exit 1; }
done

# --------------------------------------------------------------------------
# Proofs
# --------------------------------------------------------------------------

# A proof builds its changed unit from rtl/ with mutate.py. --expect-fail
# puts a fault that changes an output in place of the mutant, and then
# passes only when the same harness finds a counterexample.
for proof in $proofs; do
    case $proof in
        carry)
            tool=eqy
            file=upsampler_filter.sv
            rename=
            change=carry_xor
            fault=carry_cleared
            ;;
        tags)
            tool=sby
            file=l1_stage.sv
            rename="--rename l1_stage_changed"
            change=tags_enable
            fault=tags_late
            ;;
        ring)
            tool=sby
            file=source_delay.sv
            rename="--rename source_delay_changed"
            change=ring_gate
            fault=ring_open
            ;;
        *)
            fail "$proof: no such proof"
            continue
            ;;
    esac
    [ $expect = fail ] && change=$fault

    target=$work/changed/$(basename $file .sv)${rename:+_changed}.sv
    if ! python3 tests/formal/mutate.py $change rtl "$target" $rename; then
        fail "$proof: no $change copy of rtl/$file"
        continue
    fi

    log=$work/$proof.log
    if [ $tool = eqy ]; then
        timeout 600 eqy -f -j 4 -d $work/$proof tests/formal/$proof.eqy > $log 2>&1
    else
        task=proof
        [ $expect = fail ] && task=fault
        timeout 600 sby -f -d $work/$proof tests/formal/$proof.sby $task > $log 2>&1
    fi
    code=$?
    result=$(sed -n 's/.*DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' $log | tail -n 1)
    [ $code -eq 124 ] && result=TIMEOUT
    [ -n "$result" ] || result=NONE

    grep -E "summary: (engine|counterexample|  failed)|Failed to prove" $log | head -n 5
    if [ $expect = pass ] && [ "$result" = PASS ]; then
        echo "FORMAL PASS $proof: $change proved equivalent ($log)"
    elif [ $expect = fail ] && [ "$result" = FAIL ]; then
        echo "FORMAL PASS $proof: $change refuted as expected ($log)"
    else
        fail "$proof: $change gave $result, $expect expected ($log)"
    fi
done

[ $status -eq 0 ] && echo "FORMAL PASS" || echo "FORMAL FAIL"
exit $status
