#!/usr/bin/env bash
# Mutated RTL copies
set -euo pipefail

out=${1:?usage: mutate.sh OUTDIR}
root=$(cd "$(dirname "$0")/../.." && pwd)

# Apply one sed script and fail unless it changed exactly the expected number of lines
mutate() {
    local name=$1 source=$2 module=$3 lines=$4 script=$5 folder=${6:-rtl}
    local target=$out/$name/${module}_mutant.sv
    mkdir -p "$out/$name"
    sed -e "s/^module $module /module ${module}_mutant /" -e "$script" "$root/$folder/$source" > "$target"
    local changed
    changed=$(diff "$root/$folder/$source" "$target" | grep -c '^>' || true)
    if [ "$changed" -ne "$lines" ]; then
        echo "mutate: FAIL, $name changed $changed lines of $source, expected $lines"
        exit 1
    fi
    echo "mutate: $name written to $target"
}

# Mutant 17: step[2] stuck at 0 where pass_limit tests for BASE
mutate m17 pka_sequencer.sv pka_sequencer 2 \
    's/^\(    assign pass_limit    = \)(step == BASE)/\1({1'"'"'b0, step[1:0]} == BASE)/'

# Mutant 18 of release 1.2's draw, the same change in the sequencer of the ECO patch
if [ -f "$root/build/eco/rtl/pka_sequencer.sv" ]; then
    mutate e17 pka_sequencer.sv pka_sequencer 2 \
        's/^\(    assign pass_limit    = \)(step == BASE)/\1({1'"'"'b0, step[1:0]} == BASE)/' build/eco/rtl
fi

# Planted fault: step[2] stuck at 1 where the exponent bit index tests for BASE, which bit_select shows after reset
mutate s17 pka_sequencer.sv pka_sequencer 2 \
    's/^\(    assign capture_index = ((step == BASE)\)/    assign capture_index = (({1'"'"'b1, step[1:0]} == BASE)/'

# Mutant 13: the run sizes load in every cycle, their gate held open
mutate m13 pka_sequencer.sv pka_sequencer 2 \
    's/^        \.enable      (start_run),$/        .enable      (1'"'"'b1),/'

# Mutant 96: read_pending loses its reset and becomes a plain flop
mutate m96 pka_bank.sv pka_bank 3 \
    '/^            read_pending     <= 1'"'"'b0;$/d; /^            read_pending     <= sram_read;$/d; s/^    assign read_mask = /    always_ff @(posedge pin_clk) read_pending <= sram_read;\n\n&/'

# Planted fault: sram_enable resets high, which the SRAM pins show at once
mutate s96 pka_bank.sv pka_bank 2 \
    's/^            sram_enable  <= 1'"'"'b0;$/            sram_enable  <= 1'"'"'b1;/'

# Planted fault for the run size proof: WORDS is written while the engine is busy, so mutant 13 reloads in a run
mutate s13 pka_regs.sv pka_regs 2 \
    's/^        if (eng_busy && (guarded || start_write)) begin$/        if (eng_busy \&\& ((guarded \&\& !is_words) || start_write)) begin/'
