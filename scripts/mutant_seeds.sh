#!/usr/bin/env bash
# ==============================================================================
# mutant_seeds.sh: free_segments seeds against a dropped older free
# ==============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."

ROOT=$1
SEEDS=$2
BENCH=$ROOT/bench/obj/bench

# Build once. With no port mutated the run passes.
if ! BENCH_RTL=$ROOT BENCH_OUT=$ROOT/bench BENCH_RUNS="+test=free_segments +seed=1" bash scripts/run_bench.sh; then
  echo "MUTANT TEST FAIL: the run does not pass without the mutation"
  exit 1
fi

# Each port's fault must fail at least one seed.
escaped=0
for port in 0 1 2 3 4 5 6 7; do
  failing=""
  for seed in $SEEDS; do
    log=$ROOT/bench/logs/port${port}_seed${seed}.log
    "$BENCH" +test=free_segments "+seed=$seed" "+mutant_port=$port" +period_ns=8 > "$log" 2>&1
    if ! grep -q '^BENCH PASS' "$log"; then
      failing="$failing $seed"
    fi
  done
  if [ -z "$failing" ]; then
    escaped=$((escaped + 1))
    echo "FAIL  port $port: no seed fails"
  else
    echo "PASS  port $port: fails at seeds$failing"
  fi
done

if [ $escaped -eq 0 ]; then
  echo "MUTANT TEST PASS"
else
  echo "MUTANT TEST FAIL ($escaped ports)"
  exit 1
fi
