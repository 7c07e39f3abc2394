# ============================================================================
# unit_cells.awk : Cell count of each unit instance in a flat netlist
# ============================================================================

# Cell lines read "  MASTER NAME (", with the unit path at the front of NAME.
/^  [A-Za-z0-9_]+ +[^ ]+ *\($/ {
  name = $2
  sub(/^\\/, "", name)
  unit = "atc (top)"
  if (match(name, /^(g_[a-z_]+\[[0-9]+\]\.)?u_[a-z_]+/)) {
    unit = substr(name, RSTART, RLENGTH)
  }
  count[unit]++
  total++
}

END {
  printf "%-32s %8s\n", "unit", "cells"
  for (unit in count) {
    printf "%-32s %8d\n", unit, count[unit] | "sort"
  }
  close("sort")
  printf "%-32s %8d\n", "total", total
}
