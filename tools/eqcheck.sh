#!/usr/bin/env bash
# Netlist equivalence check
set -euo pipefail

if [ $# -lt 2 ]; then
    echo "usage: tools/eqcheck.sh NETLIST FOLDER [fault]" >&2
    exit 2
fi
netlist=$1
folder=$(realpath -m "$2")
fault=${3:-}
python=${PYTHON:-python3}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
           "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib")
# A derivative names the other SRAM macros that it instantiates
for macro in ${EQCHECK_MACROS:-}; do
    libraries+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done
design=${DESIGN:-design.json}
stages=${STAGES:-build/synth/stages}
top=$($python -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design")
mapfile -t rtl < <($python -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")

# Start from an empty folder
rm -rf "$folder"
mkdir -p "$folder/in"

# Write the reference without the scan outputs
echo "eqcheck: reference of $top from ${#rtl[@]} RTL files"
gatesyn ref --top "$top" $(printf -- '--lib %s ' "${libraries[@]}") --remove-port scan_out \
    --findings "$folder/in/ref.findings" -o "$folder/in/ref.v" "${rtl[@]}"

# Copy the netlist without the scan outputs
# The port becomes an inner wire, so the chain's last flop and any tie cell stay in place.
echo "eqcheck: candidate $netlist${fault:+ with a planted fault}"
$python - "$netlist" "$folder/in/net.v" "$top" "$fault" <<'PYTHON'
import re
import sys

source, target, top, fault = sys.argv[1:]
text = open(source).read()
header = re.search(r'module\s+\\?' + re.escape(top) + r'\s*\((.*?)\);', text, re.S)
if not header:
    sys.exit(f'eqcheck: no module {top} in {source}')
ports = re.sub(r',\s*scan_out\b', '', header.group(0))
text = text[:header.start()] + ports + text[header.end():]
text, count = re.subn(r'\boutput\s*\[7:0\]\s*scan_out\s*;', 'wire [7:0] scan_out;', text)
if count != 1:
    sys.exit(f'eqcheck: expected one declaration of scan_out in {source}, found {count}')

# Swap two bits of the read data in the top module alone, for the self-test
if fault:
    start = text.index(ports)
    end = text.index('endmodule', start)
    bits = re.compile(r'(?<=[\s(,{])reg_rdata\[([01])\](?=[\s),}])')
    body, count = bits.subn(lambda bit: f'reg_rdata[{1 - int(bit.group(1))}]', text[start:end])
    if count < 2:
        sys.exit('eqcheck: no read data bits to swap for the fault')
    text = text[:start] + body + text[end:]
open(target, 'w').write(text)
PYTHON

# Take the hints of the last synthesis
cp -r "$stages" "$folder/in/stages"

# Fill in the job
liberty=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${liberty%, }|" tools/eqcheck.yaml > "$folder/job.yaml"

# Prove, in the real folder with the inputs one level down
echo "eqcheck: proving in $folder"
cd "$folder"
status=0
eqcheck --config job.yaml || status=$?
echo "eqcheck: exit $status"
exit $status
