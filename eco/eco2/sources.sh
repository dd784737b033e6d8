#!/usr/bin/env bash
# Release 1.4 sources in build/eco2/src: release 1.2's RTL, bench and model with release 1.3's
# patches and then release 1.4's
set -euo pipefail
cd "$(dirname "$0")/../.."
src=build/eco2/src

rm -rf "$src"
mkdir -p "$src/tests/cases"
cp -r rtl tb model "$src/"

# A hunk that does not apply exactly stops the build, since fuzz could land it on the wrong lines.
for change in eco1/rtl eco1/tests eco2/rtl eco2/tests; do
  patch --batch --forward --fuzz=0 --no-backup-if-mismatch -s -d "$src" -p1 < "eco/$change.patch" \
    || { echo "eco2 sources: eco/$change.patch does not apply"; exit 1; }
done
if find "$src" -name "*.rej" -o -name "*.orig" | grep -q .; then
  echo "eco2 sources: patch left rejects in $src"
  exit 1
fi

# Cases
python3 "$src/model/gen_cases.py" --out "$src/tests/cases"
find "$src" -name __pycache__ -prune -exec rm -rf {} +
