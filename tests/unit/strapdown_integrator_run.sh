#!/usr/bin/env bash
# Runs the strapdown_integrator unit test and its offset check's negative
# run: SEED, COUNT and SATURATE may be set
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/integ/strapdown_integrator
seed=${SEED:-1}
count=${COUNT:-400}
mkdir -p "$out"

python3 tests/unit/strapdown_integrator_vectors.py "$out/vectors.txt" --seed "$seed" --samples "$count" ${SATURATE:+--saturate}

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
  --top-module strapdown_integrator_tb -Mdir "$out/obj" \
  "$cells" rtl/clock_gate.sv rtl/strapdown_integrator.sv tests/unit/strapdown_integrator_tb.sv \
  > "$out/verilator.log" 2>&1 || { cat "$out/verilator.log"; exit 1; }

"$out/obj/Vstrapdown_integrator_tb" +vectors="$out/vectors.txt" ${TRACE:+--trace} +verilator+seed+"$seed" | tee "$out/sim.log"
grep -q '^PASS$' "$out/sim.log"

# the offset check must catch a state load forced into the select cycle
# and into the add cycle
for delay in 0 1; do
  log=$out/sim_hazard_$delay.log
  "$out/obj/Vstrapdown_integrator_tb" +vectors="$out/vectors.txt" +offset_hazard=$delay > "$log" || true
  if grep -q '^PASS$' "$log" || ! grep -q 'offset register .* loaded in the cycle' "$log"; then
    echo "the offset check missed a state load $delay cycles after the select"
    exit 1
  fi
  grep -m1 'offset register' "$log"
done
echo "the offset check caught both forced state loads, as it must"
