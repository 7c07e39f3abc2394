#!/usr/bin/env bash
# ============================================================================
# simulate.sh : Four-state simulator run of a file list
# ============================================================================

# usage: tools/simulate.sh TOP FILE_LIST [PLUSARG ...]
# Exits 1 on an $error, a failed assertion or a build fault. Cell models run
# without their specify blocks, whose delays are all zero in the kit.

set -euo pipefail

top=$1
file_list=$2
shift 2

exec poppy sim -f "$file_list" --top "$top" --timescale 1ns/1ps -nospecify \
  --seed 1 --threads "${THREADS:-4}" "$@"
