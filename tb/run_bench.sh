#!/usr/bin/env bash
# Build the top-level testbench once and run its cases
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
# RTL_DIR takes the RTL from a copy, as the lane-count runs do
rtl_dir=${RTL_DIR:-rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
period=${PERIOD_NS:-7.143}
mkdir -p "$build"

# sources in the order design.json lists them
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' | sed "s#^rtl/#$rtl_dir/#")
models=(
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  tb/cells/sg13g2_slgcp_1.sv
)

if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
     --timescale 1ns/1ps --top-module tridacna_tb -Mdir "$build/obj" -o tridacna_tb \
     "${rtl[@]}" "${models[@]}" tb/tridacna_tb.sv > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "bench build failed, see $build/build.log"
  exit 1
fi

# --negative runs the cases that the bench must fail, each with its own message
negative=0
if [ "${1:-}" = "--negative" ]; then
  negative=1
  shift
fi

# one entry per run, as listed for the sign-off bench check in design.json
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
if [ $negative -eq 1 ]; then
  runs=()
  for path in tests/cases/negative/*.txt; do
    [ -e "$path" ] && runs+=("+case=$path")
  done
  if [ ${#runs[@]} -eq 0 ]; then
    echo "no negative cases in tests/cases/negative"
    exit 1
  fi
elif [ -n "${CASE:-}" ]; then
  runs=("+case=$CASE")
elif [ $# -gt 0 ]; then
  wanted=()
  for name in "$@"; do
    for entry in "${runs[@]}"; do
      case "$entry" in "+test=$name"|"+test=$name "*) wanted+=("$entry") ;; esac
    done
  done
  runs=("${wanted[@]}")
fi

passed=0
failed=0
total_start=$(date +%s.%N)
for entry in "${runs[@]}"; do
  name=$(echo "${entry#+}" | sed 's/ +/,/g')
  log="$build/${name//\//_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/tridacna_tb" $entry ${BENCH_ARGS:-} "+period_ns=$period" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Verilator's own closing report follows the bench's last line
  verdict=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $negative -eq 1 ]; then
    # the run must end in BENCH FAIL with the message its case names
    message=$(sed -n 's/^# fails with: //p' "${entry#+case=}" | head -n 1)
    if [ -n "$message" ] && [ "$verdict" = "BENCH FAIL" ] && grep -q " FAIL .*$message" "$log"; then
      passed=$((passed + 1))
      result=pass
    else
      failed=$((failed + 1))
      result=FAIL
    fi
  elif [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    passed=$((passed + 1))
    result=pass
  else
    failed=$((failed + 1))
    result=FAIL
  fi
  printf '%-28s %-4s %6.2f s  %s\n' "$name" "$result" "$seconds" "$(grep -m1 ' FAIL ' "$log" | cut -c1-150)"
done
printf 'all runs %.2f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
