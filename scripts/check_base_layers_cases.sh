#!/usr/bin/env bash
# Base-layer check on bad inputs
set -u

cases_file="$1"
base_def="$2"
base_gds="$3"
work="${CASES_DIR:-build/base_layer_cases}"
python="${PYTHON:-python3}"
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0
for input in "$base_def" "$base_gds"; do
    if [ ! -s "$input" ]; then
        echo "base-layer cases: $input is missing"
        echo "base-layer cases: 0 passed, 1 failed"
        exit 1
    fi
done

# Merge a DEF into GDS as the flow does, with the options that MERGE_OPTIONS gives
merge() {
    # shellcheck disable=SC2086
    "$python" scripts/merge_gds.py --def "$1" $MERGE_OPTIONS --out "$2" > "$2.log" 2>&1
}

# Make the changed GDS of one case
make_input() {
    local how="$1" out="$2"
    case "$how" in
        move_cell)
            # Move the first logic cell of the COMPONENTS section one site east
            awk 'BEGIN { done = 0 }
                 /^COMPONENTS/ { inside = 1 }
                 /^END COMPONENTS/ { inside = 0 }
                 inside && !done && $1 == "-" && $3 !~ /^(FILLER|TAPCELL|DECAP)/ && $5 == "PLACED" {
                     $7 += 54; done = 1; print "moved " $2 " to x " $7 > "/dev/stderr" }
                 { print }' "$base_def" > "$work/moved_cell.def" 2> "$work/moved_cell.txt" \
                && cat "$work/moved_cell.txt" \
                && ! cmp -s "$base_def" "$work/moved_cell.def" \
                && merge "$work/moved_cell.def" "$out"
            ;;
        drop_fin)
            "$python" -c 'import sys, klayout.db as db
layout = db.Layout(); layout.read(sys.argv[1])
layout.clear_layer(layout.find_layer(2, 0)); layout.write(sys.argv[2])' "$base_gds" "$out"
            ;;
        add_250)
            "$python" -c 'import sys, klayout.db as db
layout = db.Layout(); layout.read(sys.argv[1])
layout.top_cell().shapes(layout.layer(250, 0)).insert(db.Box(0, 0, 400, 400)); layout.write(sys.argv[2])' \
                "$base_gds" "$out"
            ;;
        truncate)
            head -c 4096 "$base_gds" > "$out"
            ;;
        remerge)
            merge "$base_def" "$out"
            ;;
        *)
            echo "unknown way '$how'"
            return 1
            ;;
    esac
}

# Run the check on each case, which must end as the list says, with the listed text
while read -r name how expect text; do
    case "$name" in ''|'#'*) continue ;; esac
    echo "case $name: making the changed GDS ($how)"
    gds="$work/$name.gds"
    if ! make_input "$how" "$gds"; then
        failed=$((failed + 1))
        echo "case $name: no input made"
        continue
    fi
    log="$work/$name.log"
    "$python" scripts/check_base_layers.py --base "$base_gds" --changed "$gds" $CHECK_OPTIONS > "$log" 2>&1
    status=$?
    outcome=pass
    [ "$status" -ne 0 ] && outcome=fail
    if [ "$outcome" = "$expect" ] && grep -qF -- "$text" "$log"; then
        passed=$((passed + 1))
        echo "case $name: check ends in $outcome as it should ($(grep -F -- "$text" "$log" | head -1 | sed 's/^check_base_layers: //'))"
    else
        failed=$((failed + 1))
        echo "case $name: check ends in $outcome (exit $status), not $expect with '$text' (log $log)"
    fi
done < "$cases_file"

echo "base-layer cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
