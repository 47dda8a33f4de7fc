#!/bin/bash
# The four-state check must fail on a copy of the RTL whose marker line has no reset
set -euo pipefail
cd "$(dirname "$0")/.."

copy=build/fourstate-fault
rm -rf "$copy"
mkdir -p "$copy"
cp -r rtl tb scripts design.json "$copy/"
patch -s -d "$copy" -p1 < tests/faults/marker_line_unreset.patch
if "$copy/scripts/fourstate.sh" > "$copy/result.log" 2>&1; then
  echo "fourstate-fault: FAIL (the check passed on the faulty RTL)"
  exit 1
fi
grep -q "XPROP FAIL" "$copy/build/fourstate/design/run.log" || { echo "fourstate-fault: FAIL (no XPROP FAIL line)"; exit 1; }
echo "fourstate-fault: PASS (the check caught the unreset marker line)"
