#!/usr/bin/env bash
# transform_generator unit test; SEED, COUNT and SIMULATOR (verilator or icarus) may be set
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/transform2
seed=${SEED:-1}
count=${COUNT:-600}
simulator=${SIMULATOR:-verilator}
mkdir -p "$out"

python3 tests/unit/transform_generator_vectors.py "$out/vectors.hex" "$count" "$seed"

# Behavioural clock gate cell, or a stand-in of our own when tb/cells lacks it
cells=tb/cells/sg13g2_slgcp_1.sv
if [ ! -f "$cells" ]; then
  cells=$out/sg13g2_slgcp_1.sv
  cat > "$cells" <<'MODEL'
module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);
  logic enable; always_latch if (!CLK) enable = GATE | SCE; assign GCLK = CLK & enable; endmodule
MODEL
fi

sources=("$cells" rtl/clock_gate.sv rtl/transform_generator.sv tests/unit/transform_generator_tb.sv)
plusargs=(+vectors="$out/vectors.hex" +count="$count")

if [ "$simulator" = icarus ]; then
  iverilog -g2012 -s transform_generator_tb -o "$out/icarus.vvp" "${sources[@]}"
  vvp -n "$out/icarus.vvp" "${plusargs[@]}" | tee "$out/sim.log"
else
  verilator --binary --timing -j 4 -Wno-fatal -Wno-TIMESCALEMOD \
    --top-module transform_generator_tb -Mdir "$out/obj" "${sources[@]}" \
    > "$out/verilator.log" 2>&1 || { cat "$out/verilator.log"; exit 1; }
  "$out/obj/Vtransform_generator_tb" "${plusargs[@]}" +verilator+seed+"$seed" | tee "$out/sim.log"
fi

grep -q '^[0-9]* passed, 0 failed$' "$out/sim.log"
