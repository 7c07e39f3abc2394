#!/usr/bin/env bash
# ============================================================================
# bench_sim.sh : Every testbench run in Poppy
# ============================================================================

# usage: tools/bench_sim.sh [TEST ...]   (default: every run of tests/run_bench.sh)
# Environment: BUILD_DIR ($BUILD/bench_sim), SEED (1), PERIOD_NS (0.8889),
# THREADS (4), RUN_TIMEOUT in seconds (600)

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build_dir=${BUILD_DIR:-${BUILD:-build}/bench_sim}
seed=${SEED:-1}
period_ns=${PERIOD_NS:-0.8889}
run_timeout=${RUN_TIMEOUT:-600}
tests=${*:-$(bash tests/run_bench.sh --list)}
export THREADS=${THREADS:-4}
mkdir -p "$build_dir"

# runs
# The first run compiles into the cache and the others reuse it. A run passes
# on exit 0 with a BENCH PASS line and no BENCH FAIL; exit 124 is the time-out.
failed=0
printf '%-14s %-6s %8s  %s\n' "test" "result" "seconds" "verdict"
for test in $tests; do
  log="$build_dir/$test.log"
  start=$(date +%s.%N)
  timeout "$run_timeout" tools/simulate.sh atc_tb tb/atc_tb.f --cache "$build_dir/cache" \
    "+test=$test" "+seed=$seed" "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  end=$(date +%s.%N)
  if [ $status -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    result=pass
    verdict="BENCH PASS"
  else
    result=FAIL
    failed=$((failed + 1))
    if [ $status -eq 124 ]; then
      verdict="time-out after $run_timeout s"
    elif grep -q "BENCH FAIL" "$log"; then
      verdict=$(grep -m 1 "BENCH FAIL" "$log")
    elif ! grep -q "^run $test:" "$log"; then
      verdict="no bench output, a build fault or crash (exit $status), see $log"
    else
      verdict="exit $status without a verdict, see $log"
    fi
  fi
  printf '%-14s %-6s %8.2f  %s\n' "$test" "$result" "$(echo "$end - $start" | bc)" "$verdict"
  grep '^FIGURE' "$log" | sed 's/^/               /'
done

if [ $failed -ne 0 ]; then
  echo "$failed test(s) failed in the simulator; logs in $build_dir"
  exit 1
fi
echo "all tests passed in the simulator"
