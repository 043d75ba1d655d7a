#!/bin/bash
# Bench runs of one test over a range of seeds: tb/seed_sweep.sh TEST FIRST LAST [DEPTH]. The
# bench is built once per depth and reused while no source is newer than it.
set -u
cd "$(dirname "$0")/.."
[ $# -ge 3 ] || { echo "usage: tb/seed_sweep.sh TEST FIRST LAST [DEPTH]"; exit 2; }
test=$1
first=$2
last=$3
depth=${4:-8}
copy=build/tb/seed_sweep/depth$depth
bench=$copy/obj/fvs_tb

sources=$(python3 -c '
import json
d = json.load(open("design.json"))
print(" ".join(d["files"] + d["bench"]["files"]))')
stale=0
[ -x "$bench" ] || stale=1
for file in $sources tb/fvs_tb_tests.svh; do
  [ "$file" -nt "$bench" ] && stale=1
done
if [ $stale = 1 ]; then
  tb/bench_build.sh "$depth" "$copy" || exit 1
fi

logs=$copy/$test
mkdir -p "$logs"
failed=0
for seed in $(seq "$first" "$last"); do
  log=$logs/seed$seed.log
  timeout 120 "$bench" +test=$test +seed=$seed +period_ns=1.111 > "$log" 2>&1
  if ! grep -q "^BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
    echo "$test seed $seed: $(grep -m 1 "BENCH FAIL" "$log" || echo "no verdict")"
    failed=$((failed + 1))
  fi
done
echo "$test: $failed of $((last - first + 1)) seeds failed at depth $depth"
[ $failed = 0 ]
