#!/usr/bin/env bash
# Runs the bracket_search unit test on the real pose ring: SEED sets the
# scenario, SIM=icarus runs it four-state, extra arguments go to the simulator
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/search/bracket_search
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

python3 tests/unit/bracket_search_vectors.py "$out" "${SEED:-1}"

sources=(
  tests/unit/bracket_search_tb.sv rtl/bracket_search.sv rtl/pose_ring.sv
  rtl/clock_gate.sv rtl/sram_1p_256x64.sv rtl/sram_1p_256x48.sv tb/cells/sg13g2_slgcp_1.sv
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

if [ "${SIM:-verilator}" = icarus ]; then
  iverilog -g2012 -gno-assertions -DFUNCTIONAL -s bracket_search_tb -o "$out/tb.vvp" "${sources[@]}" \
    > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
  vvp -n "$out/tb.vvp" +vectors="$out" "$@" | tee "$out/sim.log"
else
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -DFUNCTIONAL \
    --top-module bracket_search_tb -Mdir "$out/obj" "${sources[@]}" \
    > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
  "$out/obj/Vbracket_search_tb" +vectors="$out" "$@" | tee "$out/sim.log"
fi
grep -q "^PASS bracket_search" "$out/sim.log"
