#!/usr/bin/env bash
# RTL and final netlist in lockstep under the testbench: scripts/rtl_lockstep.sh [ODB] [OUT] [DEFECT_SED]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
odb=${1:-build/fosston_vcs/7_final.odb}
out=${2:-build/lockstep/rtl_lockstep}
defect=${3:-}
jobs=${JOBS:-4}
run_limit=${LOCKSTEP_RUN_SECONDS:-1200}

fail () {
  echo "LOCKSTEP FAIL: $*"
  exit 1
}

# Tools and inputs
for tool in openroad verilator python3 sed timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
[ -d "$kit" ] || fail "no ASAP7 platform in $kit"
[ -s "$odb" ] || fail "no database $odb"
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
mapfile -t plusargs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
period=$(python3 -c '
import json
print(next(clock["period_ns"] for clock in json.load(open("design.json"))["clocks"] if clock["port"] == "clk_core"))')
[ "${#files[@]}" -gt 0 ] && [ "${#bench_files[@]}" -gt 0 ] && [ "${#plusargs[@]}" -gt 0 ] && [ -n "$period" ] \
  || fail "cannot read the RTL, bench files, runs or core period from design.json"
kit_ram=$kit/verilog/fakeram_256x64.v
for file in "${files[@]}" "${bench_files[@]}" tb/fvs_lockstep.sv tb/fvs_tb_tests.svh tb/macros/fakeregfile_128x64.v \
            tb/macros/fakeregfile_64x64.v "$kit_ram" ${defect:+"$defect"}; do
  [ -f "$file" ] || fail "missing $file"
done

rm -rf "$out"
mkdir -p "$out/rtl" "$out/models" "$out/runs"
cp "$odb" "$out/design.odb" || fail "cannot copy $odb"
echo "lockstep: $odb"

# Netlist from the database copy, its top renamed
SCAN_ODB=$out/design.odb SCAN_NETLIST=$out/netlist.v \
  timeout 600 openroad -no_init -threads 2 -exit scripts/scan_netlist.tcl > "$out/netlist.log" 2>&1 \
  || { tail -5 "$out/netlist.log"; fail "openroad could not write the netlist"; }
grep -q "^\[ERROR" "$out/netlist.log" && fail "openroad errors in $out/netlist.log"
[ "$(grep -c '^module ' "$out/netlist.v")" -eq 1 ] && [ "$(grep -c '^module fosston_vcs (' "$out/netlist.v")" -eq 1 ] \
  || fail "the netlist has no single fosston_vcs module"
sed -i 's/^module fosston_vcs (/module fosston_vcs_gates (/' "$out/netlist.v"

# Bad case: an edit that must change exactly one line of the netlist copy
if [ -n "$defect" ]; then
  cp "$out/netlist.v" "$out/netlist_intact.v"
  sed -i -f "$defect" "$out/netlist.v" || fail "cannot apply $defect"
  diff "$out/netlist_intact.v" "$out/netlist.v" > "$out/defect.diff"
  [ "$(grep -c '^>' "$out/defect.diff")" -eq 1 ] || fail "$defect must change one line of the netlist"
  echo "lockstep: netlist copy edited by $defect"
  grep '^[<>]' "$out/defect.diff"
fi

# Cell models from the kit's Liberty without a clock-to-q delay, which Verilator would turn into
# a timed event for every flop and edge. Physical cells are empty stubs from LEF. The macros get
# the testbench's behavioural models, never LEF stubs.
lib=$kit/lib/NLDM
lef=$kit/lef
python3 scripts/cell_models.py --clock-to-q 0 --output "$out/models/cells.v" \
  --liberty $lib/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,SLVT}_TT_nldm_*.lib.gz $lib/asap7sc7p5t_SEQ_{LVT,SLVT}_TT_nldm_*.lib \
            $lib/asap7sc7p5t_INVBUF_RVT_TT_nldm_*.lib.gz \
  --lef $lef/asap7sc7p5t_28_L_1x_220121a.lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  > "$out/models.log" 2>&1 || { cat "$out/models.log"; fail "cannot derive the cell models"; }
grep -q "<= #" "$out/models/cells.v" && fail "flop models still carry a delay"

# The kit RAM model ORs each write into the old word, so the copy writes plainly, as the testbench's does
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$kit_ram" > "$out/models/fakeram_256x64.v"
grep -q "mem\[addr_in\] <= wd_in;" "$out/models/fakeram_256x64.v" || fail "kit RAM model not corrected"

# Every master of the netlist needs a model
awk '$1 == "module" { sub(/\(.*/, "", $2); print $2 }' "$out/models/cells.v" "$out/models/fakeram_256x64.v" \
  tb/macros/fakeregfile_128x64.v tb/macros/fakeregfile_64x64.v | sort -u > "$out/models.txt"
awk '/^ [A-Za-z][A-Za-z0-9_]* [^ ]/ && $1 != "input" && $1 != "output" && $1 != "wire" { print $1 }' "$out/netlist.v" \
  | sort -u > "$out/masters.txt"
