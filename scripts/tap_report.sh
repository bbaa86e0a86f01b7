#!/usr/bin/env bash
# usage: scripts/tap_report.sh [DATABASE] [SPEF_FOLDER]
set -uo pipefail
cd "$(dirname "$0")/.."

database=${1:-build/thyme_fbc/4_cts.odb}
spef_folder=${2:-}
reports=${THYME_FBC_REPORTS:-build/thyme_fbc/reports}
command -v openroad > /dev/null || { echo "FAIL no openroad"; exit 1; }
mkdir -p "$reports"

# one session a corner
status=0
for corner in slow typical fast; do
  rows=$reports/taps_$corner.txt
  log=$reports/taps_$corner.log
  rm -f "$rows"
  # a folder of extracted parasitics names each file by corner or by its tag
  spef=
  if [ -n "$spef_folder" ]; then
    spef=$spef_folder/$corner.spef
    tag=$(case $corner in slow) echo SS ;; typical) echo TT ;; fast) echo FF ;; esac)
    [ -f "$spef" ] || [ ! -f "$spef_folder/$tag.spef" ] || spef=$spef_folder/$tag.spef
  fi
  THYME_FBC_CORNER=$corner THYME_FBC_TAP_DB=$database THYME_FBC_SPEF=$spef THYME_FBC_TAP_OUT=$rows \
    openroad -no_init -exit -threads 4 scripts/tap_report.tcl > "$log" 2>&1
  result=$?
  if [ $result -ne 0 ]; then
    status=1
    grep '^FAIL' "$log" || echo "FAIL $corner: the tap report stopped with exit code $result, see $log"
  fi
done

# rows of every corner, then the spreads
{
  echo "corner tap pin arrival_ps"
  for corner in slow typical fast; do
    [ -f "$reports/taps_$corner.txt" ] && grep -v ' spread ' "$reports/taps_$corner.txt"
  done
  for corner in slow typical fast; do
    [ -f "$reports/taps_$corner.txt" ] && grep ' spread ' "$reports/taps_$corner.txt"
  done
} > "$reports/taps.txt"
cat "$reports/taps.txt"
exit $status
