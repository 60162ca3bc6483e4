#!/usr/bin/env bash
# Layout checks on bad inputs
set -u
cd "$(dirname "$0")/.."

root="${CHECKS_DIR:-build/checks}/bad"
inputs="$root/inputs"
rm -rf "$root"
mkdir -p "$inputs"
passed=0
failed=0

# Make the bad inputs: a DEF copy of the placed top as it is and with one slice moved east by
# 4.32 um, and a clock-path transition limit below the slice's tree. The flat timing's bad netlist
# is made below from the exported one, with a slice port renamed as in an older top.
top_def="${CHECK_TOP_DEF:-build/pku_top/place.def}"
if [ ! -s "$top_def" ]; then
    echo "bad inputs: $top_def is missing"
    exit 1
fi
cp "$top_def" "$inputs/top_clean.def"
awk '$2 == "g_slice\\[1\\].u_slice" && $3 == "pku_slice" && $6 == "(" { $7 += 4320 } { print }' \
    "$top_def" > "$inputs/top_slice_moved.def"
if cmp -s "$top_def" "$inputs/top_slice_moved.def"; then
    echo "bad inputs: no slice moved in the DEF copy"
    exit 1
fi
echo 'set_max_transition 40 -clock_path [get_clocks ck_core]' > "$inputs/clock_limit.sdc"

# Run one target on one case and compare its outcome and text
run_case() {
    local name="$1" expect="$2" target="$3" text="$4"
    shift 4
    local log="$root/$name.log"
    make --no-print-directory -f scripts/checks.mk "$target" CHECKS_DIR="$root/$name" "$@" > "$log" 2>&1
    local status=$?
    local outcome=pass
    [ "$status" -ne 0 ] && outcome=fail
    if [ "$outcome" = "$expect" ] && grep -qF -- "$text" "$log"; then
        passed=$((passed + 1))
        echo "case $name: $outcome as expected ($(grep -F -- "$text" "$log" | head -1 | cut -c1-150))"
    else
        failed=$((failed + 1))
        echo "case $name: expected $expect with '$text', got $outcome (exit $status, log $log)"
    fi
}

run_case flat_missing_spef fail flat-timing "could not read its inputs" \
    CHECK_SLICE_CORNER_SPEF="$inputs/missing_CORNER.spef"
run_case flat_loose_limit pass flat-timing "flat_timing: PASS" CHECK_MIN_SLACK=-1000
top_netlist="$(sed -n 's/^netlist_pku_top *//p' "$root/flat_loose_limit/flat_timing.rpt")"
sed 's/\.cmd_load_stage(/.cmd_emit_source(/' "$top_netlist" > "$inputs/top_stale_port.v"
run_case flat_stale_port fail flat-timing "slice pins open at the top" CHECK_MIN_SLACK=-1000 \
    CHECK_TOP_NETLIST="$inputs/top_stale_port.v"
run_case slvt_tight_limit fail check-slvt "limit 3%" SLVT_LIMIT=3
run_case utilization_other_target fail check-utilization "target 50%" UTILIZATION_TARGET=50
run_case utilization_spares_over fail check-utilization "with 39.9 um2 of spare cells" \
    UTILIZATION_SETTINGS=tests/cases/slice_spares_over.tcl
run_case utilization_missing_floorplan fail check-utilization "could not run" \
    CHECK_SLICE_FLOORPLAN="$inputs/missing.odb"
run_case channels_clean_def pass check-channels "check_channels: PASS" CHECK_TOP_LAYOUT="$inputs/top_clean.def"
run_case channels_slice_moved fail check-channels "channels over 12 um" \
    CHECK_TOP_LAYOUT="$inputs/top_slice_moved.def"
run_case clock_slew_limit fail check-clock-slew "tree pins over the limit" \
    CHECK_EXTRA_SDC="$inputs/clock_limit.sdc"
run_case correlation_wires_missing_spef fail correlation-wires "could not read its inputs" \
    CHECK_SLICE_SPEF="$inputs/missing.spef"
run_case correlation_wires_loose_limits pass correlation-wires "correlation_wires: PASS" \
    CORRELATION_MEDIAN_PCT=100 CORRELATION_P95_PCT=1000
# Keep the tight limit below both levels' slack figures (slice 2.1 ps, top 4.6 ps in closing-9), or
# the case passes on a good layout
run_case correlation_slack_tight_limit fail correlation-slack "from the prediction" CORRELATION_SLACK_PS=1
run_case correlation_slack_no_margins fail correlation-slack "no clock_tree margin" CHECK_MARGINS_DIR="$inputs"

echo "bad inputs: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
