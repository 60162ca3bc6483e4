#!/usr/bin/env bash
# Seed regression of the testbench
#
# Usage: seed_regression.sh OUT_DIR FIRST_SEED LAST_SEED [TEST ...]
#        seed_regression.sh OUT_DIR --cases CASE_FILE
# The bench is built once with Verilator and each run is repeated at every seed, JOBS at a time.
# A case file holds lines "TEST SEED EXPECTED" (EXPECTED pass or fail). The result table is
# OUT_DIR/results.tsv, one line a run and seed.
# NETLISTS (the slice's and the top's netlist) puts the netlists with the kit's cell models in
# place of the RTL.
set -u
cd "$(dirname "$0")/.."

out=$1
shift
jobs=${JOBS:-12}
build_jobs=${BUILD_JOBS:-8}
tests_all="workload formats pack_bound credits ordering stalls reset_core reset_cfg reset_both regs random"

# Collect the runs to make
runs=$(mktemp)
if [ "${1:-}" = "--cases" ]; then
    grep -v '^#' "$2" | awk 'NF >= 2 {print $1, $2}' > "$runs"
else
    first=$1
    last=$2
    shift 2
    tests=${*:-$tests_all}
    for test in $tests; do
        for seed in $(seq "$first" "$last"); do
            echo "$test $seed" >> "$runs"
        done
    done
fi
count=$(wc -l < "$runs")
if [ "$count" -eq 0 ]; then
    echo "seed regression: no run to make"
    exit 1
fi

# Build the bench
mkdir -p "$out/logs"
# RTL_DIR stands for rtl/, for a patched copy of the RTL
rtl_dir=${RTL_DIR:-rtl}
files=$(python3 -c "import json; d = json.load(open('designs/pku_top.json')); print(' '.join([f.replace('rtl/', '$rtl_dir/', 1) for f in d['files']] + ['models/fakeram_256x128.v', 'models/fakeregfile_64x64.v', 'models/ICGx1_ASAP7_75t_R.v', 'models/INVx1_ASAP7_75t_R.v', 'models/OR2x2_ASAP7_75t_R.v', 'models/AND2x2_ASAP7_75t_R.v'] + d['bench']['files']))")
source_name=$rtl_dir
if [ -n "${NETLISTS:-}" ]; then
    mkdir -p "$out/netlists"
    kit=${KIT_CELL_MODELS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell}
    python3 scripts/cell_models.py --kit "$kit" --own models/ICGx1_ASAP7_75t_R.v \
      --out "$out/netlists/cells.v" || exit 1
    files="$out/netlists/cells.v models/ICGx1_ASAP7_75t_R.v models/fakeram_256x128.v models/fakeregfile_64x64.v"

    # Copy each netlist without its fill, tap and decap cells, which have no pins
    for netlist in $NETLISTS; do
        if [ ! -s "$netlist" ]; then
            echo "seed regression: netlist $netlist is missing"
            exit 1
        fi
        copy="$out/netlists/$(basename "$(dirname "$netlist")")_$(basename "$netlist")"
        grep -v -E '^ *(FILLER|FILLERxp5|TAPCELL|DECAPx[0-9]+)_ASAP7_75t_(R|L|SL) [^ ]+ \(\);$' "$netlist" > "$copy"
        files="$files $copy"
    done
    files="$files $(python3 -c "import json; print(' '.join(json.load(open('designs/pku_top.json'))['bench']['files']))")"
    source_name="the netlists $NETLISTS"
fi
echo "seed regression: building the bench in $out from $source_name"
verilator --cc --main --exe --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module pku_tb -Mdir "$out/obj" \
  -o pku_tb --x-initial unique --x-assign unique $files ${EXTRA_SOURCES:-} > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }
make -s -C "$out/obj" -f Vpku_tb.mk -j "$build_jobs" OPT_FAST=-O1 OPT_SLOW=-O0 >> "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }

# Run one test at one seed and print its result line
run_one() {
    local out=$1 test=$2 seed=$3
    local log="$out/logs/${test}_${seed}.log"
    timeout "${RUN_TIMEOUT:-300}" "$out/obj/pku_tb" +test="$test" +seed="$seed" +period_ns=1 +verilator+seed+1 > "$log" 2>&1
    local status=$?
    local last
    last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
        echo -e "$test\t$seed\tpass\t"
    else
        local why
        why=$(grep -m1 -e 'ERROR' -e '%Error' -e 'BENCH FAIL' "$log" | tr '\t' ' ' | cut -c1-160)
        [ "$status" -eq 124 ] && why="time-out"
        echo -e "$test\t$seed\tfail\t${why:-exit $status, last line: $last}"
    fi
}
export -f run_one
export RUN_TIMEOUT

echo "seed regression: $count runs, $jobs at a time"
printf "test\tseed\tresult\tfirst error\n" > "$out/results.tsv"
xargs -P "$jobs" -L 1 bash -c 'run_one "$0" "$1" "$2"' "$out" < "$runs" | sort -k1,1 -k2,2n >> "$out/results.tsv"
rm -f "$runs"

# Count by test
python3 - "$out/results.tsv" <<'EOF'
import csv, sys
rows = list(csv.DictReader(open(sys.argv[1]), delimiter="\t"))
tests = {}
for row in rows:
    tests.setdefault(row["test"], []).append(row)
for test, items in tests.items():
    failed = [r["seed"] for r in items if r["result"] != "pass"]
    print(f"seed regression: {test}: {len(items) - len(failed)} passed, {len(failed)} failed"
          + (f" (seeds {' '.join(failed)})" if failed else ""))
total_failed = sum(r["result"] != "pass" for r in rows)
print(f"seed regression: {len(rows)} runs, {len(rows) - total_failed} passed, {total_failed} failed")
sys.exit(1 if total_failed or not rows else 0)
EOF
