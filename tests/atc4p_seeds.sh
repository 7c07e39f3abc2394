#!/usr/bin/env bash
# ============================================================================
# atc4p_seeds.sh : Workload run over seeds with walker statistics
# ============================================================================
#
# Usage: tests/atc4p_seeds.sh [SEED ...]   (default: 1 to 8), from the
#        derivative's source copy
# Environment: BUILD_DIR (build/seeds), THREADS (4), PERIOD_NS (0.8889),
#              GOAL (3.0), RUN_TIMEOUT in seconds (600)

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build_dir=${BUILD_DIR:-build/seeds}
period_ns=${PERIOD_NS:-0.8889}
goal=${GOAL:-3.0}
run_timeout=${RUN_TIMEOUT:-600}
seeds=${*:-1 2 3 4 5 6 7 8}
export THREADS=${THREADS:-4}
mkdir -p "$build_dir"

# The monitor is bound to the walker's linger registers where the walker has
# them, so the bind is written here from the sources.
bind_file="$build_dir/walk_monitor_bind.sv"
if grep -q "linger_valid_q" rtl/atc_walker.sv; then
  lingers=$(sed -n 's/.*parameter int NUM_LINGERS *= *\([0-9]*\);.*/\1/p' rtl/atc_pkg.sv)
  linger_port="linger_valid_q"
else
  lingers=0
  linger_port="1'b0"
fi
if [ -z "$lingers" ]; then
  echo "NUM_LINGERS not found in rtl/atc_pkg.sv"
  exit 1
fi
cat > "$bind_file" <<EOF
bind atc_walker atc4p_walk_monitor #(.WALKS(atc_pkg::NUM_WALKS), .LINGERS($lingers)) u_walk_monitor (
  .clk          (clk),
  .walk_free    (walk_free),
  .linger_valid ($linger_port)
);
EOF

file_list="$build_dir/seeds.f"
{
  cat tb/atc_tb.f
  echo "tb/atc4p_walk_monitor.sv"
  echo "$bind_file"
} > "$file_list"

# runs
failed=0
low=0
rows=()
for seed in $seeds; do
  log="$build_dir/workload_seed$seed.log"
  timeout "$run_timeout" tools/simulate.sh atc_tb "$file_list" "+test=workload" "+seed=$seed" "+period_ns=$period_ns" \
    > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] || ! grep -qx "BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
    failed=$((failed + 1))
    rows+=("$(printf '%-5s %s' "$seed" "run failed (exit $status), see $log")")
    continue
  fi

  rate=$(sed -n 's/^FIGURE sustained_lookups_per_cycle \([0-9.]*\)$/\1/p' "$log")
  hit_rate=$(sed -n 's/^workload hit_rate \([0-9.]*\)$/\1/p' "$log")
  walks=$(sed -n 's/^monitor walks_busy_mean \([0-9.]*\) max \([0-9]*\) of .*/\1 \2/p' "$log")
  if grep -q "^monitor linger_busy none" "$log"; then
    lingers_text="none none"
  else
    lingers_text=$(sed -n 's/^monitor linger_busy_mean \([0-9.]*\) max \([0-9]*\) of .*/\1 \2/p' "$log")
  fi
  credits=$(sed -n 's/^monitor credits_held_mean \([0-9.]*\) .*/\1/p' "$log")
  dry=$(sed -n 's/^monitor out_of_credit_share \([0-9.]*\) .*/\1/p' "$log")
  if [ -z "$rate" ] || [ -z "$hit_rate" ] || [ -z "$walks" ] || [ -z "$lingers_text" ] || [ -z "$credits" ] || [ -z "$dry" ]; then
    failed=$((failed + 1))
    rows+=("$(printf '%-5s %s' "$seed" "figures missing from $log")")
    continue
  fi

  read -r walks_mean walks_max <<< "$walks"
  read -r lingers_mean lingers_max <<< "$lingers_text"
  mark=""
  if awk -v r="$rate" -v g="$goal" 'BEGIN { exit !(r < g) }'; then
    low=$((low + 1))
    mark="  below $goal"
  fi
  rows+=("$(printf '%-5s %8s %8s %6s %4s %7s %4s %8s %8s%s' "$seed" "$rate" "$hit_rate" "$walks_mean" "$walks_max" \
            "$lingers_mean" "$lingers_max" "$credits" "$dry" "$mark")")
done

# table
printf '%-5s %8s %8s %11s %12s %8s %8s\n' "seed" "lookups" "hit" "walks busy" "lingers busy" "credits" "out of"
printf '%-5s %8s %8s %6s %4s %7s %4s %8s %8s\n' "" "a cycle" "rate" "mean" "max" "mean" "max" "held" "credit"
for row in "${rows[@]}"; do
  echo "$row"
done

if [ $failed -ne 0 ] || [ $low -ne 0 ]; then
  echo "$failed run(s) failed, $low seed(s) below $goal lookups a cycle; logs in $build_dir"
  exit 1
fi
echo "every seed at $goal lookups a cycle or more"
