#!/usr/bin/env bash
# Slice model comparison and clock report on bad inputs
set -u
cd "$(dirname "$0")/.."

cases="${1:-tests/cases/model_clock_cases.txt}"
root="${CASES_DIR:-build/checks/model_clock_cases}"
model="${CASES_SLICE_MODEL:-build/pku_slice/views/pku_slice_SS.lib}"
top_netlist="${CASES_TOP_NETLIST:-build/pku_top/final.v}"
rm -rf "$root"
mkdir -p "$root"
passed=0
failed=0

# Copy a Liberty file without the timing groups of one pin
drop_arcs() {
    awk -v pin="pin(\"$1\")" '
        index($0, pin) { inside = 1; depth = 0 }
        inside && /timing\(\) *\{/ && !skip { skip = 1; level = 0 }
        skip { level += gsub(/\{/, "{"); level -= gsub(/\}/, "}"); if (level == 0) skip = 0; dropped++; next }
        inside { depth += gsub(/\{/, "{"); depth -= gsub(/\}/, "}"); if (depth <= 0) inside = 0 }
        { print }
        END { if (!dropped) exit 1 }' "$2" > "$3"
}

while read -r name target edit argument text; do
    case "$name" in ''|'#'*) continue ;; esac
    inputs="$root/inputs/$name"
    log="$root/$name.log"
    mkdir -p "$inputs"

    # Make the case's input and the setting that points the check at it
    made=1
    case "$edit" in
        model_drop_arcs)
            drop_arcs "$argument" "$model" "$inputs/pku_slice_SS.lib" || made=0
            setting="CHECK_SLICE_MODEL=$inputs/pku_slice_CORNER.lib" ;;
        model_wrong_corner)
            cp "${model%_SS.lib}_$argument.lib" "$inputs/pku_slice_SS.lib" || made=0
            setting="CHECK_SLICE_MODEL=$inputs/pku_slice_CORNER.lib" ;;
        netlist_open_clock)
            INSTANCE="\\$argument " awk 'index($0, ENVIRON["INSTANCE"]) { sub(/\.ck_core\([^)]*\)/, ".ck_core()") }
                { print }' "$top_netlist" > "$inputs/top.v"
            cmp -s "$top_netlist" "$inputs/top.v" && made=0
            setting="CHECK_TOP_NETLIST=$inputs/top.v" ;;
        missing_spef)
            setting="CHECK_SLICE_CORNER_SPEF=$inputs/missing_CORNER.spef" ;;
        *)
            made=0 ;;
    esac
    if [ "$made" -ne 1 ]; then
        failed=$((failed + 1))
        echo "case $name: could not make its input ($edit $argument)"
        continue
    fi

    # Run one mode and corner on it, which must fail with the case's text
    make --no-print-directory -f scripts/checks.mk "$target" CHECK_MODES=func MODEL_CORNERS=ss CLOCK_CORNERS=ss \
        CHECKS_DIR="$root/$name" "$setting" > "$log" 2>&1
    status=$?
    if [ "$status" -ne 0 ] && grep -qF -- "$text" "$log"; then
        passed=$((passed + 1))
        echo "case $name: fails as expected ($(grep -F -- "$text" "$log" | head -1 | cut -c1-160))"
    else
        failed=$((failed + 1))
        echo "case $name: expected a failure with '$text', got exit $status (log $log)"
    fi
done < "$cases"

echo "model and clock cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
