#!/usr/bin/env bash
# Quick testbench runs
set -u
cd "$(dirname "$0")/.."
out=${1:-build/quick_bench}
rm -rf "$out"
mkdir -p "$out"
files=$(python3 -c "import json; d = json.load(open('designs/pku_top.json')); print(' '.join(d['files'] + ['models/fakeram_256x128.v', 'models/fakeregfile_64x64.v', 'models/ICGx1_ASAP7_75t_R.v', 'models/INVx1_ASAP7_75t_R.v', 'models/OR2x2_ASAP7_75t_R.v', 'models/AND2x2_ASAP7_75t_R.v'] + d['bench']['files']))")
echo "quick bench: building in $out"
verilator --cc --main --exe --timing -Wno-fatal -Wno-lint -Wno-style --top-module pku_tb -Mdir "$out" -o pku_tb \
  --x-initial unique --x-assign unique $files > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
make -s -C "$out" -f Vpku_tb.mk -j 4 OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0 >> "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
passed=0
failed=0
while read -r run; do
  name=$(echo "$run" | tr ' =+' '___')
  "$out/pku_tb" $run +period_ns=1 +verilator+seed+1 > "$out/run$name.log" 2>&1
  if [ "$(grep -v '^- ' "$out/run$name.log" | grep -v '^$' | tail -1)" = "BENCH PASS" ]; then
    passed=$((passed + 1))
    echo "quick bench: $run passed $(grep FIGURE "$out/run$name.log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    echo "quick bench: $run FAILED: $(grep -m1 ERROR "$out/run$name.log")"
  fi
done < <(python3 -c "import json; print('\n'.join(json.load(open('designs/pku_top.json'))['bench']['plusargs']))")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
