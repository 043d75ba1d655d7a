#!/usr/bin/env bash
# Four-state reset check of the RTL in Icarus: scripts/xcheck.sh [OUT] [DEFECT_SED]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${1:-build/dft/xcheck}
defect=${2:-}

fail () {
  echo "XCHECK FAIL $*"
  exit 1
}

# Tools and inputs
for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ "${#files[@]}" -gt 0 ] || fail "no RTL files in design.json"
for file in "${files[@]}" tb/macros/fakeregfile_128x64.v tb/macros/fakeregfile_64x64.v tb/xcheck_tb.sv \
            "$kit/verilog/fakeram_256x64.v"; do
  [ -f "$file" ] || fail "missing $file"
done

rm -rf "$out"
mkdir -p "$out/rtl" "$out/models"

# Run-time RTL copy with the Icarus edits
result_fields=$(awk '/typedef struct packed/ { fields = "" } /logic/ { sub(";", "", $NF); fields = fields " " $NF }
                     /} result_t;/ { print fields }' rtl/fvs_bank.sv)
[ "$result_fields" = " read credit stay row slot state" ] || fail "result_t in fvs_bank is now '$result_fields', update scripts/xcheck_icarus.sed"
for file in "${files[@]}"; do
  sed -f scripts/xcheck_icarus.sed "$file" > "$out/rtl/$(basename "$file")" || fail "cannot copy $file"
done
grep -l -e "assert property" -e "|->" -e "|=>" "$out"/rtl/*.sv && fail "assertions left in the RTL copy"
[ "$(grep -c 'result_q\[result_tail\] <= {' "$out/rtl/fvs_bank.sv")" -eq 1 ] \
  && ! grep -q 'result_q\[result_tail\]\.' "$out/rtl/fvs_bank.sv" || fail "the fvs_bank edit no longer applies"
[ "$(grep -c "state_t'(" "$out/rtl/fvs_config.sv")" -eq 2 ] || fail "the fvs_config edit no longer applies"

# Bad case: a further edit that must change the copy
if [ -n "$defect" ]; then
  [ -f "$defect" ] || fail "missing $defect"
  cp -r "$out/rtl" "$out/rtl_before_defect"
  sed -i -f "$defect" "$out"/rtl/*.sv || fail "cannot apply $defect"
  diff -r "$out/rtl_before_defect" "$out/rtl" > "$out/defect.diff" && fail "$defect changed nothing"
  echo "xcheck: RTL copy edited by $defect"
  grep '^[<>]' "$out/defect.diff"
fi

# The kit's SRAM model has a specify path that Icarus cannot parse, and it ORs each write into
# the old word, which would leave a cleared bank X. The copy drops the one and writes plainly.
sed -e '/^[[:space:]]*specify/,/endspecify/d' -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' \
  "$kit/verilog/fakeram_256x64.v" > "$out/models/fakeram_256x64.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$out/models/fakeram_256x64.v" && ! grep -q specify "$out/models/fakeram_256x64.v" \
  || fail "cannot correct the kit's fakeram_256x64 model"

# Clock gate from the kit's Liberty
python3 scripts/cell_models.py --output "$out/models/icg.v" --cells ICGx1_ASAP7_75t_L \
  --liberty "$kit"/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_*.lib > "$out/models.log" 2>&1 \
  || { cat "$out/models.log"; fail "cannot derive the clock gate model"; }

# Build and run
sources=("$out/models/icg.v" "$out/models/fakeram_256x64.v" tb/macros/fakeregfile_128x64.v tb/macros/fakeregfile_64x64.v)
for file in "${files[@]}"; do
  sources+=("$out/rtl/$(basename "$file")")
done
iverilog -g2012 -s xcheck_tb -o "$out/xcheck.vvp" "${sources[@]}" tb/xcheck_tb.sv > "$out/build.log" 2>&1 \
  || { grep -v "sorry: constant selects" "$out/build.log" | head -20; fail "the RTL does not build"; }

timeout 600 vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1
status=$?
grep -E "^(FAIL|xcheck:)" "$out/xcheck.log"
[ "$status" -eq 0 ] || fail "simulation ended with status $status, see $out/xcheck.log"
grep -qx "xcheck: 1 passed, 0 failed" "$out/xcheck.log" && ! grep -qE "FAIL|ERROR" "$out/xcheck.log" \
  || fail "see $out/xcheck.log"
