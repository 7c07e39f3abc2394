#!/bin/sh
# ============================================================================
# run_model.sh : check one Murphi model, whole or with one rule removed
# ============================================================================
#
# Usage: run_model.sh MODEL.m BUILD_DIR WALKER [RULE]
# WALKER is atc (the released walker) or atc4p (linger registers). With no
# RULE the model must pass. With RULE set false it must report an error
# within the time limit. Exit status 0 when the outcome is the expected one,
# 1 otherwise (a run that cannot compile or runs out of time counts as 1).

set -u

model=$1
build=$2
walker=$3
rule=${4:-}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run_model.sh: $tool not found (the verifier generator is the Debian package rumur)"
    exit 1
  fi
done

name=$(basename "$model" .m)
case $walker in
  atc)   selector=false ;;
  atc4p) selector=true ;;
  *)     echo "run_model.sh: walker must be atc or atc4p, not '$walker'"; exit 1 ;;
esac
if [ -n "$rule" ]; then
  run=${name}_${walker}_no_${rule}
  label="$walker no $rule"
else
  run=${name}_${walker}
  label="$walker all rules"
fi
mkdir -p "$build"
log=$build/$run.log

# walker selected, rule switched off
sed "s/^\(  ATC4P_WALKER *\): [a-z]*;/\1: $selector;/" "$model" > "$build/$run.m"
if [ "$walker" = atc4p ] && ! grep -q "^  ATC4P_WALKER *: true;" "$build/$run.m"; then
  printf '%-14s %-30s FAIL  model has no ATC4P_WALKER switch\n' "$name" "$label"
  exit 1
fi
if [ -n "$rule" ]; then
  sed -i "s/^\(  $rule *\): true;/\1: false;/" "$build/$run.m"
  if ! grep -q "^  $rule *: false;" "$build/$run.m"; then
    printf '%-14s %-30s FAIL  no switch of that name\n' "$name" "$label"
    exit 1
  fi
fi

# verifier
if ! rumur --threads "$threads" --deadlock-detection stuttering \
       --output "$build/$run.c" "$build/$run.m" > "$build/$run.gen.log" 2>&1; then
  printf '%-14s %-30s FAIL  model does not translate, see %s\n' "$name" "$label" "$build/$run.gen.log"
  exit 1
fi
if ! cc -std=c11 -O2 -mcx16 -o "$build/$run" "$build/$run.c" -lpthread 2> "$build/$run.cc.log"; then
  printf '%-14s %-30s FAIL  verifier does not compile, see %s\n' "$name" "$label" "$build/$run.cc.log"
  exit 1
fi

# check
start=$(date +%s)
timeout "$limit" "$build/$run" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log" | tail -1)
message=$(sed -n '/error trace for the error:/{n;n;p;q}' "$log" | sed 's/^[[:space:]]*//')

if [ $status -eq 124 ]; then
  printf '%-14s %-30s FAIL  no result within %d s\n' "$name" "$label" "$limit"
  exit 1
fi
if [ -z "$rule" ]; then
  if [ $status -eq 0 ] && grep -q "No error found" "$log"; then
    printf '%-14s %-30s pass  %10s states %5d s\n' "$name" "$label" "$states" "$seconds"
    exit 0
  fi
  printf '%-14s %-30s FAIL  %s (%s)\n' "$name" "$label" "${message:-no verdict}" "$log"
  exit 1
fi
if [ $status -ne 0 ] && grep -q "error(s) found" "$log"; then
  printf '%-14s %-30s fails %10s states %5d s  %s\n' "$name" "$label" "$states" "$seconds" "$message"
  exit 0
fi
printf '%-14s %-30s FAIL  no error found with the rule removed (%s)\n' "$name" "$label" "$log"
exit 1
