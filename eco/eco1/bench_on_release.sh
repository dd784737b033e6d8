#!/usr/bin/env bash
# Release 1.3 bench on release 1.2 RTL: eco/eco1/bench_on_release.sh [RTL folder] [work folder]
# It passes only when the bench fails as it must on the old rounding: the match run, which holds the
# rounding tiles, fails, and every failing run stops on a value exactly one below the rounded one.
set -euo pipefail
cd "$(dirname "$0")/../.."
rtl="${1:-rtl}"
work="${2:-build/eco1/bench_on_release}"
src=build/eco1/src
flow_home="${FLOW_HOME:-/opt/orfs/flow}"
kit="$flow_home/platforms/asap7/verilog"

fail() {
  echo "bench on release: $*"
  echo "ECO BENCH ON RELEASE FAIL"
  exit 1
}

[ -f "$src/tb/pea_tile_tb.sv" ] && [ -f "$src/tests/cases/match.script.hex" ] \
  || fail "no patched bench in $src, run eco/eco1/sources.sh"
ls "$rtl"/*.v > /dev/null 2>&1 || fail "no RTL in $rtl"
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
  "$work"/models/*.v "$rtl"/*.v $(ls "$rtl"/*.sv 2>/dev/null) "$src/tb/pea_tile_tb.sv" > "$work/build.log" 2>&1 \
  || { grep -m5 "%Error" "$work/build.log" || tail -5 "$work/build.log"; fail "the bench does not build on $rtl"; }

# Runs
runs=$(python3 -c 'import json; print("\n".join(json.load(open("eco/eco1/design.json"))["bench"]["plusargs"]))')
[ -n "$runs" ] || fail "no runs in eco/eco1/design.json"
floored=0
while read -r plusargs; do
  name=$(sed -E 's/^\+test=([^ ]+).*/\1/' <<< "$plusargs")
  log="$work/run.$name.log"
  timeout 300 "$work/obj/bench" +verilator+seed+1 $plusargs +period_ns=1 > "$log" 2>&1 || true
  if grep -q "^BENCH PASS$" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    echo "$name: passes"
    [ "$name" != match ] || fail "the match run passes on $rtl, so its rounding tiles see no difference"
    continue
  fi
  verdict=$(python3 - "$log" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
line = re.search(r"BENCH FAIL .*", text)
if not line:
    print("no verdict")
    sys.exit(1)
beat = re.search(r"tile (\d+) beat (\d+) res_data ([0-9a-f]{32}), expected ([0-9a-f]{32})", line[0])
match = re.search(r"tile (\d+) match sum ([0-9a-f]+) pos (\d+) none (\d), "
                  r"expected sum ([0-9a-f]+) pos (\d+) none (\d)", line[0])
if beat:
    seen, expected = int(beat[3], 16), int(beat[4], 16)
    steps = [((expected >> 16 * lane) - (seen >> 16 * lane)) & 0xFFFF for lane in range(8)]
    lanes = [str(lane) for lane, step in enumerate(steps) if step == 1]
    if lanes and all(step in (0, 1) for step in steps):
        print(f"tile {beat[1]} beat {beat[2]} is one below the rounded value in lanes {' '.join(lanes)}")
        sys.exit(0)
elif match and match.group(3, 4) == match.group(6, 7):
    if (int(match[5], 16) - int(match[2], 16)) & 0xFFFF == 1:
        print(f"tile {match[1]} match_sum is 0x{match[2]}, one below the rounded 0x{match[5]}")
        sys.exit(0)
print(line[0].strip())
sys.exit(1)
EOF
  ) || fail "$name: not a rounding difference: $verdict"
  echo "$name: $verdict"
  floored=$((floored + 1))
done <<< "$runs"

echo "ECO BENCH ON RELEASE PASS: $floored runs find the floor of $rtl"
