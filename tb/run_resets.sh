#!/usr/bin/env bash
# Reset runs of the top testbench

set -u

if [[ $# -lt 3 ]]; then
  echo "usage: tb/run_resets.sh BENCH LOG_DIR 'SEEDS' RUN..." >&2
  exit 2
fi
bench=$1
logs=$2
seeds=$3
shift 3
period=${PERIOD_NS:-0.678}

if [[ ! -x $bench ]]; then
  echo "reset-sweep: FAIL, no bench at $bench" >&2
  exit 1
fi
mkdir -p "$logs"

# Run every case on every seed, each from a random start state
passed=0
failed=0
failed_cases=""
for run in "$@"; do
  for seed in $seeds; do
    log="$logs/$run.seed$seed.log"
    start=$EPOCHREALTIME
    status=0
    "$bench" +test="$run" +seed="$seed" +verilator+rand+reset+2 +verilator+seed+"$seed" \
      +period_ns="$period" > "$log" 2>&1 || status=$?
    seconds=$(awk -v from="$start" -v to="$EPOCHREALTIME" 'BEGIN { printf "%.1f", to - from }')
    last=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
    if [[ $status -eq 0 && $last == "BENCH PASS" ]] && ! grep -q "^BENCH FAIL" "$log"; then
      passed=$((passed + 1))
      printf 'reset-sweep: %-16s seed %-3s pass (%s s)\n' "$run" "$seed" "$seconds"
    else
      failed=$((failed + 1))
      failed_cases="$failed_cases $run/seed$seed"
      printf 'reset-sweep: %-16s seed %-3s FAIL (%s s, exit %s), log %s\n' "$run" "$seed" "$seconds" "$status" "$log"
      grep "^BENCH FAIL" "$log" | sort | uniq -c | sort -rn | head -5 | sed 's/^/    /'
    fi
    grep "^SWEEP" "$log" | sed 's/^/    /'
  done
done

echo "reset-sweep: failed cases:${failed_cases:- none}"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 && $passed -gt 0 ]]
