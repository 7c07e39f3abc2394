#!/usr/bin/env bash
# ============================================================================
# ci.sh : Landing checks, one line per step and a closing count
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

BUILD="${BUILD:-build}"
LOGS="$BUILD/ci"
mkdir -p "$LOGS"

passed=0
failed=0
failed_steps=()

# run one step, keep its log, print its verdict
step() {
  local name="$1"
  shift
  local start=$SECONDS
  if "$@" >"$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
    tail -n 25 "$LOGS/$name.log" | sed 's/^/      /'
  fi
}


# ----------------------------------------------------------------------------
# Derivative atc4p, revision 2 and the benches, beside the rest
# ----------------------------------------------------------------------------

# Its steps, then those of revision 2 (lock, design and bench on the patched
# copy, both simulators) and the benches of atc, run in a second shell while
# the steps below run, and report at the end, so that the landing keeps to
# its time.
derivative() {
  step atc4p-function bash -c "make atc4p-src && signoff run signoff/atc4p.toml --only lock,design,bench -D atc4p=$BUILD/atc4p --out $BUILD/signoff/ci-atc4p"
  step atc4p-bench make atc4p-bench BENCH_RUNS=parity
  step atc4p-bench-sim make atc4p-bench-sim
  step atc4p-early make atc4p-early
  step eco-function bash -c "make eco-src && signoff run signoff/atc_eco1.toml --only lock,design,bench -D eco=$BUILD/eco1 --out $BUILD/signoff/ci-eco1"
  step eco-bench make eco-bench BENCH_RUNS=parity
  step eco-bench-sim make eco-bench-sim

  # The sign-off's bench group runs every run of its bench in Verilator, so
  # only the parity run, which reaches inside the design and is not among
  # them, runs in Verilator here. Every run goes through the simulator.
  step bench make bench BENCH_RUNS=parity
  step bench-sim make bench-sim
  echo "$passed $failed ${failed_steps[*]:-}" > "$LOGS/atc4p.count"
}
derivative > "$LOGS/atc4p.out" 2>&1 &
derivative_pid=$!

# ----------------------------------------------------------------------------
# Function: lock, design, bench, coverage and mutants
# ----------------------------------------------------------------------------

step function signoff run signoff/atc.toml --only lock,design,bench,coverage,mutants --out "$BUILD/signoff/ci-function"

# ----------------------------------------------------------------------------
# Layout through placement, floorplan targets, equivalence
# ----------------------------------------------------------------------------

step flow make flow-ci
step floorplan-cases make check-floorplan-cases

# ----------------------------------------------------------------------------
# Early sign-off on the placed layout
# ----------------------------------------------------------------------------

step early make ci-early

# ----------------------------------------------------------------------------
# Results of the derivative and revision 2
# ----------------------------------------------------------------------------

wait "$derivative_pid"
cat "$LOGS/atc4p.out"
if [ -s "$LOGS/atc4p.count" ]; then
  read -r more_passed more_failed more_steps < "$LOGS/atc4p.count"
  passed=$((passed + more_passed))
  failed=$((failed + more_failed))
else
  echo "FAIL  atc4p  (its steps left no count)"
  failed=$((failed + 1))
fi

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
