#!/usr/bin/env bash
# Point path testbench on a copy of the RTL with one more stage in front of
# the egress: every lane count run must fail the read-to-beat bound
set -u
cd "$(dirname "$0")/../.."

work=${FAULT_BUILD:-build/faults/point_latency}
lanes_list=${FAULT_LANES:-1}

# faulty copy of the RTL
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"
if ! patch -p1 -s -d "$work" < tests/faults/point_latency_stage.patch; then
  echo "tests/faults/point_latency_stage.patch does not apply to rtl"
  exit 1
fi

# The extra stage costs one cycle, so with the bound at 8 it shows only where
# the design has no slack: 8 cycles at one lane, 7 at two and 6 at three.
message='^ERROR cycle [0-9]+: point [0-9]+ took [0-9]+ cycles from its buffer read to its output beat, above 8$'
missed=""
for lanes in $lanes_list; do
  log=$work/point_path_$lanes.log
  status=0
  RTL_DIR="$work/rtl" BUILD_DIR="$work" bash tests/unit/point_path_run.sh "$lanes" > "$log" 2>&1 || status=$?
  grep '^FIGURE read_to_beat_max' "$log"
  if [ $status -eq 0 ] || ! grep -Eq "$message" "$log"; then
    echo "ROW_LANES=$lanes: the point path testbench did not fail the read-to-beat bound, see $log"
    missed="$missed $lanes"
    continue
  fi
  grep -E -m 1 "$message" "$log"
done

if [ -n "$missed" ]; then
  echo "point latency fault missed at ROW_LANES$missed"
  exit 1
fi
echo "the point path testbench failed the block with the extra egress stage at ROW_LANES $lanes_list, as it must"
