#!/usr/bin/env bash
# Negative test of the whole-die DRC (scripts/drc_full.py): it must refuse a layout with a rule
# broken beyond a stock block's, and a missing sign-off record run.
set -euo pipefail
cd "$(dirname "$0")/../.."

gds=${GDS:-build/flow/final.gds}
stock=${STOCK:-build/signoff/pea_tile}
python=${KLAYOUT_PYTHON:-${PYTHON_EXE:-python3}}
work=build/drc_full_negative
mkdir -p "$work"
failures=0

source tests/backend/expect_refusal.sh

# A 10 nm wide M3 bar at the centre of one window of the array
expect_refusal drc_full_m3_width "rules beyond a stock block's: M3.W.1" \
  "$python" scripts/drc_full.py --gds "$gds" --out "$work/m3_width" --stock "$stock" \
  --jobs 1 --window 5,6 --inject

# No sign-off record run to name the stock rules
expect_refusal drc_full_no_record "DRC FULL FAIL: no $work/no_record/report.json" \
  "$python" scripts/drc_full.py --gds "$gds" --out "$work/window" --stock "$work/no_record" \
  --jobs 1 --window 5,6

if [ "$failures" -ne 0 ]; then
  echo "DRC FULL NEGATIVE FAIL: $failures bad inputs were not refused as expected"
  exit 1
fi
echo "DRC FULL NEGATIVE PASS: the injected M3 width and the missing record run were refused"
