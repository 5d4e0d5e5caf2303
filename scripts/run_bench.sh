#!/usr/bin/env bash
# ==============================================================================
# run_bench.sh: build the testbench once and run every bench run
# ==============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."

OUT=${BENCH_OUT:-build/bench}
PERIOD_NS=${PERIOD_NS:-8}
THREADS=${THREADS:-4}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
# A copy of the RTL (a folder holding rtl/) and runs separated by ';' may replace the project's.
RTL_ROOT=${BENCH_RTL:-.}

# ------------------------------------------------------------------------------
# Sources and runs from design.json
# ------------------------------------------------------------------------------

mapfile -t RTL < <(python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + f for f in json.load(open("design.json"))["files"]))' "$RTL_ROOT")
mapfile -t BENCH < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
if [ -n "${BENCH_RUNS:-}" ]; then
  IFS=';' read -ra RUNS <<< "$BENCH_RUNS"
else
  mapfile -t RUNS < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi
if [ ${#RTL[@]} -eq 0 ] || [ ${#BENCH[@]} -eq 0 ] || [ ${#RUNS[@]} -eq 0 ]; then
  echo "design.json names no RTL, bench files or runs"
  echo "0 passed, 1 failed"
  exit 1
fi

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

mkdir -p "$OUT/logs"
if ! verilator --binary --timing -j "$THREADS" --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
      -DFUNCTIONAL --x-initial unique --x-assign unique \
      --top-module gva_tb --Mdir "$OUT/obj" -o bench \
      "$SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
      "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
      "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
      "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
      tb/sram_stuck_cell.sv \
      tb/cells/sg13g2_slgcp_1.v \
      "${RTL[@]}" "${BENCH[@]}" > "$OUT/logs/build.log" 2>&1; then
  grep -m 5 '%Error' "$OUT/logs/build.log"
  echo "bench build failed, see $OUT/logs/build.log"
  echo "0 passed, ${#RUNS[@]} failed"
  exit 1
fi

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# A run passes when its last line other than the simulator's own is BENCH PASS
# and no line says BENCH FAIL or %Error.
passed=0
failed=0
total=0
for plusargs in "${RUNS[@]}"; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  log="$OUT/logs/$name.log"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  "$OUT/obj/bench" $plusargs "+period_ns=$PERIOD_NS" > "$log" 2>&1
  status=$?
  millis=$(( ($(date +%s%N) - start) / 1000000 ))
  total=$((total + millis))
  seconds=$(printf '%d.%02d' $((millis / 1000)) $((millis % 1000 / 10)))
  last=$(grep -v -E '^- |^FIGURE ' "$log" | grep -v '^\s*$' | tail -n 1)
  figures=$(grep '^FIGURE ' "$log" | sed 's/^FIGURE //' | paste -sd ',' -)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error' "$log"; then
    passed=$((passed + 1))
    printf 'PASS  %-22s %6s s  %s\n' "$name" "$seconds" "$figures"
  else
    failed=$((failed + 1))
    reason=$(grep -m 1 -E 'ERROR|%Error' "$log")
    printf 'FAIL  %-22s %6s s  %s\n' "$name" "$seconds" "${reason:-$last}"
  fi
done

printf 'run time %d.%01d s\n' $((total / 1000)) $((total % 1000 / 100))
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
