#!/usr/bin/env bash
# ECO 2 bench on release 1.1's RTL, whose search index stays on a dropped pose:
# the search run must end in BENCH FAIL with the messages of both new checks
set -u
cd "$(dirname "$0")/../.."

work=${ECO2_BUILD:-build/eco2}
mkdir -p "$work"
work=$(cd "$work" && pwd)
source=$work/src

# patched bench copy, made here when it is missing or older than its inputs
stale=0
for input in tb/tridacna_tb.sv eco/eco2/tb.patch tests/cases/eco2/search.txt; do
  if [ ! -f "$input" ]; then
    echo "$input is missing"
    exit 1
  fi
  [ "$input" -nt "$source/tb/tridacna_tb.sv" ] && stale=1
done
if [ $stale -eq 1 ] || [ ! -f "$source/tests/cases/eco2/search.txt" ]; then
  rm -rf "$source/tb" "$source/tests" "$source/design.json"
  mkdir -p "$source/tests"
  cp -r tb design.json "$source/"
  cp -r tests/cases "$source/tests/"
  if ! patch -p1 -s -d "$source" < eco/eco2/tb.patch; then
    echo "eco/eco2/tb.patch does not apply to tb/tridacna_tb.sv"
    exit 1
  fi
fi

# unmended RTL, search run alone
bench=$work/negative
RTL_DIR="$PWD/rtl" BENCH_BUILD="$bench" bash "$source/tb/run_bench.sh" search > "$work/negative.log" 2>&1
status=$?
tail -n 3 "$work/negative.log"

log="$bench/test=search.log"
first_beat='FAIL first beat of the group of case line [0-9]* came [0-9]* cycles after its header.*\[search from the oldest pose after 512 samples\]'
bracket='FAIL output beat .*\[bracket at the oldest pose while poses drop\]'
verdict=$(grep -v '^- ' "$log" 2>/dev/null | tail -n 1)
if [ $status -eq 0 ] || [ "$verdict" != "BENCH FAIL" ] || ! grep -q "$first_beat" "$log" || ! grep -q "$bracket" "$log"; then
  echo "the ECO 2 bench did not fail release 1.1's search from a dropped pose with both checks' messages"
  exit 1
fi
grep -m 1 "$first_beat" "$log"
grep -m 1 "$bracket" "$log"
echo "the ECO 2 bench failed release 1.1 with the first-beat and bracket checks' messages, as it must"
