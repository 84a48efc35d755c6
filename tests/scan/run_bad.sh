#!/usr/bin/env bash
# The shift check must reject a netlist with one flop cut out of a chain
set -uo pipefail
cd "$(dirname "$0")/../.."

chain=${SCAN_DAMAGE_CHAIN:-3}
log=build/scan_sim/bad.log
mkdir -p build/scan_sim

SCAN_DAMAGE=1 SCAN_DAMAGE_CHAIN=$chain bash tests/scan/run.sh > "$log" 2>&1
status=$?
grep -E '^(damage.py|FAIL|scan-sim:)' "$log"

if [ $status -eq 0 ]; then
  echo "scan-sim passed a damaged netlist"
  exit 1
fi

# the cut chain returns the marker exactly one clock early, the rest pass
line=$(grep "^FAIL scan chain $chain:" "$log")
if ! [[ $line =~ :\ ([0-9]+)\ flops.*marker\ back\ after\ ([0-9]+)\ clocks ]] \
    || [ $((BASH_REMATCH[1] - 1)) -ne "${BASH_REMATCH[2]}" ]; then
  echo "scan-sim did not see chain $chain one flop short"
  exit 1
fi
chains=$(sed -n 's/^scan ports: //p' "$log")
if [ "$(grep -c '^PASS scan chain' "$log")" -ne $((chains - 1)) ]; then
  echo "scan-sim failed chains that were not damaged"
  exit 1
fi
echo "scan-sim rejected the damaged netlist, as it must"
