#!/usr/bin/env bash
# Proof that the pack lane may hold low mantissa bits as one sticky bit
set -u
cd "$(dirname "$0")/.."
out=${1:-build/pack_round_proof}
mkdir -p "$out"

# Prove a fold from bit KEPT_FROM, and expect the given result
prove() {
  local kept_from=$1
  local expect=$2
  local log="$out/kept_from_$kept_from.log"
  yosys -q -l "$log" -p "read_verilog -sv rtl/pku_pack_round.sv tests/cases/pack_round_sticky.sv; \
    chparam -set KEPT_FROM $kept_from pack_round_sticky; prep -top pack_round_sticky; flatten; \
    sat -prove equal 1 -verify -show-inputs" > /dev/null 2>&1
  local status=$?
  local result
  if [ $status -eq 0 ] && grep -q "SUCCESS" "$log"; then
    result=proved
  elif grep -q "FAIL" "$log"; then
    result=fails
  else
    result=error
  fi
  echo "pack round proof: fold below bit $kept_from $result (expected $expect, log in $log)"
  [ "$result" = "$expect" ]
}

failed=0
prove 15 proved || failed=1
prove 16 fails || failed=1
[ $failed -eq 0 ] && echo "pack round proof: pass" || echo "pack round proof: FAIL"
exit $failed
