#!/usr/bin/env bash
# The match tree's shift assertion must fire when the shift changes in a match beat: the patched
# RTL with its shift input toggled every cycle at the top, run through the patched bench.
set -euo pipefail
cd "$(dirname "$0")/../.."
src=build/eco1/src
copy=build/eco1/shift_assertion_negative

[ -d "$src/rtl" ] || { echo "shift assertion negative: no $src/rtl, run eco/eco1/sources.sh"; exit 1; }
rm -rf "$copy"
mkdir -p "$copy"
cp -r "$src/rtl" "$copy/rtl"

# Damage
grep -q "\.shift       (tree_shift)," "$copy/rtl/pea_tile.v" || { echo "shift assertion negative: no shift connection to damage"; exit 1; }
sed -i "s/\.shift       (tree_shift),/.shift       (tree_shift ^ {4'd0, shift_toggle}),/" "$copy/rtl/pea_tile.v"
python3 - "$copy/rtl/pea_tile.v" <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
end = text.rindex("endmodule")
text = text[:end] + "  reg shift_toggle = 1'b0;\n  always @(posedge clk) shift_toggle <= ~shift_toggle;\n\n" + text[end:]
open(path, "w").write(text)
PY

bash eco/eco1/bench_on_release.sh "$copy/rtl" > "$copy/bench.log" 2>&1 || true
if grep -q "Assertion failed in pea_tile_tb.dut.u_match_tree" build/eco1/bench_on_release/run.*.log; then
  echo "shift assertion negative: the assertion fired on the toggled shift"
  echo "SHIFT ASSERTION NEGATIVE PASS"
else
  echo "shift assertion negative: no assertion failure on the toggled shift"
  echo "SHIFT ASSERTION NEGATIVE FAIL"
  exit 1
fi
