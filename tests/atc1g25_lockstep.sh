#!/usr/bin/env bash
# ============================================================================
# atc1g25_lockstep.sh : Speed grade and revision 2 in lock-step
# ============================================================================

# usage: tests/atc1g25_lockstep.sh DUT_SOURCES SHADOW_LIST BUILD_DIR [TEST ...]
# Environment: PERIOD_NS (0.8), SEED (1), JOBS (4), RUN_TIMEOUT in seconds (900)

set -u

if [ $# -lt 3 ]; then
  echo "usage: $0 DUT_SOURCES SHADOW_LIST BUILD_DIR [TEST ...]"
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
dut_dir=$(cd "$1" && pwd) || exit 1
shadow_list=$(realpath "$2") || exit 1
mkdir -p "$3"
build_dir=$(cd "$3" && pwd)
shift 3

period_ns=${PERIOD_NS:-0.8}
seed=${SEED:-1}
jobs=${JOBS:-4}
run_timeout=${RUN_TIMEOUT:-900}
tests=${*:-$(cd "$dut_dir" && bash tests/run_bench.sh --list)}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The bench's own file list from the block's copy, then the renamed reference
# and its checker, then the flips repeated in the reference. Both sides read
# an x as 0, so that an x on both sides compares equal in this simulator.
start=$(date +%s)
if ! (cd "$dut_dir" && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
        --x-assign 0 --x-initial 0 \
        --top-module atc_tb -f tb/atc_tb.f -f "$shadow_list" "$root/tests/lockstep/atc_lockstep_inject.sv" \
        -Mdir "$build_dir/obj" -o atc_tb --build-jobs 4 -j 4) > "$build_dir/build.log" 2>&1; then
  tail -n 30 "$build_dir/build.log"
  echo "lock-step build failed, see $build_dir/build.log"
  exit 1
fi
echo "lock-step bench built in $(( $(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

run_one() {
  local test=$1
  local start
  start=$(date +%s.%N)
  (cd "$dut_dir" && timeout "$run_timeout" "$build_dir/obj/atc_tb" "+test=$test" "+seed=$seed" \
     "+period_ns=$period_ns") > "$build_dir/$test.log" 2>&1
  echo $? > "$build_dir/$test.status"
  echo "$(date +%s.%N) - $start" | bc > "$build_dir/$test.seconds"
}
export -f run_one
export build_dir dut_dir seed period_ns run_timeout

for test in $tests; do
  rm -f "$build_dir/$test.log" "$build_dir/$test.status" "$build_dir/$test.seconds"
done
printf '%s\n' $tests | xargs -P "$jobs" -I {} bash -c 'run_one {}'

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

# A run passes on exit 0 with BENCH PASS, no mismatch, a summary that compared
# at least one cycle, and every bench flip repeated in the reference.
failed=0
printf '%-14s %-6s %8s %9s %6s %11s %6s  %s\n' "test" "result" "seconds" "cycles" "ports" "mismatches" "flips" "verdict"
for test in $tests; do
  log="$build_dir/$test.log"
  status=$(cat "$build_dir/$test.status" 2>/dev/null || echo none)
  seconds=$(cat "$build_dir/$test.seconds" 2>/dev/null || echo 0)
  summary=$(grep -m 1 '^LOCKSTEP SUMMARY' "$log" 2>/dev/null)
  flips=$(grep -m 1 '^LOCKSTEP FLIPS' "$log" 2>/dev/null)
  cycles=$(echo "$summary" | awk '{print $4}')
  ports=$(echo "$summary" | awk '{print $6}')
  mismatches=$(echo "$summary" | awk '{print $10}')
  asked=$(echo "$flips" | awk '{print $4}')
  repeated=$(echo "$flips" | awk '{print $6}')
  verdict="lock-step equal"
  if grep -q '^LOCKSTEP FAIL' "$log"; then
    verdict=$(grep -m 1 '^LOCKSTEP FAIL' "$log")
  elif [ "$status" = "124" ]; then
    verdict="time-out after $run_timeout s"
  elif [ -z "$summary" ] || [ -z "$flips" ]; then
    verdict="no lock-step summary, a crash or build fault (exit $status), see $log"
  elif [ "$mismatches" != "0" ]; then
    verdict="$mismatches mismatches"
  elif [ "$cycles" -le 0 ]; then
    verdict="no cycle compared"
  elif [ "$asked" != "$repeated" ]; then
    verdict="$asked bench flips, $repeated repeated in revision 2"
  elif grep -q "BENCH FAIL" "$log"; then
    verdict=$(grep -m 1 "BENCH FAIL" "$log")
  elif [ "$status" != "0" ] || ! grep -qx "BENCH PASS" "$log"; then
    verdict="exit $status without BENCH PASS, see $log"
  fi
  if [ "$verdict" = "lock-step equal" ]; then
    result=pass
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-14s %-6s %8.2f %9s %6s %11s %6s  %s\n' "$test" "$result" "$seconds" "${cycles:--}" "${ports:--}" \
    "${mismatches:--}" "${asked:--}" "$verdict"
done

if [ $failed -ne 0 ]; then
  echo "$failed lock-step run(s) failed; logs in $build_dir"
  exit 1
fi
echo "every run in lock-step with revision 2"
