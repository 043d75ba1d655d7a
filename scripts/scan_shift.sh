#!/usr/bin/env bash
# Scan shift through every chain of a placed or final database: scripts/scan_shift.sh [ODB] [CHAIN_REPORT] [OUT]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
odb=${1:-build/fosston_vcs/4_place.odb}
report=${2:-build/fosston_vcs/reports/scan_chains.txt}
out=${3:-build/dft/scan_shift}

fail () {
  echo "SCAN FAIL $*"
  exit 1
}

# Tools and inputs
for tool in openroad iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
[ -d "$kit" ] || fail "no ASAP7 platform in $kit"
[ -s "$odb" ] || fail "no database $odb"
[ -s "$report" ] || fail "no chain report $report"

# The place stage writes the report before its database, so a newer report means a run in progress
[ "$report" -nt "$odb" ] && fail "$report is newer than $odb, the place stage is probably running"

rm -rf "$out"
mkdir -p "$out"
cp "$odb" "$out/design.odb" || fail "cannot copy $odb"
cp "$report" "$out/scan_chains.txt" || fail "cannot copy $report"
echo "scan shift: $odb, chains from $report"

# Chains from the report, every line accounted for
plusargs=$(awk '
  $1 == "chain" && NF == 12 && $3 == "domain" && $5 == "length" && $7 == "inversions" && $9 == "first" && $11 == "last" \
      && $2 ~ /^[0-7]$/ && $6 ~ /^[0-9]+$/ && $8 ~ /^[0-9]+$/ {
    if ($2 in seen) { print "duplicate chain " $2 > "/dev/stderr"; bad = 1 }
    seen[$2] = 1; count++; total += $6
    printf "+length%s=%s +inversions%s=%s +domain%s=%s ", $2, $6, $2, $8, $2, $4
    next
  }
  $1 == "chains" && NF == 2 { chains = $2; next }
  $1 == "longest_chain" && NF == 2 { next }
  $1 == "synchronizer_first_stages" && NF == 2 { next }
  { print "unparsed report line " NR ": " $0 > "/dev/stderr"; bad = 1 }
  END {
    if (count != 8 || chains != 8) { print "report lists " count " chains, says " chains > "/dev/stderr"; bad = 1 }
    printf "+total=%d", total
    exit bad
  }' "$out/scan_chains.txt") || fail "cannot read $report"
total=${plusargs##*+total=}
plusargs=${plusargs% +total=*}

# Netlist from the database copy
SCAN_ODB=$out/design.odb SCAN_NETLIST=$out/netlist.v \
  timeout 600 openroad -no_init -threads 2 -exit scripts/scan_netlist.tcl > "$out/netlist.log" 2>&1 \
  || { tail -5 "$out/netlist.log"; fail "openroad could not write the netlist"; }
grep -q "^\[ERROR" "$out/netlist.log" && fail "openroad errors in $out/netlist.log"
[ -s "$out/netlist.v" ] || fail "no netlist written"

# Every scan flop must sit on a chain
flops=$(grep -cE '^ *SDF[HL]x[0-9]+_ASAP7_75t_(L|SL|R) ' "$out/netlist.v")
[ "$flops" -eq "$total" ] || fail "netlist has $flops scan flops, the chains hold $total"

# Cell models from the kit's Liberty, the macros and physical cells as empty stubs from LEF
lib=$kit/lib/NLDM
lef=$kit/lef
python3 scripts/cell_models.py --output "$out/cells.v" \
  --liberty $lib/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,SLVT}_TT_nldm_*.lib.gz $lib/asap7sc7p5t_SEQ_{LVT,SLVT}_TT_nldm_*.lib \
            $lib/asap7sc7p5t_INVBUF_RVT_TT_nldm_*.lib.gz \
  --lef $lef/asap7sc7p5t_28_L_1x_220121a.lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef \
        $lef/fakeram_256x64.lef $lef/fakeregfile_128x64.lef $lef/fakeregfile_64x64.lef \
  > "$out/cells.log" 2>&1 || { cat "$out/cells.log"; fail "cannot derive the cell models"; }

# The models come first so that their timescale also covers the netlist
iverilog -g2012 -s scan_shift_tb -o "$out/scan_shift.vvp" "$out/cells.v" "$out/netlist.v" tb/scan_shift_tb.sv \
  > "$out/build.log" 2>&1 || { grep -v "warning" "$out/build.log" | head -20; fail "the netlist does not build"; }

timeout 1200 vvp -n "$out/scan_shift.vvp" $plusargs > "$out/scan_shift.log" 2>&1
status=$?
grep -E "^(PASS|FAIL) chain" "$out/scan_shift.log"
[ "$status" -eq 0 ] || fail "simulation ended with status $status, see $out/scan_shift.log"
[ "$(grep -cE '^PASS chain' "$out/scan_shift.log")" -eq 8 ] \
  && grep -qx "scan shift: 8 passed, 0 failed" "$out/scan_shift.log" \
  && ! grep -qE "FAIL|ERROR|error" "$out/scan_shift.log" \
  || fail "$(grep -E '^scan shift:' "$out/scan_shift.log" || echo 'no result'), see $out/scan_shift.log"
echo "scan shift: 8 passed, 0 failed"
