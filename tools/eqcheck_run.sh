#!/usr/bin/env bash
# ============================================================================
# eqcheck_run.sh : Equivalence job of a netlist against the RTL
# ============================================================================
#
# tools/eqcheck_run.sh NETLIST WORK_DIR DESIGN_JSON THREADS [STAGES_DIR]
#
# EQUIV_GOLDEN_X (free or dont_care, default free) says what an x of the RTL
# stands for: free holds the netlist to every value of it, dont_care lets the
# netlist take any one value there. tools.mk sets it for each level.
set -euo pipefail

netlist=$1
work=$2
design_json=$3
threads=$4
stages=${5:-}
golden_x=${EQUIV_GOLDEN_X:-free}
case "$golden_x" in
  free|dont_care) ;;
  *) echo "eqcheck_run.sh: EQUIV_GOLDEN_X is '$golden_x', not free or dont_care" >&2; exit 2 ;;
esac

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design_json")
mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json")

# slow-corner views of every flavour, SRAM views last
libs=()
for vt in LVT RVT SLVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    libs+=("$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)")
  done
done
for sram in fakeram7_128x64 fakeram_256x128 fakeram_256x64; do
  libs+=("$platform/lib/NLDM/$sram.lib")
done

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level down.
mkdir -p "$work/in"
work=$(realpath "$work")
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done

# reference
# The scan outputs come from the stitched chains, which the RTL lacks, so they
# are taken off both sides; scan_en is held at 0 below.
gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out -o "$work/in/ref.v" \
  --findings "$work/in/findings.txt" "${files[@]}" > "$work/ref.log" 2>&1
python3 - "$netlist" "$work/in/net.v" "$top" <<'PY'
import re, sys
source, target, top = sys.argv[1:4]
text = open(source).read()
start = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text)
if not start:
    sys.exit(f"no module {top} in {source}")
header_end = text.index(");", start.end())
header = text[start.end():header_end]
ports = [port.strip() for port in header.split(",")]
kept = [port for port in ports if not re.fullmatch(r"\\?scan_out(\[\d+\])?\s*", port)]
body_end = text.index("endmodule", header_end)
body = text[header_end:body_end]
body, count = re.subn(r"\boutput(\s*\[\d+:\d+\])?\s+scan_out\s*;", r"wire\1 scan_out;", body)
if count != 1 or len(kept) == len(ports):
    sys.exit(f"scan_out not found as one output port of {top}")
open(target, "w").write(text[:start.end()] + ", ".join(kept) + body + text[body_end:])
PY
hints=""
if [[ -n "$stages" ]]; then
  rm -rf "$work/in/stages"
  cp -r "$stages" "$work/in/stages"
  hints="hints: ['in/stages']"
fi

liberty=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk_core', 'clk_csr']
control_rule: off
constants: {scan_en: 0}
threads: $threads
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
$hints
JOB

cd "$work"
eqcheck --config job.yaml
