#!/usr/bin/env bash
# Runs the top-level testbench on a broken RTL copy and passes only if the named assertion fires:
# tests/unit/run_assertion_case.sh SED_FILE ASSERTION TEST OUT
# With SED_FILE and ASSERTION both "none", the copy is left intact and no assertion may fire.
set -euo pipefail

case_sed=${1:?usage: run_assertion_case.sh SED_FILE ASSERTION TEST OUT}
assertion=${2:?assertion name}
test_name=${3:?testbench test}
out=${4:?output folder}
root=$(cd "$(dirname "$0")/../.." && pwd)
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
command -v verilator > /dev/null || { echo "CASE FAIL verilator not found"; exit 1; }

rm -rf "$out"
mkdir -p "$out/rtl" "$out/models"
cp "$root"/rtl/*.sv "$out/rtl/"

# Broken copy
changed=0
for file in "$out"/rtl/*.sv; do
  if [ "$case_sed" = none ]; then cp "$file" "$file.new"; else sed -f "$case_sed" "$file" > "$file.new"; fi
  if ! cmp -s "$file" "$file.new"; then
    changed=$((changed + 1))
    diff "$file" "$file.new" > "$out/change.diff" || true
  fi
  mv "$file.new" "$file"
done
if [ "$case_sed" = none ]; then
  expected=0
else
  expected=1
fi
if [ "$changed" -ne "$expected" ]; then
  echo "CASE FAIL $case_sed changed $changed files, expected $expected"
  exit 1
fi

# Models as in the core unit tests
sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$kit/verilog/fakeram_256x64.v" > "$out/models/fakeram_256x64.v"
cat > "$out/models/icg.v" <<'MODEL'
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

sources=("$out/models/fakeram_256x64.v" "$out/models/icg.v" "$root/tb/macros/fakeregfile_128x64.v"
         "$root/tb/macros/fakeregfile_64x64.v")
mapfile -t design_files < <(python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
for file in "${design_files[@]}"; do
  sources+=("$out/rtl/$(basename "$file")")
done
sources+=("$root/model/fvs_model.sv" "$root/tb/fvs_tb.sv")

if ! verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -Wno-MULTIDRIVEN \
     -DFUNCTIONAL -DUNIT_DELAY= -I"$root/tb" -I"$root/model" --top-module fvs_tb -Mdir "$out/obj" \
     -j 4 --build-jobs 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
     "${sources[@]}" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "CASE FAIL testbench did not build on the broken copy"
  exit 1
fi

log=$out/$test_name.log
(cd "$root" && timeout 900 "$out/obj/Vfvs_tb" +verilator+seed+1 +test="$test_name" +period_ns=1.111) > "$log" 2>&1 || true
if [ "$assertion" = none ]; then
  if ! grep -q "Assertion failed" "$log" && grep -q "^BENCH PASS" "$log"; then
    echo "CASE PASS no assertion fires on the intact RTL in test $test_name"
    exit 0
  fi
  grep -m 3 -e "Assertion failed" -e "BENCH" "$log"
  echo "CASE FAIL the intact RTL does not pass test $test_name with assertions on, see $log"
  exit 1
fi
if grep -m 1 "Assertion failed.*$assertion" "$log"; then
  echo "CASE PASS $assertion fires on $(basename "$case_sed" .sed) in test $test_name"
  exit 0
fi
tail -5 "$log"
echo "CASE FAIL $assertion did not fire on $(basename "$case_sed" .sed) in test $test_name, see $log"
exit 1
