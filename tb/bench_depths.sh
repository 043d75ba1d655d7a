#!/bin/bash
# Directed scheduler tests at BANK_QUEUE_DEPTH 2, which the sign-off bench at depth 8 does not
# cover; DEPTHS, TESTS and SEED override the defaults
set -u
cd "$(dirname "$0")/.."
depths=${DEPTHS:-2}
tests=${TESTS:-wrr_lower one_bank starve merge_load same_row}
seed=${SEED:-1}
out=build/tb/bench_depths

status=0
for depth in $depths; do
  copy=$out/depth$depth
  if ! tb/bench_build.sh "$depth" "$copy"; then
    status=1
    continue
  fi
  for test in $tests; do
    log=$copy/$test.log
    timeout 120 "$copy/obj/fvs_tb" +test=$test +seed=$seed +period_ns=1.111 > "$log" 2>&1
    if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
      echo "depth $depth $test seed $seed: pass"
    else
      echo "depth $depth $test seed $seed: FAIL, see $log"
      grep -m 3 "BENCH FAIL" "$log"
      status=1
    fi
  done
done
exit $status
