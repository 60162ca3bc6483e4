#!/usr/bin/env bash
# Bad-input case of the MXFP4 scale register check
set -u
cd "$(dirname "$0")/.."

out=${1:-build/scale_check_cases}
check=tests/bind/pku_scale_edge_check.sv
rm -rf "$out"
mkdir -p "$out"

# Copy the RTL and take away word 4's wait for its buffer
cp -r rtl "$out/rtl"
if ! patch -s -d "$out" -p1 < tests/cases/scale_wait_removed.patch; then
    echo "scale check cases FAIL: the bad input does not apply to rtl/"
    exit 1
fi

# Run the workload at seed 1 on each RTL, with and without the check
status=0
run_case() {
    local name=$1 rtl_dir=$2 extra=$3 expected=$4
    echo "scale check cases: $name, expecting $expected"
    local result=pass
    RTL_DIR=$rtl_dir EXTRA_SOURCES=$extra JOBS=1 BUILD_JOBS=4 bash scripts/seed_regression.sh "$out/$name" 1 1 workload \
      > "$out/$name.log" 2>&1 || result=fail
    grep -q '^workload	1	pass' "$out/$name/results.tsv" 2>/dev/null || result=fail
    if [ "$result" = fail ] && [ -n "$extra" ] && ! grep -q 'converts in the cycle in which its' "$out/$name/logs/workload_1.log"; then
        echo "scale check cases: $name failed, but not on the check (log $out/$name/logs/workload_1.log)"
        result=other
    fi
    if [ "$result" = "$expected" ]; then
        echo "scale check cases: $name gave $result as expected"
    else
        echo "scale check cases: $name gave $result, expected $expected"
        status=1
    fi
}
run_case bad_input "$out/rtl" "$check" fail
run_case bad_input_unchecked "$out/rtl" "" pass
run_case rtl rtl "$check" pass
grep -h -m1 'converts in the cycle' "$out/bad_input/logs/workload_1.log" | sed 's/.*u_scale_edge_check: /scale check cases: seen: /'

if [ $status -eq 0 ]; then
    echo "scale check cases PASS: the check fails on the bad input alone"
else
    echo "scale check cases FAIL"
fi
exit $status
