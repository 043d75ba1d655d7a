#!/bin/bash
# Workload run at BANK_QUEUE_DEPTH 2, 4 and 8, each on a copy of the design whose top default differs
set -u
cd "$(dirname "$0")/.."
root=$PWD
depths=${DEPTHS:-2 4 8}

# PORT_STOP=MASK stops the ports of the hex mask under load, and the run's figures then carry
# the prefix stopped_
port_stop=${PORT_STOP:-}
out=$root/build/tb/depth_sweep
run_args=()
prefix=
if [ -n "$port_stop" ]; then
  [[ $port_stop =~ ^[0-9a-fA-F]{1,4}$ ]] || { echo "SWEEP FAIL: PORT_STOP must be a hex mask of 16 ports"; exit 1; }
  out=${out}_stop_$port_stop
  run_args=(+port_stop=$port_stop)
  prefix=stopped_
fi

status=0
for depth in $depths; do
  copy=$out/depth$depth
  if ! tb/bench_build.sh "$depth" "$copy"; then
    echo "SWEEP FAIL: depth $depth does not build"
    status=1
    continue
  fi

  log=$copy/workload.log
  timeout 300 "$copy/obj/fvs_tb" +test=workload "${run_args[@]}" +period_ns=1.111 > "$log" 2>&1
  status_mps=$(awk "/^FIGURE ${prefix}status_mps/ {print \$3}" "$log")
  credit_mps=$(awk "/^FIGURE ${prefix}credit_mps/ {print \$3}" "$log")
  utilization=$(awk "/^FIGURE ${prefix}bank_utilization_pct/ {print \$3}" "$log")
  if ! grep -q "^BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log" || [ -z "$status_mps" ] \
     || [ -z "$credit_mps" ]; then
    echo "SWEEP FAIL: depth $depth workload failed, see $log"
    status=1
    continue
  fi
  echo "depth $depth${port_stop:+ ports $port_stop stopped}: status_mps $status_mps credit_mps $credit_mps bank_utilization_pct $utilization"
done
exit $status
