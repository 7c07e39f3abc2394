#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : Shift simulation through every scan chain
# ============================================================================

# usage: tests/scan_shift.sh OUTPUT_DIR NETLIST.v [CHAINS]

set -euo pipefail

output=$1
netlist=$2
chains=${3:-16}
mkdir -p "$output"

if [ ! -s "$netlist" ]; then
  echo "FAIL scan: no scan-stitched netlist at $netlist"
  exit 1
fi
start=$(date +%s)

# chain lengths and inversions from the netlist
trace_status=0
python3 tests/scan_chains.py trace "$netlist" "$chains" "$output/scan_chains.svh" \
  | tee "$output/trace.txt" || trace_status=$?
if ! grep -q ' traced$' "$output/trace.txt"; then
  echo "FAIL scan: no chain of $netlist is stitched from scan_in to scan_out"
  exit 1
fi

# file list
tests/cell_library.sh "$output/asap7_cells.v"
{
  echo "+incdir+$output"
  echo "+incdir+tests"
  echo "$output/asap7_cells.v"
  ls rtl/models/*.sv
  echo "$netlist"
  echo tests/scan_shift_tb.sv
} > "$output/files.f"

# shift
status=0
tools/simulate.sh scan_shift_tb "$output/files.f" > "$output/sim.log" 2>&1 || status=$?
grep -E '^scan:|SCAN' "$output/sim.log" || true
echo "scan: $netlist, $(( $(date +%s) - start )) s, log $output/sim.log"
if [ "$status" -eq 0 ] && ! grep -q '^SCAN PASS' "$output/sim.log"; then
  echo "FAIL scan: the run ended without a verdict"
  exit 1
fi
if [ "$status" -eq 0 ] && [ "$trace_status" -ne 0 ]; then
  exit "$trace_status"
fi
exit "$status"
