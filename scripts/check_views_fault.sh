#!/bin/bash
# The views check must fail on a damaged copy of the views: a pin on the wrong
# layer, an obstruction layer left out, a fast model with the slow corner's
# clock-to-output, and a constraint file that sources the sign-off helper.
set -euo pipefail
cd "$(dirname "$0")/.."
views=$1
source_gds=$2
layer_map=$3
name=vreden_cpr

copy=$views/fault
rm -rf "$copy"
mkdir -p "$copy"
for file in "$name.gds" "$name.v" "${name}_lvs.v" "${name}_ss.lib" "${name}_tt.lib" "${name}_shift.sdc" spef work; do
  test -e "$views/$file" || { echo "check-views-fault: FAIL $views/$file is missing, run make views first"; exit 1; }
  ln -s "$views/$file" "$copy/$file"
done

sed '/^  PIN core_clk$/,/^  END core_clk$/s/LAYER M5 ;/LAYER M4 ;/' "$views/$name.lef" |
  awk '/^  OBS$/ { obs = 1 } obs && $0 == "    LAYER M3 ;" { skip = 2 } skip { skip--; next } { print }' \
  > "$copy/$name.lef"
sed "s/^library (${name}_ss)/library (${name}_ff)/" "$views/${name}_ss.lib" > "$copy/${name}_ff.lib"
{ echo "source /opt/signoff/sdc.tcl"; cat "$views/${name}_func.sdc"; } > "$copy/${name}_func.sdc"

if python3 scripts/check_views.py --dir "$copy" --source-gds "$source_gds" --layer-map "$layer_map" \
    > "$copy/check.log" 2>&1; then
  echo "check-views-fault: FAIL (the check passed on the damaged views)"
  exit 1
fi
status=0
for expected in "LEF: core_clk is on M4, planned M5" "of M3 metal lie outside the obstructions" \
    "outputs are not faster at ff than at tt" "func SDC: a source command"; do
  if grep -qF "$expected" "$copy/check.log"; then
    echo "check-views-fault: caught: $expected"
  else
    echo "check-views-fault: FAIL missed: $expected"
    status=1
  fi
done
test $status -eq 0 && echo "check-views-fault: PASS (the check caught every damage)"
exit $status
