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
# Patched copies
# ----------------------------------------------------------------------------

# Made once here, because the shells below would otherwise make the copy of
# revision 2 at the same time.
step sources make eco-src atc4p-src atc1g25-src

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
# Speed grade atc1g25 and the early sign-off of revision 2, beside the rest
# ----------------------------------------------------------------------------

# The directed port tests on the sources of all four levels, the speed
# grade's lock, design and bench on its copy, its runs in the simulator, the
# lock-step run against revision 2 on every run's stimulus (the parity run's
# included) and its early sign-off, then the early sign-off of revision 2's
# synthesized netlist. A third shell, reported at the end like the second.
speed_grade() {
  step directed make directed directed-cases eco1-directed atc4p-directed atc1g25-directed
  step atc1g25-function bash -c "make atc1g25-src && signoff run signoff/atc1g25.toml --only lock,design,bench -D atc1g25=$BUILD/atc1g25 -D atc=$BUILD/atc --out $BUILD/signoff/ci-atc1g25"
  step atc1g25-bench-sim make atc1g25-bench-sim
  step atc1g25-lockstep make atc1g25-lockstep
  step atc1g25-early make atc1g25-early
  step eco1-early make eco1-early
  echo "$passed $failed ${failed_steps[*]:-}" > "$LOGS/atc1g25.count"
}
speed_grade > "$LOGS/atc1g25.out" 2>&1 &
speed_grade_pid=$!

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

wait "$speed_grade_pid"
cat "$LOGS/atc1g25.out"
if [ -s "$LOGS/atc1g25.count" ]; then
  read -r more_passed more_failed more_steps < "$LOGS/atc1g25.count"
  passed=$((passed + more_passed))
  failed=$((failed + more_failed))
else
  echo "FAIL  atc1g25  (its steps left no count)"
  failed=$((failed + 1))
fi

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