missing=$(comm -23 "$out/masters.txt" "$out/models.txt" | tr '\n' ' ')
[ -z "$missing" ] || fail "no model for $missing"

# RTL copy with its top renamed. The RTL's clock gate cell takes the same Liberty model as the netlist's.
sources=()
for file in "${files[@]}"; do
  cp "$file" "$out/rtl/" || fail "cannot copy $file"
  sources+=("$out/rtl/$(basename "$file")")
done
rtl_top=$out/rtl/fosston_vcs.sv
[ "$(grep -cE '^module fosston_vcs( |$)' "$rtl_top")" -eq 1 ] || fail "no single fosston_vcs module in the RTL"
sed -i -E 's/^module fosston_vcs( |$)/module fosston_vcs_rtl\1/' "$rtl_top"

# Build. tb/fvs_lockstep.sv takes the place of fosston_vcs under fvs_tb and drives the testbench
# with the netlist's outputs, so the testbench's own checks judge the netlist as well. The kit's
# specify blocks are ignored, since the simulation has zero delay.
start=$(date +%s)
verilator --binary --timing -j "$jobs" --build-jobs "$jobs" -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN -Wno-MULTIDRIVEN --assert --output-split-cfuncs 20000 \
  -I"$root/tb" --top-module fvs_tb -Mdir "$out/obj" -o fvs_tb \
  "$out/models/cells.v" "$out/models/fakeram_256x64.v" tb/macros/fakeregfile_128x64.v tb/macros/fakeregfile_64x64.v \
  "$out/netlist.v" "${sources[@]}" tb/fvs_lockstep.sv "${bench_files[@]}" > "$out/build.log" 2>&1 \
  || { grep -m 20 "%Error" "$out/build.log"; fail "the lockstep does not build, see $out/build.log"; }
[ -x "$out/obj/fvs_tb" ] || fail "no executable in $out/obj"
echo "lockstep: built in $(( $(date +%s) - start )) s"

# Runs, all of design.json's unless LOCKSTEP_RUNS names some by number. Registers without reset
# start apart in the two copies, so tb/fvs_lockstep.sv compares stat_ready and crd_valid only from
# the end of the first reset handshake (both reset pins have been low, both are high again and
# stat_ready is up in either copy), and crd_data, whose flops have no reset, from the first
# crd_valid. Each run prints the time at which it started comparing.
selected=${LOCKSTEP_RUNS:-$(seq -s ' ' 1 ${#plusargs[@]})}
for number in $selected; do
  [[ "$number" =~ ^[0-9]+$ ]] && [ "$number" -ge 1 ] && [ "$number" -le ${#plusargs[@]} ] \
    || fail "LOCKSTEP_RUNS names run $number, design.json has runs 1 to ${#plusargs[@]}"
done

run_one () {
  local number=$1
  local log=$out/runs/run$number.log
  local begin
  begin=$(date +%s)
  # shellcheck disable=SC2086
  timeout "$run_limit" "$out/obj/fvs_tb" +period_ns="$period" ${plusargs[number-1]} > "$log" 2>&1
  echo "$? $(( $(date +%s) - begin ))" > "$log.status"
}

start=$(date +%s)
for number in $selected; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_one "$number" &
done
wait
echo "lockstep: runs took $(( $(date +%s) - start )) s on $jobs at a time"

# Results
runs=0
failed=0
compares=0
for number in $(seq 1 ${#plusargs[@]}); do
  name="run $number (${plusargs[number-1]})"
  if [[ " $selected " != *" $number "* ]]; then
    echo "SKIP $name: not named in LOCKSTEP_RUNS"
    continue
  fi
  runs=$((runs + 1))
  log=$out/runs/run$number.log
  read -r status seconds < "$log.status" || { status=255; seconds=0; }
  count=$(sed -n 's/^LOCKSTEP COMPARES \([0-9]*\)$/\1/p' "$log")
  difference=$(grep -m 1 "^LOCKSTEP FAIL" "$log")
  if [ -n "$difference" ]; then
    verdict=$difference
  elif [ "$status" -eq 124 ]; then
    verdict="timeout after $run_limit s"
  elif [ "$status" -ne 0 ]; then
    verdict="exit status $status"
  elif ! grep -qx "BENCH PASS" "$log"; then
    verdict="no BENCH PASS"
  elif [ -z "$count" ] || [ "$count" -eq 0 ]; then
    verdict="no output compared"
  else
    echo "PASS $name in $seconds s: $count compares from $(sed -n 's/^LOCKSTEP START //p' "$log") ns"
    compares=$((compares + count))
    continue
  fi
  echo "FAIL $name in $seconds s: $verdict, see $log"
  failed=$((failed + 1))
done

[ "$runs" -gt 0 ] || fail "no run"
[ "$failed" -eq 0 ] || fail "$failed of $runs runs failed"
echo "LOCKSTEP PASS: $runs runs, $compares output compares"
