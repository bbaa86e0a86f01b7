#!/usr/bin/env bash
# make signoff: every level from its sources to GDS, the signoff command at
# each level, and the project's own checks. Every step runs even when an
# earlier one failed, as far as its inputs exist, and the exit status is 1 if
# any step failed.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
logs=build/signoff_all
mkdir -p "$logs"
rm -f "$logs"/*.log "$logs"/result

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "pass $name $((SECONDS - start)) s" | tee -a "$logs/result"
  else
    echo "FAIL $name $((SECONDS - start)) s" | tee -a "$logs/result"
    tail -5 "$logs/$name.log"
  fi
}

# partition
step fbc_enc-gds make --no-print-directory fbc_enc-gds
step signoff-fbc_enc signoff run signoff/fbc_enc.toml -j "$jobs" --record --out build/signoff/fbc_enc
step scan-shift-fbc_enc make --no-print-directory scan-shift

# top
step thyme_fbc-gds make --no-print-directory thyme_fbc-gds
step signoff-thyme_fbc signoff run signoff/thyme_fbc.toml -j "$jobs" --record --out build/signoff/thyme_fbc
step scan-shift-thyme_fbc make --no-print-directory top-scan-shift
step taps make --no-print-directory taps

# across both levels
step flat-timing make --no-print-directory flat-timing
step targets make --no-print-directory targets

# hand-off views from the final databases
step handoff make --no-print-directory handoff

echo "=== summary"
cat "$logs/result"
! grep -q "^FAIL" "$logs/result"
