#!/usr/bin/env bash
# Negative test of the clock reroute's own stops (flow/clock_reroute.tcl). It needs a routed database
# on which the clock-layer report finds NET, a clock net above the leaf level, with wire below the
# clock layers, and the global route's guides. M5 to M7 are closed over NET's pins, so the new wire
# must break a rule or miss a pin, and the stage must stop. Not part of make signoff, since the
# flow's own eco.odb may have no such net; each run is recorded with its database.
# Usage: DATABASE=eco.odb NET=name GUIDES=global_route.guide bash tests/backend/clock_reroute_negative.sh
set -euo pipefail
cd "$(dirname "$0")/../.."
root=$(pwd)

: "${DATABASE:?a routed database}" "${NET:?a clock net that the database has below the clock layers}"
: "${GUIDES:?the global route guides}"
work=$root/build/flow/negative/clock_reroute
rm -rf "$work"
mkdir -p "$work/build/flow/reports"
failures=0
source tests/backend/expect_refusal.sh

openroad="openroad -no_init -threads 8 -exit"
DATABASE=$DATABASE NET=$NET OUTPUT=$work/closed.odb $openroad tests/backend/close_clock_layers.tcl \
  > "$work/close.log" 2>&1 || { echo "negative clock_reroute: no damaged copy made"; tail -3 "$work/close.log"; exit 1; }
grep -h "^closed" "$work/close.log"

# The stage reads flow/, constraints/ and build/flow/reports from its working folder, so it runs in
# a folder of its own and leaves the flow's reports alone.
ln -s "$root/flow" "$work/flow"
ln -s "$root/constraints" "$work/constraints"
cd "$work"
expect_refusal reroute "router markers on $NET\|new wire of $NET reaches no point" \
  INPUT=closed.odb OUTPUT=rerouted.odb GUIDES=$GUIDES REGIONS=regions.txt $openroad flow/clock_reroute.tcl
[ -e rerouted.odb ] && { echo "negative clock_reroute: a database was written"; failures=$((failures + 1)); }
[ "$failures" -eq 0 ] && echo "negative clock_reroute: PASS" || { echo "negative clock_reroute: FAIL"; exit 1; }
