#!/usr/bin/env bash
# Runs the register_ring unit test: SEED may be set
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/integ/register_ring
seed=${SEED:-1}
mkdir -p "$out"

# The kit's clock gate cell has a behavioural model under tb/cells; without it
# a two-line stand-in is written into the build folder.
cells=tb/cells/sg13g2_slgcp_1.sv
if [ ! -f "$cells" ]; then
  cells=$out/sg13g2_slgcp_1.sv
  cat > "$cells" <<'MODEL'
module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);
  logic enable; always_latch if (!CLK) enable = GATE | SCE; assign GCLK = CLK & enable; endmodule
MODEL
fi

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-TIMESCALEMOD \
  --top-module register_ring_tb -Mdir "$out/obj" \
  "$cells" rtl/clock_gate.sv rtl/sync_2ff.sv rtl/register_ring.sv tests/unit/register_ring_tb.sv \
  > "$out/verilator.log" 2>&1 || { cat "$out/verilator.log"; exit 1; }

"$out/obj/Vregister_ring_tb" +verilator+seed+"$seed" | tee "$out/sim.log"
grep -q '^PASS$' "$out/sim.log"
