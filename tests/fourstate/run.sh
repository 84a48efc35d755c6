#!/usr/bin/env bash
# Four-state Icarus simulation of the whole block from reset; exits non-zero on a miss
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/fourstate
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s fourstate_tb -o "$out/fourstate.vvp" "${rtl[@]}" \
  tb/cells/sg13g2_slgcp_1.sv \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" tests/fourstate/fourstate_tb.sv > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "FOURSTATE FAIL: build"; exit 1; }
vvp -n "$out/fourstate.vvp" | tee "$out/run.log"
grep -q "^FOURSTATE PASS" "$out/run.log"
