#!/usr/bin/env bash
# Floorplan check on bad inputs
set -u

cases_file="$1"
log_dir="${CASES_LOG_DIR:-build/floorplan_cases}"
mkdir -p "$log_dir"
passed=0
failed=0

# Run each case on its one rule, which must fail with the expected text
while read -r level rule layout settings expected; do
    case "$level" in ''|'#'*) continue ;; esac
    name="$(basename "${layout%.*}")_${rule}"
    log="$log_dir/$name.log"
    settings_env=()
    if [ "$settings" != "-" ]; then
        settings_env=(CHECK_SETTINGS="$settings")
        name="$(basename "${settings%.*}")_${rule}"
        log="$log_dir/$name.log"
    fi
    env CHECK_LEVEL="$level" CHECK_DEF="$layout" CHECK_RULES="$rule" "${settings_env[@]}" \
        $OPENROAD scripts/check_floorplan.tcl > "$log" 2>&1
    status=$?
    if [ "$status" -ne 0 ] && grep -F "check_floorplan: $level $rule FAIL" "$log" | grep -qF -- "$expected"; then
        passed=$((passed + 1))
        echo "case $name: check failed as it should ($(grep -F "$rule FAIL" "$log" | grep -F -- "$expected" | head -1 | sed 's/^check_floorplan: //'))"
    else
        failed=$((failed + 1))
        echo "case $name: check did not fail on '$expected' (exit $status, log $log)"
    fi
done < "$cases_file"

echo "floorplan cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
