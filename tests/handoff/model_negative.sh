#!/usr/bin/env bash
# Negative test of the model check: a copy of a model with every setup constraint 10 ps late must be refused.
set -euo pipefail
cd "$(dirname "$0")/../.."

model=$1
work=$2
shift 2
mkdir -p "$work"
tclsh tests/handoff/shift_model.tcl "$model" "$work/shifted.lib" 10

# The block side is already in $work, and the rest of the command line runs the model side.
if SIDE=model MODEL="$work/shifted.lib" WORK="$work" "$@" > "$work/negative.log" 2>&1; then
  echo "model check negative: the shifted model was accepted"
  exit 1
fi
if ! grep -q "over .* ps" "$work/negative.log"; then
  echo "model check negative: refused for another reason:"
  tail -3 "$work/negative.log"
  exit 1
fi
echo "model check negative: refused ($(grep -m1 -o 'model check .*, see' "$work/negative.log" | sed 's/, see$//'))"
