#!/bin/bash
# Read-to-beat bound of the point path testbench at 1, 2 and 3 lanes
set -u
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/point_latency}
mkdir -p "$build"
failed=""

for lanes in 1 2 3; do
  log=$build/point_path_$lanes.log
  start=$SECONDS
  status=0
  BUILD_DIR="$build" bash tests/unit/point_path_run.sh "$lanes" > "$log" 2>&1 || status=$?
  seconds=$((SECONDS - start))
  grep -e '^ERROR' -e '^FAIL' "$log" | head -n 8

  # Every run must print one figure line in the expected form, and at least
  # one run must have timed all of its points.
  summary=$(awk -v lanes="$lanes" '
    /^(PASS|FAIL) point_path/ { runs++ }
    /^FIGURE read_to_beat_max/ {
      if ($0 !~ ("^FIGURE read_to_beat_max [0-9]+ ROW_LANES=" lanes " over [0-9]+ of [0-9]+ points$")) { bad++; next }
      figures++
      if ($3 + 0 > worst) worst = $3 + 0
      if ($6 + 0 > 0 && $6 == $8) complete++
    }
    END { printf "%d %d %d %d %d\n", runs, figures, bad, complete, worst }' "$log")
  read -r runs figures bad complete worst <<< "$summary"

  if [ "$status" -ne 0 ]; then
    echo "ROW_LANES=$lanes: point path testbench failed, see $log"
    failed="$failed $lanes"
  elif [ "$runs" -eq 0 ] || [ "$figures" -ne "$runs" ] || [ "$bad" -ne 0 ] || [ "$complete" -eq 0 ]; then
    echo "ROW_LANES=$lanes: $figures read_to_beat figures ($bad unparsed, $complete complete) for $runs runs, see $log"
    failed="$failed $lanes"
  elif [ "$worst" -gt 8 ]; then
    echo "ROW_LANES=$lanes: read to beat $worst cycles, above 8"
    failed="$failed $lanes"
  fi
  if [ "$figures" -gt 0 ]; then
    echo "FIGURE read_to_beat_max $worst ROW_LANES=$lanes over $figures runs in $seconds s"
  fi
done

if [ -n "$failed" ]; then
  echo "point latency: failed at ROW_LANES$failed"
  exit 1
fi
echo "point latency: read to beat within 8 cycles at ROW_LANES 1, 2 and 3"
