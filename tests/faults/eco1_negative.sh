#!/usr/bin/env bash
# ECO 1 bench on a block whose snapshot with clear leaves the counter clock
# gates shut: the ring run must end in BENCH FAIL with the clear check's message
set -u
cd "$(dirname "$0")/../.."

source=build/eco1/src
work=build/eco1/fault
if [ ! -f "$source/tb/run_bench.sh" ] || [ ! -f "$source/rtl/register_ring.sv" ]; then
  echo "no patched copy in $source, run make eco-sources first"
  exit 1
fi

# faulty copy of the patched RTL
rm -rf "$work"
mkdir -p "$work"
cp -r "$source/rtl" "$work/rtl"
if ! patch -p1 -s -d "$work" < tests/faults/eco1_clear_gate.patch; then
  echo "tests/faults/eco1_clear_gate.patch does not apply to $source/rtl"
  exit 1
fi

# patched bench, ring run alone
RTL_DIR="$PWD/$work/rtl" BENCH_BUILD="$PWD/$work/bench" bash "$source/tb/run_bench.sh" ring > "$work/run.log" 2>&1
status=$?
tail -n 3 "$work/run.log"

log="$work/bench/test=ring.log"
message='FAIL .*\[snapshot with clear of every counter\]'
verdict=$(grep -v '^- ' "$log" 2>/dev/null | tail -n 1)
if [ $status -eq 0 ] || [ "$verdict" != "BENCH FAIL" ] || ! grep -q "$message" "$log"; then
  echo "the ECO 1 bench did not fail the block whose clear leaves the counter gates shut"
  exit 1
fi
grep -m 3 "$message" "$log"
echo "the ECO 1 bench failed the faulty block with the clear check's message, as it must"
