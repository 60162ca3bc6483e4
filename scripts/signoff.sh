#!/usr/bin/env bash
# Rebuild both levels and sign them off
set -u
cd "$(dirname "$0")/.."

jobs="${SIGNOFF_JOBS:-6}"
build="${BUILD_DIR:-build}"
mkdir -p "$build/signoff"
log_dir="$build/signoff/make_signoff"
rm -rf "$log_dir"
mkdir -p "$log_dir"

passed=""
failed=""

# run one named step with its own log
step() {
    local name="$1"
    shift
    echo "=== signoff step: $name (log $log_dir/$name.log)"
    local start=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed="$passed $name"
        echo "=== signoff step $name passed in $((SECONDS - start)) s"
    else
        failed="$failed $name"
        echo "=== signoff step $name FAILED in $((SECONDS - start)) s"
    fi
    tail -4 "$log_dir/$name.log"
}

# Build the slice, its views and the top to GDS
step build-slice make gds-slice views-slice
step build-top make gds-top

# Sign off one level; only a SIGNOFF PASS line passes, since an open run also exits 0.
# SIGNOFF_FLAGS adds flags such as --record or --release to both runs.
signoff_level() {
    signoff run "signoff/$1.toml" -j "$jobs" ${SIGNOFF_FLAGS:-} --out "$build/signoff/$1" || return 1
    python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' \
        "$build/signoff/$1/report.json"
}

# Sign off the slice first, since the top's levels check reads its run
step signoff-slice signoff_level pku_slice

# Run the top's sign-off in the background, beside the project's own checks, which read only
# the built files
echo "=== signoff step: signoff-top (log $log_dir/signoff-top.log), in the background"
top_start=$SECONDS
signoff_level pku_top > "$log_dir/signoff-top.log" 2>&1 &
top_pid=$!

# Run the project's own checks on the final netlists and layouts
top_netlist="SIM_TOP_NETLIST=$build/pku_top/final.v"
step seed-cases make seed-cases
step seed-regression make seed-regression SEED_JOBS="$jobs"
step scale-check-cases make scale-check-cases
step conf-count make conf-count
step directed make directed
step directed-2lanes make directed-2lanes
step directed-cases make directed-cases
step scan-shift make scan-shift "$top_netlist"
step reset-four-state make reset-four-state "$top_netlist"
step equiv-slice-final make equiv-slice-final
step netlist-cases make netlist-cases "$top_netlist"
step flat-timing make flat-timing
step liberty-vs-flat make liberty-vs-flat
step clock-report make clock-report
step check-slvt make check-slvt
step check-utilization make check-utilization
step check-channels make check-channels
step check-clock-slew make check-clock-slew
step correlation make correlation
step checks-bad-inputs make checks-bad-inputs
step handoff make handoff

# Collect the top's sign-off
if wait "$top_pid"; then
    passed="$passed signoff-top"
    echo "=== signoff step signoff-top passed in $((SECONDS - top_start)) s"
else
    failed="$failed signoff-top"
    echo "=== signoff step signoff-top FAILED in $((SECONDS - top_start)) s"
fi
tail -4 "$log_dir/signoff-top.log"

echo "signoff: passed:${passed:- none}"
echo "signoff: failed:${failed:- none}"
if [ -n "$failed" ]; then
    echo "make signoff: FAIL"
    exit 1
fi
echo "make signoff: PASS"
