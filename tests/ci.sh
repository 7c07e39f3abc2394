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
# Function: lock, design, bench, coverage and mutants
# ----------------------------------------------------------------------------

step function signoff run signoff/atc.toml --only lock,design,bench,coverage,mutants --out "$BUILD/signoff/ci-function"

# every testbench run in both simulators, the parity run included
step bench make bench
step bench-sim make bench-sim

# ----------------------------------------------------------------------------
# Revision 2: lock, design and bench on the patched copy, both simulators
# ----------------------------------------------------------------------------

step eco-function bash -c "make eco-src && signoff run signoff/atc_eco1.toml --only lock,design,bench -D eco=$BUILD/eco1 --out $BUILD/signoff/ci-eco1"
step eco-bench make eco-bench
step eco-bench-sim make eco-bench-sim

# ----------------------------------------------------------------------------
# Layout through placement, floorplan targets, equivalence
# ----------------------------------------------------------------------------

step flow make flow-ci
step floorplan-cases make check-floorplan-cases

# ----------------------------------------------------------------------------
# Early sign-off on the placed layout
# ----------------------------------------------------------------------------

step early make ci-early

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
