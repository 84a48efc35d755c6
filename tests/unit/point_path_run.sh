#!/bin/bash
# Point path testbench (ingress, buffer, rotation array, egress):
# point_path_run.sh [ROW_LANES] [plusargs...]
# Without plusargs every scenario below is run. SIMULATOR=icarus runs the
# four-state simulation instead of Verilator, BUILD_DIR moves the build
# folder and RTL_DIR points at another copy of the RTL.
set -e
cd "$(dirname "$0")/../.."

unit=point_path
lanes=${1:-3}
shift $(( $# > 0 ? 1 : 0 ))

kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
build=${BUILD_DIR:-build/array}
out=$build/sim/${unit}_${lanes}
vectors=$build/vectors
mkdir -p "$out"

rtl=${RTL_DIR:-rtl}
sources="$rtl/tridacna_pkg.sv $rtl/clock_gate.sv tb/cells/sg13g2_slgcp_1.sv
  $rtl/sram_2p_256x32.sv $kit/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $rtl/point_ingress.sv $rtl/point_buffer.sv $rtl/carry_save_tree.sv
  $rtl/booth_lane.sv $rtl/rotation_array.sv $rtl/cloud_egress.sv
  tests/unit/point_path_tb.sv"

python3 tests/unit/point_path_vectors.py basic "$vectors/basic" --seed 1 > /dev/null
python3 tests/unit/point_path_vectors.py rate "$vectors/rate" --seed 2 > /dev/null
python3 tests/unit/point_path_vectors.py latency "$vectors/latency" --seed 3 > /dev/null
python3 tests/unit/point_path_vectors.py empty "$vectors/empty" --seed 4 > /dev/null

if [ "${SIMULATOR:-verilator}" = icarus ]; then
  iverilog -g2012 -DFUNCTIONAL -P"${unit}_tb.ROW_LANES=$lanes" -s "${unit}_tb" \
    -o "$out/${unit}_tb.vvp" $sources > "$out/icarus.log" 2>&1 || { tail -30 "$out/icarus.log"; exit 1; }
else
  if [ ! -x "$out/V${unit}_tb" ] || [ -n "$(find $sources -newer "$out/V${unit}_tb")" ]; then
    verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
      -DFUNCTIONAL -GROW_LANES="$lanes" --top-module "${unit}_tb" -Mdir "$out" \
      -o "V${unit}_tb" $sources > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
  fi
fi

# A run passes only when the testbench prints its PASS line. The first
# +folder on the command line wins, so the basic vectors are a default.
failed=0
run() {
  if [ "${SIMULATOR:-verilator}" = icarus ]; then
    vvp -n "$out/${unit}_tb.vvp" "$@" "+folder=$vectors/basic" 2>&1 | grep -v "Not enough words" > "$out/run.log"
  else
    "$out/V${unit}_tb" "$@" "+folder=$vectors/basic" > "$out/run.log" 2>&1
  fi
  grep -v -e "^- " -e "^ERROR" "$out/run.log"
  grep -m 5 "^ERROR" "$out/run.log" || true
  grep -q "^PASS point_path" "$out/run.log" || failed=$((failed + 1))
}

if [ $# -gt 0 ]; then
  run "$@"
else
  run "+folder=$vectors/basic"
  run "+folder=$vectors/basic" +valid=70 +ready=60 +search=3 +matrix=6
  run "+folder=$vectors/empty"
  run "+folder=$vectors/empty" +valid=80 +search=2 +matrix=4
  run "+folder=$vectors/rate" +rate
  run "+folder=$vectors/latency" +latency
fi
[ $failed -eq 0 ]
