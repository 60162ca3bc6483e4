#!/usr/bin/env bash
# Metal-only stage on bad changes and bad bases
set -u

cases_file="$1"
good_base_dir="$2"
work="${CASES_DIR:-build/metal_eco_cases}"
level=pku_slice
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# Make a bad base once for each kind that the list names
make_base() {
    local kind="$1"
    local dir="$work/base_$kind"
    if [ ! -f "$dir/$level/final.odb" ]; then
        mkdir -p "$dir/$level"
        echo "making the bad base '$kind' in $dir"
        env LEVEL=$level GOOD_BASE="$good_base_dir/$level/final.odb" BAD_BASE="$kind" BAD_BASE_DIR="$dir" \
            TECH_DIR="$TECH_DIR" LEVEL_DIR="$dir/$level" $PNR tests/cases/metal_eco/bad_base.tcl \
            > "$dir/bad_base.log" 2>&1 || return 1
        grep '^bad base' "$dir/bad_base.log"
    fi
    echo "$dir"
}

# Run the stage on each case, which must end as the list says, with the listed text
while read -r name base change expect text; do
    case "$name" in ''|'#'*) continue ;; esac
    base_dir="$good_base_dir"
    if [ "$base" != "good" ]; then
        base_dir="$(make_base "$base" | tail -1)" || { failed=$((failed + 1)); echo "case $name: no bad base"; continue; }
    fi
    log="$work/$name.log"
    echo "case $name: $change on $base_dir/$level/final.odb"
    $MAKE --no-print-directory metal-eco-slice METAL_CHANGE="$change" METAL_BASE_DIR="$base_dir" \
        METAL_ECO_DIR="$work/$name" > "$log" 2>&1
    status=$?
    outcome=pass
    [ "$status" -ne 0 ] && outcome=fail
    if [ "$outcome" = "$expect" ] && grep -qF -- "$text" "$log"; then
        passed=$((passed + 1))
        echo "case $name: stage ends in $outcome as it should ($(grep -F -- "$text" "$log" | head -1))"
    else
        failed=$((failed + 1))
        echo "case $name: stage ends in $outcome (exit $status), not $expect with '$text' (log $log)"
    fi
done < "$cases_file"

echo "metal-eco cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
