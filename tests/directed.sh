#!/usr/bin/env bash
# ============================================================================
# directed.sh : Directed port tests on one source tree
# ============================================================================

# usage: tests/directed.sh SOURCE_DIR OUTPUT_DIR [TEST ...]
# Environment: THREADS (4), RUN_TIMEOUT in seconds (300)

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
tests_dir=$root/tests/directed
run_timeout=${RUN_TIMEOUT:-300}
export THREADS=${THREADS:-4}

if [ $# -lt 2 ]; then
  echo "usage: tests/directed.sh SOURCE_DIR OUTPUT_DIR [TEST ...]" >&2
  exit 2
fi
source_dir=$(cd "$1" 2>/dev/null && pwd) || { echo "FAIL directed: no source tree at $1"; exit 1; }
output=$2
shift 2
mkdir -p "$output"
output=$(cd "$output" && pwd)

tests=${*:-$(cd "$tests_dir" && ls *_tb.sv 2>/dev/null | sed 's/_tb\.sv$//')}
if [ -z "$tests" ]; then
  echo "FAIL directed: no tests in $tests_dir"
  exit 1
fi

simulate=$source_dir/tools/simulate.sh
[ -x "$simulate" ] || simulate=$root/tools/simulate.sh

# file list
# The design files come from the tree's own description. The macro and
# clock gate models are not listed there, so they are added as the
# four-state check adds them.
list=$output/design.f
if ! python3 - "$source_dir" > "$list" <<'EOF'
import json, os, sys
source = sys.argv[1]
design = json.load(open(os.path.join(source, "design.json")))
for folder in design.get("inc", []):
    print("+incdir+" + os.path.join(source, folder))
for name in design["files"]:
    print(os.path.join(source, name))
EOF
then
  echo "FAIL directed: cannot read $source_dir/design.json"
  exit 1
fi
for file in "$source_dir"/rtl/models/*.sv "$source_dir"/tb/models/*.sv "$source_dir"/tb/atc_ref_pkg.sv; do
  echo "$file" >> "$list"
done
while read -r file; do
  case $file in
    +incdir+*) ;;
    *) [ -f "$file" ] || { echo "FAIL directed: missing source file $file"; exit 1; } ;;
  esac
done < "$list"

# runs
failed=0
for test in $tests; do
  bench=$tests_dir/${test}_tb.sv
  log=$output/$test.log
  if [ ! -f "$bench" ]; then
    echo "FAIL $test: no testbench $bench"
    failed=$((failed + 1))
    continue
  fi
  {
    echo "+incdir+$root/tests"
    echo "+incdir+$tests_dir"
    cat "$list"
    echo "$bench"
  } > "$output/$test.f"

  status=0
  timeout "$run_timeout" "$simulate" "${test}_tb" "$output/$test.f" > "$log" 2>&1 || status=$?

  if [ $status -eq 0 ] && grep -qx "DIRECTED PASS $test" "$log" && ! grep -q "DIRECTED FAIL" "$log"; then
    echo "PASS $test"
    continue
  fi
  failed=$((failed + 1))
  if [ $status -eq 124 ]; then
    reason="time-out after $run_timeout s"
  elif grep -q "^DIRECTED FAIL" "$log"; then
    reason=$(grep -m 1 "^DIRECTED FAIL" "$log" | sed "s/^DIRECTED FAIL $test: //")
  elif ! grep -q "^case \|^MEASURE" "$log"; then
    reason="no test output, a build fault or crash (exit $status)"
  else
    reason="exit $status without a verdict"
  fi
  echo "FAIL $test: $reason (log $log)"
done

[ $failed -eq 0 ]
