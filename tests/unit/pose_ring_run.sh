#!/usr/bin/env bash
# Runs the pose_ring unit test: SIM=icarus runs it four-state
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/search/pose_ring
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

sources=(
  tests/unit/pose_ring_tb.sv rtl/pose_ring.sv
  rtl/clock_gate.sv rtl/sram_1p_256x64.sv rtl/sram_1p_256x48.sv tb/cells/sg13g2_slgcp_1.sv
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

if [ "${SIM:-verilator}" = icarus ]; then
  iverilog -g2012 -gno-assertions -DFUNCTIONAL -s pose_ring_tb -o "$out/tb.vvp" "${sources[@]}" \
    > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
  vvp -n "$out/tb.vvp" +vectors="$out" "$@" | tee "$out/sim.log"
else
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -DFUNCTIONAL \
    --top-module pose_ring_tb -Mdir "$out/obj" "${sources[@]}" \
    > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
  "$out/obj/Vpose_ring_tb" +vectors="$out" "$@" | tee "$out/sim.log"
fi
grep -q "^PASS pose_ring" "$out/sim.log"
