#!/usr/bin/env bash
# ============================================================================
# fourstate.sh : Four-state reset run of the RTL or a netlist
# ============================================================================

# usage: tests/fourstate.sh OUTPUT_DIR rtl [RTL_EDIT.sed]
#        tests/fourstate.sh OUTPUT_DIR NETLIST.v
# Environment: DESIGN_JSON (design.json), whose files are the RTL

set -euo pipefail

output=$1
design=$2
edit=${3:-}
mkdir -p "$output"
list=$output/files.f

# file list
{
  echo "+incdir+tests"
  if [ "$design" = rtl ]; then
    rtl_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN_JSON:-design.json}")
    changed=0
    for file in $rtl_files rtl/models/*.sv tb/models/icg_cell.sv; do
      if [ -n "$edit" ]; then
        mkdir -p "$output/$(dirname "$file")"
        sed -f "$edit" "$file" > "$output/$file"
        cmp -s "$file" "$output/$file" || changed=$((changed + 1))
        echo "$output/$file"
      else
        echo "$file"
      fi
    done
    if [ -n "$edit" ] && [ "$changed" -eq 0 ]; then
      echo "fourstate: $edit changes no RTL file" >&2
      exit 2
    fi
  else
    if [ ! -s "$design" ]; then
      echo "FAIL fourstate: no netlist at $design" >&2
      exit 1
    fi
    tests/cell_library.sh "$output/asap7_cells.v" >&2
    echo "$output/asap7_cells.v"
    ls rtl/models/*.sv
    echo "$design"
  fi
  echo tests/fourstate_tb.sv
} > "$list"

# run
start=$(date +%s)
status=0
tools/simulate.sh fourstate_tb "$list" > "$output/sim.log" 2>&1 || status=$?
grep -E '^fourstate:|FOURSTATE' "$output/sim.log" || true
echo "fourstate: $design, $(( $(date +%s) - start )) s, log $output/sim.log"
if [ "$status" -eq 0 ] && ! grep -q '^FOURSTATE PASS' "$output/sim.log"; then
  echo "FAIL fourstate: the run ended without a verdict"
  exit 1
fi
exit "$status"
