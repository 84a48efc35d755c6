#!/usr/bin/env bash
# Testbench at ROW_LANES 1, 2 and 3, each on a copy of the RTL with the package changed
set -euo pipefail
cd "$(dirname "$0")/.."

status=0
for lanes in 1 2 3; do
  copy=build/sim-lanes/$lanes
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl "$copy/rtl"
  sed -i "s/localparam int ROW_LANES = [0-9];/localparam int ROW_LANES = $lanes;/" "$copy/rtl/tridacna_pkg.sv"
  grep -q "ROW_LANES = $lanes;" "$copy/rtl/tridacna_pkg.sv"
  echo "ROW_LANES = $lanes"
  RTL_DIR="$copy/rtl" BENCH_BUILD="$copy/bench" bash tb/run_bench.sh || status=1
done
exit $status
