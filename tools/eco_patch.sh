#!/usr/bin/env bash
# ECO patch, proved against the changed synthesis
set -euo pipefail

if [ $# -ne 5 ]; then
    echo "usage: tools/eco_patch.sh FROZEN.v CHANGED.v LAYOUT.v POINTS.txt FOLDER" >&2
    exit 2
fi
frozen=$1
changed=$2
layout=$3
points=$4
folder=$(realpath -m "$5")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
           "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib")
mkdir -p "$folder"
exact=$folder/exact.txt
echo "# Endpoints whose whole cone is copied, written by tools/eco_patch.sh from the proofs" > "$exact"

# Drop the scan outputs, which only the layout's chains drive
drop_scan_out() {
    python3 - "$1" "$2" <<'PYTHON'
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
header = re.search(r'module\s+\\?pka\s*\((.*?)\);', text, re.S)
if not header:
    sys.exit(f'eco: no module pka in {source}')
ports = re.sub(r',\s*scan_out\b', '', header.group(0))
text = text[:header.start()] + ports + text[header.end():]
text, count = re.subn(r'\boutput\s*\[7:0\]\s*scan_out\s*;', 'wire [7:0] scan_out;', text)
if count != 1:
    sys.exit(f'eco: expected one declaration of scan_out in {source}, found {count}')
first = text.index('wire [7:0] scan_out;') + 1
text = text[:first] + text[first:].replace('\n  wire [7:0] scan_out;', '', 1)
open(target, 'w').write(text)
PYTHON
}

# Patch, prove, and copy whole cones where the proof finds a difference
for round in 1 2 3 4; do
    echo "eco: patch round $round"
    python3 scripts/eco_netlist.py --frozen "$frozen" --changed "$changed" --layout "$layout" --points "$points" \
        --liberty "${libraries[0]}" --liberty "${libraries[1]}" --exact "$exact" --out "$folder"

    # Prove the patched netlist against the changed synthesis, register by register
    proof=$folder/proof
    rm -rf "$proof"
    mkdir -p "$proof/in"
    drop_scan_out "$changed" "$proof/in/changed.v"
    drop_scan_out "$folder/patched.v" "$proof/in/patched.v"
    cat > "$proof/job.yaml" <<YAML
input_paths: [in/changed.v, in/patched.v]
verilog_design1_top: pka
verilog_design2_top: pka
liberty_files: ['${libraries[0]}', '${libraries[1]}']
registers: paired
clock: [clk, pclk]
constants: {scan_en: 0}
control_rule: off
max_reported_differences: 100000
report_json: report.json
log_file: proof.log
threads: 8
budget_wall_s: 1800
YAML
    status=0
    (cd "$proof" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
    grep -E "Verdict" "$proof/run.log" | sed 's/^.*\] //' | head -n 1
    if [ $status -eq 0 ]; then
        echo "eco: the patched netlist equals the changed synthesis"
        exit 0
    fi
    if [ $status -ne 1 ]; then
        echo "eco: FAIL, the proof of the patched netlist ended with exit $status"
        exit 1
    fi
    python3 tools/eco_points.py "$proof/report.json" "$proof/points.txt"
    grep -v "^#" "$proof/points.txt" >> "$exact"
    sort -u -o "$exact" "$exact"
done
echo "eco: FAIL, the patched netlist still differs after four rounds"
exit 1
