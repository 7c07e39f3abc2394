#!/usr/bin/env bash
# ============================================================================
# clock_tree.sh : Clock tree report of a layout
# ============================================================================

# usage: tests/clock_tree.sh OUTPUT_DIR DEF
# Environment: FUNC_SDC, the functional constraints (constraints/atc_func.sdc)

set -euo pipefail

output=$1
layout=$2
mkdir -p "$output"
start=$(date +%s)

status=0
DEF="$layout" SDC="${FUNC_SDC:-constraints/atc_func.sdc}" REPORT="$output/clock_tree.txt" \
  ${OPENROAD:-openroad -no_splash -exit} tests/clock_report.tcl > "$output/clock_tree.log" 2>&1 || status=$?
sed -n '/^Clock tree of/,$p; /^FAIL clock: no database/p' "$output/clock_tree.log" | grep -v '^\[' || true
echo "clock: $layout, $(( $(date +%s) - start )) s, log $output/clock_tree.log"
if [ "$status" -eq 0 ] && ! grep -q '^PASS clock' "$output/clock_tree.txt"; then
  echo "FAIL clock: the run ended without a verdict"
  exit 1
fi
exit "$status"
