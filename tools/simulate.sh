#!/usr/bin/env bash
# ============================================================================
# simulate.sh: run the simulator on a file list
# ============================================================================
#
# tools/simulate.sh FILES TOP [--random-start SEED MODULE] [--no-specify]
#                   [--threads N] [--seed N] [+plusarg ...]

set -euo pipefail

files=$1
top=$2
shift 2

options=(--timescale 1ns/1ps)
plusargs=()
while [ $# -gt 0 ]; do
  case $1 in
    --random-start)
      options+=("--two-state=random:$2" --two-state-module "$3" --two-state-no-assert)
      shift 3
      ;;
    --no-specify)
      options+=(-nospecify)
      shift
      ;;
    --threads|--seed)
      options+=("$1" "$2")
      shift 2
      ;;
    *)
      plusargs+=("$1")
      shift
      ;;
  esac
done

if ! command -v poppy >/dev/null; then
  echo "simulate: the simulator is not on the path"
  exit 127
fi

# The note on two-state starts is the simulator's own and says nothing of
# the design, so it is left out of the log that the checks parse.
set +e
poppy sim -f "$files" --top "$top" "${options[@]}" "${plusargs[@]}" 2>&1 \
  | { grep -v '^poppy: note: --two-state is a trial in this release$' || true; }
status=${PIPESTATUS[0]}
exit "$status"
