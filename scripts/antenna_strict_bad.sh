#!/usr/bin/env bash
# The strict antenna check on the routed block before the timing ECO, whose
# SRAM pins have no diodes yet. The check must fail there with items over
# the limits, not for a missing file or a crash.
set -euo pipefail

flow=${FLOW_DIR:-build/flow}
bad=$flow/antenna_bad
mkdir -p "$bad"

cat > "$bad/write_def.tcl" <<TCL
read_db $flow/routed.odb
write_def $bad/final.def
TCL
openroad -no_init -no_splash -exit "$bad/write_def.tcl" > "$bad/write_def.log" 2>&1
FLOW_DIR=$bad bash scripts/stream_gds.sh > "$bad/gds.log" 2>&1

status=0
bash scripts/antenna_strict.sh "$bad/final.gds" "$bad/antenna" > "$bad/antenna_strict.log" 2>&1 || status=$?
grep -E '^(FAIL|PASS) antenna|items$' "$bad/antenna_strict.log" || true
if [ "$status" -eq 0 ]; then
  echo "antenna_strict passed the block without SRAM diodes"
  exit 1
fi
if ! grep -qE '^FAIL antenna: [0-9]+ items over the limits' "$bad/antenna_strict.log"; then
  echo "antenna_strict failed the block without SRAM diodes for another reason"
  exit 1
fi
echo "antenna_strict rejected the block without SRAM diodes, as it must"
