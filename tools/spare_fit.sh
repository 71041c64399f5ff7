#!/bin/bash
# Spare cell placement and tie routing under laypnr
# Usage: tools/spare_fit.sh START_DEF CELL_LEF LAYOUT_DIR

# A spare in a free site can still have its pins shut in by the held wires above it, which only the router sees
# (DRT-0073, with the first pins in DRT-0074). Each round therefore keeps the plan off the sites of the spares that
# the router named, and places and routes again, until every pin has an access point.
set -eo pipefail
start_def=$1
cell_lef=$2
layout=$3
rounds=60
mkdir -p "$layout"
avoid="$layout/spare_avoid.txt"
echo "# sites whose pins the held wires shut in, found by scripts/spare_plan.py rounds in tools/spare_fit.sh" > "$avoid"

for round in $(seq 1 $rounds); do
    python3 scripts/spare_plan.py "$start_def" "$cell_lef" "$layout/spare_plan.txt" --avoid "$avoid" \
        > "$layout/spare_plan.log"
    SPARE_STAGE=place LAYOUT_DIR=$layout SPARE_PLAN=$layout/spare_plan.txt laypnr --no-guess -exit tools/spare_stage.tcl \
        > "$layout/spare_place.log" 2>&1 || { tail -n 20 "$layout/spare_place.log"; exit 1; }
    status=0
    SPARE_STAGE=route LAYOUT_DIR=$layout laypnr --no-guess -exit tools/spare_stage.tcl > "$layout/spare_route.log" 2>&1 || status=$?
    if [ $status -eq 0 ]; then
        grep "^spare" "$layout/spare_plan.log" | tail -n 1
        grep "^spare:" "$layout/spare_place.log" "$layout/spare_route.log" | sed 's/^[^:]*://'
        echo "spare: every pin reached in round $round, $(grep -vc '^#' "$avoid") sites avoided"
        exit 0
    fi
    if ! grep -q "DRT-0073" "$layout/spare_route.log"; then
        tail -n 20 "$layout/spare_route.log"
        echo "spare: routing FAILED in round $round, see $layout/spare_route.log"
        exit 1
    fi

    # Keep the next plan off the named spares' sites
    shut=$(grep -oE "No access point for spare_[0-9]+_[a-z0-9_]+/" "$layout/spare_route.log" \
        | sed 's/No access point for //; s|/$||' | sort -u)
    for name in $shut; do
        awk -v name="$name" '$1 == "cell" && $2 == name { print $4, $5, $4 + 1, $5 }' "$layout/spare_plan.txt" \
            | while read -r x y _ _; do
                width=$(awk -v master="$(awk -v name="$name" '$1 == "cell" && $2 == name { print $3 }' \
                    "$layout/spare_plan.txt")" '$1 == "MACRO" { m = $2 } m == master && $1 == "SIZE" { print $2 * 1000; exit }' \
                    "$cell_lef")
                echo "$x $y $((x + ${width%.*})) $y"
            done >> "$avoid"
    done
    echo "spare: round $round, pins shut in for $(echo "$shut" | wc -w) spares, $(grep -vc '^#' "$avoid") sites avoided"
done
echo "spare: FAIL, pins still shut in after $rounds rounds"
exit 1
