#!/usr/bin/env bash
# ============================================================================
# run_bench.sh : Build the top-level testbench once and run every test
# ============================================================================
#
# Usage: tests/run_bench.sh [TEST ...]   (default: every test)
#        tests/run_bench.sh --list      (prints the names of every test)
# Environment: PERIOD_NS (0.8889), SEED (1), BUILD_DIR (build/bench)

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build_dir=${BUILD_DIR:-build/bench}
period_ns=${PERIOD_NS:-0.8889}
seed=${SEED:-1}
all_tests="latency workload faults coldstart fillrace shootdown reset csr backpressure passthrough replacement parity"
tests=${*:-$all_tests}
if [ "$tests" = "--list" ]; then
  echo "$all_tests"
  exit 0
fi

# build
mkdir -p "$build_dir"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
      --top-module atc_tb -f tb/atc_tb.f \
      -Mdir "$build_dir/obj" -o atc_tb --build-jobs 4 -j 4 \
      > "$build_dir/build.log" 2>&1; then
  tail -n 30 "$build_dir/build.log"
  echo "bench build failed, see $build_dir/build.log"
  exit 1
fi

# runs
failed=0
printf '%-14s %-6s %8s  %s\n' "test" "result" "seconds" "verdict"
for test in $tests; do
  log="$build_dir/$test.log"
  start=$(date +%s.%N)
  "$build_dir/obj/atc_tb" "+test=$test" "+seed=$seed" "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  end=$(date +%s.%N)
  # the simulator's own closing lines start with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    result=pass
    verdict=$last
  else
    result=FAIL
    failed=$((failed + 1))
    verdict=$(grep -m 1 "BENCH FAIL" "$log" || echo "$last")
  fi
  printf '%-14s %-6s %8.2f  %s\n' "$test" "$result" "$(echo "$end - $start" | bc)" "$verdict"
  grep '^FIGURE' "$log" | sed 's/^/               /'
done

if [ $failed -ne 0 ]; then
  echo "$failed test(s) failed; logs in $build_dir"
  exit 1
fi
echo "all tests passed"
