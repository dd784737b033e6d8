#!/usr/bin/env bash
# Negative test of the back end's own checks: each must refuse a damaged database or a wrong expectation.
set -euo pipefail
cd "$(dirname "$0")/../.."

database=${DATABASE:-build/flow/final.odb}
work=build/flow/negative
mkdir -p "$work"
failures=0

source tests/backend/expect_refusal.sh

openroad="openroad -no_init -threads 8 -exit"

# A clock net above the leaf level without its wire
DATABASE=$database $openroad tests/backend/unroute_clock.tcl > "$work/unroute_clock.log" 2>&1 ||
  { echo "negative clock_layers: no damaged copy made"; tail -3 "$work/unroute_clock.log"; failures=$((failures + 1)); }
expect_refusal clock_layers "no routed wire" \
  DATABASE=$work/clock_unrouted.odb REPORT=$work/clock_layers.rpt $openroad scripts/clock_layers.tcl

# A transition limit that no clock pin meets, at each corner
for corner in slow fast; do
  expect_refusal clock_tree_$corner "clock pins over 5 ps" \
    DATABASE=$database CORNER=$corner MAX_CLOCK_TRANSITION=5 REPORT=$work/clock_tree_$corner.rpt \
    $openroad scripts/clock_tree_report.tcl
done

# An SLVT limit below the design's share
# The recovery leaves about 1% SLVT, so the limit is a tenth of a percent.
expect_refusal vt_share "over 0.1%" \
  DATABASE=$database MAX_SLVT_PERCENT=0.1 REPORT=$work/vt_share.rpt $openroad scripts/vt_share.tcl

# The south edge declared empty, though it holds the AXI and scan pins
expect_refusal pin_order "is on the south edge" \
  DATABASE=$database EMPTY_EDGES=south REPORT=$work/pin_order.txt $openroad scripts/pin_order.tcl

# A hold margin that no scan hop has
expect_refusal scan_crossings "hold misses by" \
  DATABASE=$database MIN_HOLD_SLACK=1000 REPORT=$work/scan_crossings.rpt $openroad scripts/scan_crossings.tcl

# A copy of the neighbours' pin file with the fourth and fifth west pins swapped
pins=handoff/pea_tile.pins.csv
if [ -f "$pins" ]; then
  awk -F, -v OFS=, 'NR == FNR { if ($1 == "west" && ($2 == 3 || $2 == 4)) name[$2] = $3; next }
    $1 == "west" && ($2 == 3 || $2 == 4) { $3 = name[7 - $2] } { print }' "$pins" "$pins" > "$work/pins_swapped.csv"
  expect_refusal pin_file "differs from" \
    DATABASE=$database EXPECTED_PINS=$work/pins_swapped.csv REPORT=$work/pin_file.txt $openroad scripts/pin_order.tcl
else
  echo "negative pin_file: $pins is missing"
  failures=$((failures + 1))
fi

exit $failures
