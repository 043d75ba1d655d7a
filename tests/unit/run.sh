#!/bin/bash
# Build and run the fabric-side unit tests with Verilator under build/rtl_fab/unit
set -u
cd "$(dirname "$0")/../.."
root=$PWD
out=$root/build/rtl_fab/unit
mkdir -p "$out"
command -v verilator > /dev/null || { echo "FAIL: verilator not found"; exit 1; }
command -v python3 > /dev/null || { echo "FAIL: python3 not found"; exit 1; }

rtl=${RTL_DIR:-$root/rtl}
vectors=${VECTORS:-$root/tests/cases/crc32_vectors.hex}
runs_passed=0
runs_failed=0

run_test () {
  local name=$1
  shift
  local files=("$@")
  rm -rf "$out/$name"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert \
       --top-module "$name" -Mdir "$out/$name" -o "$name" "${files[@]}" > "$out/$name.build.log" 2>&1; then
    echo "FAIL: $name does not build, see $out/$name.build.log"
    runs_failed=$((runs_failed + 1))
    return
  fi
  for seed in ${SEEDS:-1 2 3}; do
    if timeout 600 "$out/$name/$name" +vectors="$vectors" +seed=$seed +verilator+seed+$seed \
         +verilator+rand+reset+2 > "$out/$name.seed$seed.log" 2>&1 \
       && grep -Eq "^[1-9][0-9]* passed, 0 failed$" "$out/$name.seed$seed.log"; then
      echo "pass: $name seed $seed ($(grep -E "passed, 0 failed$" "$out/$name.seed$seed.log"))"
      runs_passed=$((runs_passed + 1))
    else
      echo "FAIL: $name seed $seed, see $out/$name.seed$seed.log"
      grep -E "FAIL|Error|passed" "$out/$name.seed$seed.log" | head -n 10
      runs_failed=$((runs_failed + 1))
    fi
  done
}

# The committed vectors must be what the generator writes today
python3 tests/unit/crc32_vectors.py "$out/crc32_vectors.hex" || { echo "FAIL: vector generator"; exit 1; }
if [ -z "${VECTORS:-}" ] && ! cmp -s "$out/crc32_vectors.hex" "$vectors"; then
  echo "FAIL: tests/cases/crc32_vectors.hex is stale, rerun tests/unit/crc32_vectors.py"
  runs_failed=$((runs_failed + 1))
fi

run_test crc32_tb tests/unit/crc32_tb.sv "$rtl/fvs_crc32.sv"
run_test rx_tb tests/unit/rx_tb.sv "$rtl/fvs_rx.sv" "$rtl/fvs_crc32.sv"
run_test crossing_tb tests/unit/crossing_tb.sv "$rtl/fvs_sync.sv" "$rtl/fvs_reset_sync.sv" \
  "$rtl/fvs_core_reset.sv" "$rtl/fvs_fab_reset.sv" "$rtl/fvs_rx.sv" "$rtl/fvs_crc32.sv" \
  "$rtl/fvs_status_fifo.sv" "$rtl/fvs_sram_64x64.sv" "$rtl/fvs_credit_fifo.sv" \
  tb/macros/fakeregfile_64x64.v

echo "unit: $runs_passed passed, $runs_failed failed"
[ "$runs_failed" -eq 0 ] && [ "$runs_passed" -gt 0 ]
