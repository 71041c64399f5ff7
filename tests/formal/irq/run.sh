#!/usr/bin/env bash
# Interrupt order proof runner
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=build/formal/irq
limit=${FORMAL_TIMEOUT:-900}
cd "$root"
mkdir -p "$out"
results=$out/results.txt
: > "$results"
passed=0
failed=0

# Check that the three RTL copies are built
for file in build/metal/rtl/pka_port.sv build/metal/rtl/pka_regs.sv build/eco/rtl/pka_port.sv \
    build/eco/rtl/pka_regs.sv build/done/rtl/pka_port.sv build/done/rtl/pka_regs.sv; do
    if [ ! -f "$file" ]; then
        echo "irq: FAIL, $file is missing (make metal-rtl eco-rtl done-rtl)"
        exit 1
    fi
done

# Write a copy of release 1.4's registers, or of those given, with one line changed
plant() {
    local name=$1 script=$2 source=${3:-build/metal/rtl/pka_regs.sv}
    local target=$out/planted/$name/pka_regs.sv
    local changed
    mkdir -p "$out/planted/$name"
    sed "$script" "$source" > "$target"
    changed=$(diff "$source" "$target" | grep -c '^>' || true)
    if [ "$changed" -ne 1 ]; then
        echo "irq: FAIL, planted fault $name changed $changed lines of $source, expected 1"
        exit 1
    fi
    echo "irq: planted fault $name written to $target"
}

# Planted fault: a refused START clears DONE
plant refused '/^        if (eng_done) begin$/,/^        end$/ s/^        end else if (start_accepted) begin$/        end else if (executing \&\& start_write) begin/'

# Planted fault: the holding registers are sampled on the raw request, without its synchronizer
plant holding 's/^    assign sample_enable = state == IDLE \&\& request_live;$/    assign sample_enable = state == IDLE \&\& port_request;/'

# Planted fault: release 1.10's registers set DONE from eng_done again
plant done 's/^        if (eng_end) begin$/        if (eng_done) begin/' build/done/rtl/pka_regs.sv

# Planted fault: the refused START of the first fault, on release 1.10's registers
plant done_refused '/if (eng_end) begin$/,/^        end$/ s/if (start_accepted)/if (executing \&\& start_write)/' \
    build/done/rtl/pka_regs.sv

# Run one task and check its status and, for a counterexample, the assertion it broke
check() {
    local task=$1 expect=$2 assertion=${3:-}
    local log=$out/$task.log
    local start status verdict seconds
    echo "irq: $task running (expecting $expect${assertion:+ on $assertion})"
    start=$(date +%s)
    timeout "$limit" sby -f --prefix "$out/irq_order" tests/formal/irq/irq_order.sby "$task" > "$log" 2>&1
    seconds=$(( $(date +%s) - start ))
    status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' "$log" | tail -n 1)
    status=${status:-NONE}
    verdict=miss
    if [ "$expect" = PASS ] && [ "$status" = PASS ] && grep -q "summary: engine_[0-9]* (abc pdr) returned PASS" "$log"; then
        verdict=ok
    elif [ "$expect" = FAIL ] && [ "$status" = FAIL ] \
        && grep -q "summary: *failed assertion irq_harness\.$assertion at" "$log" \
        && ! grep "summary: *failed assertion" "$log" | grep -qv "irq_harness\.$assertion at"; then
        verdict=ok
    fi
    if [ "$verdict" = ok ]; then
        passed=$((passed + 1))
        echo "irq: $task $status in ${seconds}s, as expected"
        grep -o "failed assertion .*" "$log" | sed 's/^/irq:   /'
    else
        failed=$((failed + 1))
        echo "irq: $task FAIL, status $status in ${seconds}s, expected $expect${assertion:+ on $assertion} (log $log)"
    fi
    printf '%s %s %s %ss %s\n' "$task" "$status" "$expect" "$seconds" "$verdict" >> "$results"
}

# Prove the rule on release 1.4
check metal_order PASS
check metal_refused PASS

# Reach the acknowledge edge at which reg_irq falls, so the proof is not vacuous
check metal_reach FAIL irq_falls_at_ack

# Prove the rule and the DONE rule on release 1.10's mended registers, and reach the acknowledge edge there too
check done_order PASS
check done_refused PASS
check done_rule PASS
check done_reach FAIL irq_falls_at_ack

# Release 1.3 must break the order, and each planted fault its own check
check release13 FAIL irq_order
check planted_refused FAIL refused_irq
check planted_holding FAIL holding_stable
check planted_done FAIL done_follows_end

# The run order that the mended refused proof assumes must still let a refused START clear DONE. This task proves
# rather than runs bmc, because an accepted START needs all five operands written first, far beyond a depth of 100.
check planted_done_refused FAIL refused_irq

echo "irq: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
