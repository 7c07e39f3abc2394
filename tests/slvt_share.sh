#!/usr/bin/env bash
# ============================================================================
# slvt_share.sh : SLVT share of the standard cells
# ============================================================================

# usage: tests/slvt_share.sh DEF_OR_NETLIST LIMIT_PERCENT
# Counts logic cells by threshold voltage. Taps, fillers and decaps carry no
# logic and are left out, as are the SRAM macros.

set -euo pipefail

design=${1:?design file}
limit=${2:?limit in percent}

if [ ! -s "$design" ]; then
  echo "FAIL slvt: no design file at $design"
  exit 1
fi

awk -v design="$design" -v limit="$limit" '
  function count(master) {
    if (master !~ /_ASAP7_75t_(R|L|SL)$/) return
    if (master ~ /^(TAPCELL|FILLER|DECAP)/) return
    cells++
    if (master ~ /_SL$/)     slvt++
    else if (master ~ /_L$/) lvt++
    else                     rvt++
  }

  # DEF components
  /^COMPONENTS /     { in_components = 1; next }
  /^END COMPONENTS/  { in_components = 0; next }
  in_components && $1 == "-" { count($3); next }

  # netlist instances
  /^[ \t]+[A-Za-z0-9_]+_ASAP7_75t_(R|L|SL)[ \t]+/ { count($1) }

  END {
    if (cells == 0) {
      printf "FAIL slvt: no standard cells found in %s\n", design
      exit 1
    }
    share = 100.0 * slvt / cells
    printf "slvt: %s\n", design
    printf "slvt: %7d cells  %7d LVT  %7d RVT  %7d SLVT\n", cells, lvt, rvt, slvt
    status = share <= limit ? "PASS" : "FAIL"
    printf "%s slvt: SLVT share %.2f%%, limit %.0f%%\n", status, share, limit
    exit status == "PASS" ? 0 : 1
  }
' "$design"
