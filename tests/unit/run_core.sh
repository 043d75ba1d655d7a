#!/usr/bin/env bash
# Builds and runs a core unit testbench with Verilator: tests/unit/run_core.sh bank|smoke|directed [OUT] [-Gname=value ...]
set -euo pipefail

test_name=${1:?usage: tests/unit/run_core.sh bank|smoke|directed [OUT] [-Gname=value ...]}
out=${2:-build/unit_core}
shift $(( $# > 1 ? 2 : 1 ))
root=$(cd "$(dirname "$0")/../.." && pwd)
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
command -v verilator > /dev/null || { echo "UNIT FAIL verilator not found"; exit 1; }

models=$out/models
mkdir -p "$models"

# The kit's SRAM model ORs each write into the old word, so the run copy writes plainly
sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$kit/verilog/fakeram_256x64.v" > "$models/fakeram_256x64.v"
if ! grep -q 'mem\[addr_in\] <= wd_in;' "$models/fakeram_256x64.v"; then
  echo "UNIT FAIL could not correct the fakeram_256x64 write"
  exit 1
fi

# Behavioural clock gate under the kit cell's name
cat > "$models/icg.v" <<'EOF'
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF

case $test_name in
  bank)
    top=fvs_bank_tb
    sources=("$models/fakeram_256x64.v" "$models/icg.v" "$root/rtl/fvs_clock_gate.sv"
             "$root/rtl/fvs_sram_256x64.sv" "$root/rtl/fvs_bank.sv" "$root/tests/unit/fvs_bank_tb.sv")
    ;;
  directed)
    # RTL_DIR points the run at another copy of the bank RTL
    top=fvs_bank_directed_tb
    rtl=${RTL_DIR:-$root/rtl}
    sources=("$models/fakeram_256x64.v" "$models/icg.v" "$rtl/fvs_clock_gate.sv"
             "$rtl/fvs_sram_256x64.sv" "$rtl/fvs_bank.sv" "$root/tests/unit/fvs_bank_directed_tb.sv")
    ;;
  smoke)
    top=fvs_smoke_tb
    mapfile -t design_files < <(python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
    sources=("$models/fakeram_256x64.v" "$models/icg.v" "$root/tb/macros/fakeregfile_128x64.v"
             "$root/tb/macros/fakeregfile_64x64.v")
    for file in "${design_files[@]}"; do
      sources+=("$root/$file")
    done
    sources+=("$root/tests/unit/fvs_smoke_tb.sv")
    ;;
  *)
    echo "UNIT FAIL unknown test $test_name"
    exit 1
    ;;
esac

for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "UNIT FAIL missing $file"
    exit 1
  fi
done

obj=$out/obj_$test_name
if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN \
     --top-module "$top" -Mdir "$obj" -j 2 --build-jobs 2 "$@" "${sources[@]}" > "$out/$test_name.build.log" 2>&1; then
  tail -20 "$out/$test_name.build.log"
  echo "UNIT FAIL $test_name did not build"
  exit 1
fi

log=$out/$test_name.log
status=0
timeout 600 "$obj/V$top" > "$log" 2>&1 || status=$?
tail -5 "$log"

# The directed bench also reports through its exit status
if [ "$test_name" = directed ]; then
  if [ "$status" -eq 0 ] && grep -Eq "^[1-9][0-9]* passed, 0 failed$" "$log" \
     && ! grep -q -e "^ERROR" -e "^FAIL" -e "Assertion failed" -e "%Error" -e "%Fatal" "$log"; then
    exit 0
  fi
  echo "UNIT FAIL $test_name, see $log"
  exit 1
fi

if grep -q "^UNIT PASS" "$log" && ! grep -q -e "ERROR" -e "UNIT FAIL" -e "Assertion failed" -e "%Error" "$log"; then
  exit 0
fi
echo "UNIT FAIL $test_name, see $log"
exit 1
