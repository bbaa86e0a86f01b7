#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# the floorplan check must refuse a placed partition whose pin order names the wrong edge
odb=${1:-build/fbc_enc/3_place.odb}
bad=build/ci/pin_order_west.tcl
mkdir -p build/ci
sed 's/^set pin_edge east$/set pin_edge west/' flow/fbc_enc/pin_order.tcl > "$bad"
if cmp -s "$bad" flow/fbc_enc/pin_order.tcl; then
  echo "floorcheck_catches: the pin_edge line was not found"
  exit 1
fi

python3 scripts/check_floorplan.py fbc_enc "$odb" --pin-order "$bad" > build/ci/floorcheck_bad.log 2>&1
status=$?
grep FAIL build/ci/floorcheck_bad.log
if ((status == 1)) && grep -q FAIL build/ci/floorcheck_bad.log; then
  echo "floorcheck_catches: the wrong pin edge was refused"
  exit 0
fi
echo "floorcheck_catches: the check passed a wrong pin edge (exit $status)"
exit 1
