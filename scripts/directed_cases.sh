#!/usr/bin/env bash
# Directed cases on bad RTL copies
set -u
cd "$(dirname "$0")/.."

out=${1:-build/directed_cases}
probe=tb/pku_update_probe.sv
rm -rf "$out"
mkdir -p "$out"

# Bad RTL, run that must fail on it, and the error that the failure must show
cases="stale_counts_leaving|conf_count|push V after the write
done_in_operand_order|op_streams|op_streams [de], .*timed out"

# Run one test at seed 1 on an RTL folder and compare with the expected result
status=0
run_case() {
    local run=$1 rtl_dir=$2 test=$3 expected=$4 error=$5
    echo "directed cases: $test on $rtl_dir, expecting $expected"
    local result=pass
    RTL_DIR=$rtl_dir EXTRA_SOURCES=$probe JOBS=1 BUILD_JOBS=4 bash scripts/seed_regression.sh "$run" 1 1 "$test" \
      > "$run.log" 2>&1 || result=fail
    grep -q "^$test	1	pass" "$run/results.tsv" 2>/dev/null || result=fail
    local log="$run/logs/${test}_1.log"
    if [ "$result" = fail ] && [ -n "$error" ] && ! grep -q "^ERROR.*$error" "$log"; then
        echo "directed cases: $test on $rtl_dir failed, but not on its case (log $log)"
        result=other
    fi
    if [ "$result" = "$expected" ]; then
        echo "directed cases: $test on $rtl_dir gave $result as expected (log $log)"
    else
        echo "directed cases: $test on $rtl_dir gave $result, expected $expected (log $log)"
        status=1
    fi
    grep -h -m3 '^ERROR' "$log" 2>/dev/null | cut -c1-200 | sed 's/^/directed cases:   /'
}

# Each bad RTL is a copy of rtl/ with its patch
while IFS="|" read -r patch test error; do
    mkdir -p "$out/$patch"
    cp -r rtl "$out/$patch/rtl"
    if ! patch -s -d "$out/$patch" -p1 < "tests/cases/$patch.patch"; then
        echo "directed cases FAIL: tests/cases/$patch.patch does not apply to rtl/"
        exit 1
    fi
    run_case "$out/$patch/run" "$out/$patch/rtl" "$test" fail "$error"
    run_case "$out/rtl_$test" rtl "$test" pass ""
done <<< "$cases"

# Where the sweep placed the push against the clear
for run in stale_counts_leaving/run rtl_conf_count; do
    grep -h 'push leaving at the clear: ' "$out/$run/logs/conf_count_1.log" 2>/dev/null | sed "s|^|directed cases: $run: |"
done

if [ $status -eq 0 ]; then
    echo "directed cases PASS: each case fails on its bad RTL and passes on rtl/"
else
    echo "directed cases FAIL"
fi
exit $status
