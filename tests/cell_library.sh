#!/usr/bin/env bash
# ============================================================================
# cell_library.sh : Run-time copy of the kit's cell models
# ============================================================================

# usage: tests/cell_library.sh OUTPUT.v
#
# The kit models the RVT cells only. The LVT and SLVT cells have the same
# functions, so their modules are copies under the other suffixes. The shared
# primitives are kept once. Flip-flop and latch outputs get 10 ps of delay:
# without it, a register behind a clock gate or a clock buffer would take
# the new value of a register on the ungated clock in a zero-delay run.

set -euo pipefail

output=$1
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
sources=(
  "$models"/asap7sc7p5t_SEQ_RVT_TT_*.v
  "$models"/asap7sc7p5t_INVBUF_RVT_TT_*.v
  "$models"/asap7sc7p5t_SIMPLE_RVT_TT_*.v
  "$models"/asap7sc7p5t_AO_RVT_TT_*.v
  "$models"/asap7sc7p5t_OA_RVT_TT_*.v
  "$models"/empty.v
)
for source in "${sources[@]}"; do
  [ -f "$source" ] || { echo "cell_library: missing $source" >&2; exit 1; }
done

mkdir -p "$(dirname "$output")"
cells=$(mktemp)
trap 'rm -f "$cells"' EXIT

# primitives once, modules of every file
awk -v cells="$cells" '
  /^primitive / {
    name = $2; sub(/\(.*/, "", name)
    in_primitive = 1
    keep = !(name in seen)
    seen[name] = 1
  }
  in_primitive {
    if (keep) print
    if (/^endprimitive/) in_primitive = 0
    next
  }
  { print > cells }
' "${sources[@]}" > "$output"

# sequential outputs delayed
sed -i -E 's/^(\s*)buf \((QN?),/\1buf #(0.01) (\2,/' "$cells"

for vt in R L SL; do
  sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt}/g" "$cells" >> "$output"
done

echo "cell_library: $(grep -c '^module ' "$output") cell modules in $output"
