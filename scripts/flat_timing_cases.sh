#!/usr/bin/env bash
# Flat timing on parasitics with a net left out or added
set -u
cd "$(dirname "$0")/.."

cases="${1:-tests/cases/flat_timing_cases.txt}"
root="${CASES_DIR:-build/checks/flat_cases}"
corner="${CASES_CORNER:-ss}"
slice_spef="${CASES_SLICE_SPEF:-build/pku_slice/views_$corner.spef}"
top_spef="${CASES_TOP_SPEF:-build/pku_top/final.spef}"
python="${CASES_PYTHON:-python3}"
rm -rf "$root"
mkdir -p "$root/inputs"
passed=0
failed=0

while read -r name level edit net text; do
    case "$name" in ''|'#'*) continue ;; esac
    log="$root/$name.log"

    # Write the SPEF of the level with the net removed or copied
    if [ "$level" = pku_slice ]; then
        bad="$root/inputs/${name}_$corner.spef"
        setting="CHECK_SLICE_CORNER_SPEF=$root/inputs/${name}_CORNER.spef"
        source_spef="$slice_spef"
    else
        bad="$root/inputs/$name.spef"
        setting="CHECK_TOP_SPEF=$bad"
        source_spef="$top_spef"
    fi
    case "$edit" in
        remove) "$python" scripts/spef_remove_net.py "$source_spef" "$bad" --net "$net" ;;
        copy) "$python" scripts/spef_copy_net.py "$source_spef" "$bad" --net "$net" --new "${net}_copy" ;;
        *) echo "unknown edit $edit"; false ;;
    esac > "$log" 2>&1
    if [ $? -ne 0 ]; then
        failed=$((failed + 1))
        echo "case $name: could not make its input ($(tail -1 "$log"))"
        continue
    fi

    # Time one mode and corner on it, which must fail with the case's text
    make --no-print-directory -f scripts/checks.mk flat-timing CHECK_MODES=func CHECK_CORNERS="$corner" \
        CHECKS_DIR="$root/$name" "$setting" >> "$log" 2>&1
    status=$?
    if [ "$status" -ne 0 ] && grep -qF -- "$text" "$log"; then
        passed=$((passed + 1))
        echo "case $name: fails as expected ($(grep -F -- "$text" "$log" | head -1 | cut -c1-160))"
    else
        failed=$((failed + 1))
        echo "case $name: expected a failure with '$text', got exit $status (log $log)"
    fi
done < "$cases"

echo "flat timing cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
