#!/usr/bin/env bash
# Equivalence proof of one surviving mutant against the design
set -u
cd "$(dirname "$0")/.."

if [ $# -lt 1 ]; then
  echo "usage: tools/mutant_proof.sh PROOF [BUILD_DIR]" >&2
  exit 2
fi
proof=$1
build=${2:-build}
GATESYN=${GATESYN:-gatesyn}
EQCHECK=${EQCHECK:-eqcheck}
TECH_DIR=${TECH_DIR:-$build/tech}
THREADS=${PROOF_THREADS:-3}
WALL=${PROOF_WALL_S:-900}
list=tests/cases/mutant_proofs/proofs.txt

# Find the proof's line
line=$(grep -v '^#' $list | awk -v name="$proof" '$1 == name')
if [ -z "$line" ]; then
  echo "mutant_proof: $proof: not in $list" >&2
  exit 2
fi
read -r _ mutant top scope blackboxes clocks resets cycles constants expect <<< "$line"
echo "mutant_proof: $proof: mutant $mutant, top $top, reset held $cycles cycles, expected $expect"

# Make the folder; eqcheck refuses links and inputs in its own folder
mkdir -p "$build/mutant_proofs"
dir=$(realpath "$build/mutant_proofs")/$proof
rm -rf "$dir"
mkdir -p "$dir/in" "$dir/mutated"

# List the sources, the mutated copy in place of its original
rtl="rtl/pku_pkg.sv $(ls rtl/*.sv | grep -v pku_pkg.sv | tr '\n' ' ')"
extra=""
[ "$scope" = "-" ] || extra="tests/cases/mutant_proofs/$scope"
original=$(python3 scripts/mutant_sources.py "$mutant" "$dir/mutated" | tail -1) || exit 1
golden="$rtl $extra"
candidate=$(echo "$golden" | sed "s|$original|$dir/mutated/$(basename "$original")|")

grep -v '^#' "$TECH_DIR/libs_ss.txt" > "$dir/libs.txt"
box_flags=""
for box in ${blackboxes//,/ }; do
  [ "$box" = "-" ] || box_flags="$box_flags --blackbox $box"
done
[ "$blackboxes" = "-" ] && blackboxes=""

# Write the reference of the design and the mutant's netlist
echo "mutant_proof: $proof: writing the reference"
$GATESYN ref --top "$top" $(sed 's/^/--lib /' "$dir/libs.txt") $box_flags --threads "$THREADS" \
  -o "$dir/in/reference.v" --findings "$dir/in/reference.findings" $golden > "$dir/reference.log" 2>&1 \
  || { tail -20 "$dir/reference.log"; echo "mutant_proof: $proof: FAIL (no reference)"; exit 1; }
echo "mutant_proof: $proof: synthesizing the mutant"
$GATESYN tools/mutant_synth.tcl "$top" "$dir/in" "$dir/libs.txt" "$blackboxes" $candidate > "$dir/synth.log" 2>&1 \
  || { tail -20 "$dir/synth.log"; echo "mutant_proof: $proof: FAIL (no mutant netlist)"; exit 1; }

# Write the job: both designs from the reset, or from like power-ups
# where the scope has no reset
quoted() { echo "$1" | tr ',' '\n' | sed "s/.*/'&'/" | paste -sd, | sed 's/,/, /g'; }
reset_map=$(echo "$resets" | tr ',' '\n' | sed 's/$/: 0/' | paste -sd, | sed 's/,/, /g')
constant_map=$(echo "$constants" | tr ',' '\n' | sed 's/=/: /' | paste -sd, | sed 's/,/, /g')
{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/mutant.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(quoted "$(paste -sd, "$dir/libs.txt")")]"
  if [ "$resets" = "-" ]; then
    echo "mode: reset"
    echo "reset_cycles: 1"
    echo "unset_registers: coupled"
  else
    echo "mode: reset"
    echo "reset: {$reset_map}"
    echo "reset_cycles: $cycles"
    echo "unset_registers: chosen_after_reset"
  fi
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [$(quoted "$clocks")]"
  [ "$constants" = "-" ] || echo "constants: {$constant_map}"
  case $clocks in *,*) echo "control_rule: off" ;; esac
  echo "hints: ['in/stages']"
  echo "threads: $THREADS"
  echo "budget_wall_s: $WALL"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$dir/job.yaml"

# Run the proof; only exit 0 passes
echo "mutant_proof: $proof: proving, at most $WALL s on $THREADS threads"
start=$(date +%s)
( cd "$dir" && $EQCHECK --config job.yaml > run.log 2>&1 )
status=$?
seconds=$(( $(date +%s) - start ))
grep -m1 'Verdict' "$dir/run.log" | sed 's/.*\] //'

# Judge the verdict against the line; an undecided proof never passes
case "$status:$expect" in
  0:equal) verdict="PASS (equivalent, $seconds s)" ;;
  1:differs) verdict="PASS (the difference was found as expected, $seconds s)" ;;
  *) verdict="FAIL (exit $status where $expect was expected, $seconds s)" ;;
esac
echo "mutant_proof: $proof: $verdict"
case $verdict in PASS*) exit 0 ;; *) exit 1 ;; esac
