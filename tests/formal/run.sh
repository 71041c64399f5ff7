#!/usr/bin/env bash
# Mutant proof runner
set -uo pipefail

set_name=${1:?usage: run.sh proofs|eco|selftest}
root=$(cd "$(dirname "$0")/../.." && pwd)
out=build/formal
limit=${FORMAL_TIMEOUT:-1200}
cd "$root"
mkdir -p "$out/runs"
results=$out/$set_name.txt
: > "$results"
passed=0
failed=0

# Run one task and check its status and, for a counterexample, the assertion it broke
check() {
    local file=$1 task=$2 expect=$3 assertion=${4:-}
    local prefix=$out/runs/${file%.sby}
    local log=$out/runs/${file%.sby}_$task.log
    local start status verdict seconds
    echo "formal: $task running ($file, expecting $expect)"
    start=$(date +%s)
    timeout "$limit" sby -f --prefix "$prefix" "tests/formal/$file" "$task" > "$log" 2>&1
    seconds=$(( $(date +%s) - start ))
    status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' "$log" | tail -n 1)
    status=${status:-NONE}
    verdict=miss
    if [ "$expect" = PASS ] && [ "$status" = PASS ] && grep -q "successful proof by k-induction" "$log"; then
        verdict=ok
    elif [ "$expect" = COVER ] && [ "$status" = PASS ] && grep -q "Reached cover statement .*$assertion" "$log"; then
        verdict=ok
    elif [ "$expect" = FAIL ] && [ "$status" = FAIL ] && grep -q "failed assertion .*\.$assertion at" "$log"; then
        verdict=ok
    fi
    if [ "$verdict" = ok ]; then
        passed=$((passed + 1))
        echo "formal: $task $status in ${seconds}s, as expected"
    else
        failed=$((failed + 1))
        echo "formal: $task FAIL, status $status in ${seconds}s, expected $expect ${assertion:+on $assertion} (log $log)"
    fi
    printf '%s %s %s %ss %s\n' "$task" "$status" "$expect" "$seconds" "$verdict" >> "$results"
}

# Pick the set
case $set_name in
    proofs)
        check sequencer.sby m17 PASS
        check bank.sby m96 PASS
        check bank.sby c96 COVER data_diverge
        # Mutant 13 changes n_odd at the sequencer outputs, so it needs the register block and both datapaths
        check m13.sby m13 PASS
        ;;
    eco)
        # Release 1.2's survivor 18 on the patched sequencer
        check sequencer.sby e17 PASS
        ;;
    selftest)
        check sequencer.sby s17 FAIL outputs_equal
        check bank.sby s96 FAIL pins_equal
        check m13.sby s13 FAIL requests_equal
        ;;
    *)
        echo "run.sh: unknown set $set_name"
        exit 2
        ;;
esac

echo "$set_name: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
