#!/usr/bin/env bash
# The hand-off check must refuse a standalone SDC whose aged cell derate was lost
# Usage: handoff_negative.sh SDC_DIR ODB SPEF
set -euo pipefail

damaged=build/handoff/negative
rm -rf "$damaged"
mkdir -p "$damaged"
for corner in slow fast; do
  source_sdc=$1/pea_tile_func_aged_$corner.sdc
  grep -q "^set_timing_derate -cell_delay -late 1.0920$" "$source_sdc" || { echo "handoff negative: no aged derate in $source_sdc"; exit 1; }
  sed 's/^set_timing_derate -cell_delay -late 1.0920$/set_timing_derate -cell_delay -late 1.0500/' "$source_sdc" \
    > "$damaged/pea_tile_func_aged_$corner.sdc"
done

log=$damaged/check.log
if HANDOFF_LOGS=$damaged/logs bash scripts/handoff_check.sh "$damaged" "$2" "$3" func_aged > "$log" 2>&1; then
  cat "$log"
  echo "handoff negative: the check passed a standalone SDC without the aging derate"
  exit 1
fi
grep -q "differ" "$log" && grep -q "handoff check FAILED" "$log" || { cat "$log"; echo "handoff negative: the check failed for another reason"; exit 1; }
cat "$log"
echo "handoff negative: refused"
