#!/bin/bash
# Four-state reset check in Icarus: every subcarrier enable stays 0 through reset
set -euo pipefail
cd "$(dirname "$0")/.."

design="${1:-design.json}"
out="build/fourstate/$(basename "$design" .json)"
mkdir -p "$out"
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
test -f "$cells" || { echo "fourstate: missing $cells"; exit 1; }

mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
iverilog -g2012 -gno-assertions -o "$out/xprop.vvp" -s cpr_xprop_tb \
  "${sources[@]}" tb/fakeregfile_64x64.sv tb/cpr_xprop_tb.sv "$cells" > "$out/compile.log" 2>&1 || {
  grep -v "sorry: ifnone" "$out/compile.log" | head -40
  echo "fourstate: FAIL (compile)"
  exit 1
}
timeout 600 vvp -n "$out/xprop.vvp" > "$out/run.log" 2>&1 || true
tail -5 "$out/run.log"
grep -q "^XPROP PASS" "$out/run.log" || { echo "fourstate: FAIL"; exit 1; }
echo "fourstate: PASS"
