#!/usr/bin/env bash
# ============================================================================
# peak_memory.sh : Run a command and record its peak memory
# ============================================================================

# usage: tests/peak_memory.sh REPORT COMMAND [ARG ...]
#
# Every 5 s the resident set of the command and of every process below it is
# summed, also of those that start a session of their own, so shared pages
# count once for each process and the figure is an upper bound. REPORT gets the peak, the wall time
# and the exit status; the command's own status is returned.

set -u

if [ $# -lt 2 ]; then
  echo "usage: tests/peak_memory.sh REPORT COMMAND [ARG ...]" >&2
  exit 2
fi
report=$1
shift

start=$(date +%s)
"$@" &
group=$!

peak_kib=0
samples=0
while kill -0 "$group" 2>/dev/null; do
  total=$(ps -e -o pid=,ppid=,rss= | awk -v root="$group" '
    { parent[$1] = $2; rss[$1] = $3 }
    END {
      for (pid in parent) {
        for (p = pid; p != "" && p != 0 && p != 1; p = parent[p]) {
          if (p == root) { sum += rss[pid]; break }
        }
      }
      print sum + 0
    }')
  if [ "$total" -gt "$peak_kib" ]; then
    peak_kib=$total
  fi
  samples=$((samples + 1))
  sleep 5
done
wait "$group"
status=$?
seconds=$(( $(date +%s) - start ))

if [ "$samples" -eq 0 ] || [ "$peak_kib" -eq 0 ]; then
  summary="peak memory: not measured (the command ended before the first sample)"
else
  summary=$(awk -v kib="$peak_kib" -v s="$seconds" -v n="$samples" -v rc="$status" \
    'BEGIN { printf "peak memory: %.1f GiB summed resident, %d samples, %d min wall, exit %d", kib / 1048576, n, s / 60, rc }')
fi
mkdir -p "$(dirname "$report")"
{ echo "command: $*"; echo "$summary"; } > "$report"
echo "$summary"
exit "$status"
