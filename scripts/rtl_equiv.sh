#!/usr/bin/env bash
# Equivalence of one RTL module against an earlier commit: rtl_equiv.sh REVISION MODULE [COLUMNS] [GATE_DIR]
set -euo pipefail

revision=$1
module=$2
columns=${3:-6}
gate_dir=${4:-rtl}
work=build/rtl_equiv/$revision-$module-$columns

rm -rf "$work"
mkdir -p "$work/gold"
git show "$revision:rtl/$module.v" > "$work/gold/$module.v"

# The kit's clock gate cell has no SAT model, so both sides get the same plain AND in its place.
# Every register then compares as if clocked each cycle, which is stricter than the gated design.
cat > "$work/clock_gate.v" <<'EOF'
module pea_clock_gate (input wire clk, input wire enable, input wire test_mode, output wire gclk);
  assign gclk = clk & (enable | test_mode);
endmodule
EOF

cat > "$work/equiv.ys" <<EOF
read_verilog -sv $work/gold/$module.v
read_verilog -sv $work/clock_gate.v
chparam -set COLUMNS $columns $module
hierarchy -check -top $module
proc
flatten
opt_clean
rename $module gold
design -stash gold

read_verilog -sv $gate_dir/$module.v
read_verilog -sv $work/clock_gate.v
chparam -set COLUMNS $columns $module
hierarchy -check -top $module
proc
flatten
opt_clean
rename $module gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_struct
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
EOF

if yosys -q -l "$work/equiv.log" "$work/equiv.ys" > /dev/null; then
  echo "equivalent: $module (COLUMNS=$columns) against $revision"
else
  grep -h -A2 "equiv_status\|ERROR" "$work/equiv.log" | tail -4
  echo "NOT EQUIVALENT: $module (COLUMNS=$columns) against $revision"
  exit 1
fi
grep -h "Of those cells" "$work/equiv.log"
