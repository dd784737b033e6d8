#!/usr/bin/env bash
# Release 1.4 bench on release 1.3 RTL: eco/eco2/bench_on_release.sh [work folder]
# It passes only when the bench fails as it must on the old port: the core reset run, which holds
# the stream kept at full rate across a reset, stops on pix_ready in the reset. Every other run
# passes, since nothing else changed.
set -euo pipefail
cd "$(dirname "$0")/../.."
work="${1:-build/eco2/bench_on_release}"
rtl=build/eco1/src/rtl
src=build/eco2/src
flow_home="${FLOW_HOME:-/opt/orfs/flow}"
kit="$flow_home/platforms/asap7/verilog"

fail() {
  echo "bench on release: $*"
  echo "ECO2 BENCH ON RELEASE FAIL"
  exit 1
}

[ -f "$src/tb/pea_tile_tb.sv" ] && [ -f "$src/tests/cases/core_reset.script.hex" ] \
  || fail "no patched bench in $src, run eco/eco2/sources.sh"
[ -f "$rtl/pea_round_up.v" ] || fail "no release 1.3 RTL in $rtl, run eco/eco1/sources.sh"
grep -q "assign pix_ready = ready;" "$rtl/pea_pixel_loader.v" || fail "$rtl is not release 1.3's loader"
rm -rf "$work"
mkdir -p "$work/models"

# Models
# The kit's SRAM models OR a write into the old word. The copies write plainly.
for ram in fakeram_256x64 fakeram7_256x32; do
  [ -f "$kit/$ram.v" ] || fail "no model $kit/$ram.v"
  sed -E -e 's/<= *\(wd_in\) *\| *\(mem\[addr_in\]\) *;/<= wd_in;/' -e '/^ *specify/,/^ *endspecify/d' \
    "$kit/$ram.v" > "$work/models/$ram.v"
  grep -q "<= wd_in;" "$work/models/$ram.v" || fail "$ram model not corrected"
done

# The kit's ICG model takes its inputs from the timing block, which Verilator leaves out.
cat > "$work/models/icg.v" <<'EOF'
module ICGx5_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
EOF

# Build
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -j 4 \
  --top-module pea_tile_tb --Mdir "$work/obj" -o bench -I"$src/tb" \
  "$work"/models/*.v "$rtl"/*.v "$rtl"/*.sv "$src/tb/pea_tile_tb.sv" > "$work/build.log" 2>&1 \
  || { grep -m5 "%Error" "$work/build.log" || tail -5 "$work/build.log"; fail "the bench does not build on $rtl"; }

# Runs
runs=$(python3 -c 'import json; print("\n".join(json.load(open("eco/eco2/design.json"))["bench"]["plusargs"]))')
[ -n "$runs" ] || fail "no runs in eco/eco2/design.json"
while read -r plusargs; do
  name=$(sed -E 's/^\+test=([^ ]+).*/\1/' <<< "$plusargs")
  log="$work/run.$name.log"
  timeout 300 "$work/obj/bench" +verilator+seed+1 $plusargs +period_ns=1 > "$log" 2>&1 || true
  if grep -q "^BENCH PASS$" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    echo "$name: passes"
    [ "$name" != core_reset ] || fail "the core reset run passes on $rtl"
    continue
  fi
  verdict=$(grep -m1 "BENCH FAIL" "$log" || echo "no verdict")
  [ "$name" = core_reset ] || fail "$name: $verdict"
  grep -q "BENCH FAIL \(pix_ready high during the core reset\|west word taken at edge 2 of the core reset\)" <<< "$verdict" \
    || fail "$name: not the reset fault: $verdict"
  echo "$name: $verdict"
done <<< "$runs"

echo "ECO2 BENCH ON RELEASE PASS: the core reset run finds release 1.3's pix_ready"
