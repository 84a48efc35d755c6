#!/usr/bin/env bash
# Gate-level scan shift through every chain of a flow database
set -uo pipefail
cd "$(dirname "$0")/../.."

database=${SCAN_DATABASE:-build/flow/final.odb}

# SCAN_DAMAGE=1 cuts one flop out of a chain in a copy of the netlist
damage=${SCAN_DAMAGE:-0}
damage_chain=${SCAN_DAMAGE_CHAIN:-3}
out=build/scan_sim/$([ "$damage" = 1 ] && echo damaged || echo good)
stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
start=$(date +%s)

stop() {
  echo "FAIL scan: $*"
  echo "scan-sim: 0 passed, 1 failed"
  exit 1
}

[ -f "$database" ] || stop "no database $database"
rm -rf "$out"
mkdir -p "$out"

# netlist and chain order
SCAN_DATABASE=$database SCAN_OUT=$out \
  timeout 600 openroad -no_init -no_splash -exit -threads 4 tests/scan/export.tcl > "$out/export.log" 2>&1
status=$?
grep -E '^(scan |FAIL)' "$out/export.log"
if [ $status -ne 0 ] || [ ! -s "$out/netlist.v" ] || ! grep -q '^scan ports: [1-9]' "$out/export.log"; then
  tail -n 20 "$out/export.log"
  stop "netlist export from $database (exit $status, see $out/export.log)"
fi
chains=$(sed -n 's/^scan ports: //p' "$out/export.log")

netlist=$out/netlist.v
if [ "$damage" = 1 ]; then
  python3 tests/scan/damage.py "$netlist" "$out/netlist_damaged.v" "$damage_chain" || stop "netlist damage"
  netlist=$out/netlist_damaged.v
fi

# Icarus loses shifted bits behind a zero-delay clock tree with the kit's
# flop models, so a copy with 100 ps on Q is built here (see cells.py).
python3 tests/scan/cells.py "$stdcell/sg13g2_stdcell.v" "$out/sg13g2_stdcell.v" || stop "cell models"

# SRAMs run on their behavioural core, which is enough for a shift
timeout 600 iverilog -g2012 -DFUNCTIONAL -s scan_tb -Pscan_tb.CHAINS="$chains" -o "$out/scan.vvp" \
  tests/scan/scan_tb.sv "$netlist" "$out/sg13g2_stdcell.v" "$stdcell/sg13g2_udp.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" > "$out/build.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -v 'sorry: ifnone' "$out/build.log" | tail -n 20
  stop "netlist build (exit $status, see $out/build.log)"
fi

timeout 1200 vvp -n "$out/scan.vvp" +chains="$out/chains.txt" > "$out/sim.log" 2>&1
status=$?
grep -E '^(PASS|FAIL)' "$out/sim.log"
if [ $status -ne 0 ] || ! grep -q '^scan shift done' "$out/sim.log"; then
  tail -n 20 "$out/sim.log"
  stop "simulation ended early (exit $status, see $out/sim.log)"
fi

# one verdict per chain, from the trace or the simulation
passed=0
failed=0
for ((chain = 0; chain < chains; chain++)); do
  if grep -q "^FAIL scan chain $chain:" "$out/export.log" "$out/sim.log"; then
    failed=$((failed + 1))
  elif grep -q "^PASS scan chain $chain:" "$out/sim.log"; then
    passed=$((passed + 1))
  else
    echo "FAIL scan chain $chain: no result"
    failed=$((failed + 1))
  fi
done
if grep -q '^FAIL scan:' "$out/sim.log"; then
  failed=$((failed + 1))
fi

echo "scan-sim: $database, $(($(date +%s) - start)) s"
echo "scan-sim: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -eq "$chains" ]
