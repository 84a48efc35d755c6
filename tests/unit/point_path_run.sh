#!/bin/bash
# Point path testbench (ingress, buffer, rotation array, egress):
# point_path_run.sh [ROW_LANES] [plusargs...]
# SIMULATOR=icarus runs the four-state simulation instead of Verilator.
set -e
cd "$(dirname "$0")/../.."

unit=point_path
lanes=${1:-3}
shift $(( $# > 0 ? 1 : 0 ))

kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
out=build/array/sim/${unit}_${lanes}
mkdir -p "$out"

sources="rtl/tridacna_pkg.sv rtl/clock_gate.sv tb/cells/sg13g2_slgcp_1.sv
  rtl/sram_2p_256x32.sv $kit/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  rtl/point_ingress.sv rtl/point_buffer.sv rtl/carry_save_tree.sv
  rtl/booth_lane.sv rtl/rotation_array.sv rtl/cloud_egress.sv
  tests/unit/point_path_tb.sv"

python3 tests/unit/point_path_vectors.py basic build/array/vectors/basic --seed 1 > /dev/null
python3 tests/unit/point_path_vectors.py rate build/array/vectors/rate --seed 2 > /dev/null
python3 tests/unit/point_path_vectors.py latency build/array/vectors/latency --seed 3 > /dev/null

# the run passes only when the testbench prints its PASS line
if [ "${SIMULATOR:-verilator}" = icarus ]; then
  iverilog -g2012 -DFUNCTIONAL -P"${unit}_tb.ROW_LANES=$lanes" -s "${unit}_tb" \
    -o "$out/${unit}_tb.vvp" $sources > "$out/icarus.log" 2>&1 || { tail -30 "$out/icarus.log"; exit 1; }
  vvp -n "$out/${unit}_tb.vvp" "$@" 2>&1 | grep -v "Not enough words" | tee "$out/run.log"
else
  if [ ! -x "$out/V${unit}_tb" ] || [ -n "$(find $sources -newer "$out/V${unit}_tb")" ]; then
    verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
      -DFUNCTIONAL -GROW_LANES="$lanes" --top-module "${unit}_tb" -Mdir "$out" \
      -o "V${unit}_tb" $sources > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
  fi
  "$out/V${unit}_tb" "$@" 2>&1 | tee "$out/run.log"
fi

grep -q "^PASS point_path" "$out/run.log"
