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
# Its sign-off and scan shift run beside the top's flow, which needs only the
# partition's layout. The top's sign-off takes the partition's power from the
# partition's own sign-off, so it waits for both.
step fbc_enc-gds make --no-print-directory fbc_enc-gds
{
  step signoff-fbc_enc signoff run signoff/fbc_enc.toml -j "$jobs" --record --out build/signoff/fbc_enc
  # the script of make scan-shift, called without make, which the top's flow
  # runs at the same time
  step scan-shift-fbc_enc bash scripts/scan_shift.sh --netlist build/fbc_enc/6_final.v \
    --chains build/fbc_enc/4_cts_scan_chains.txt
} &
partition=$!

# top
step thyme_fbc-gds make --no-print-directory thyme_fbc-gds
wait $partition
step signoff-thyme_fbc signoff run signoff/thyme_fbc.toml -j "$jobs" --record --out build/signoff/thyme_fbc &
top=$!
step scan-shift-thyme_fbc make --no-print-directory top-scan-shift
step taps make --no-print-directory taps
wait $top

# across both levels
step flat-timing make --no-print-directory flat-timing
step targets make --no-print-directory targets

# hand-off views from the final databases
step handoff make --no-print-directory handoff

echo "=== summary"
cat "$logs/result"
! grep -q "^FAIL" "$logs/result"
