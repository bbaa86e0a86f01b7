#!/usr/bin/env bash
# make signoff: every level from its sources to GDS, release 1.2's fix on the
# top, the signoff command at each level and on the fix against release 1.3's
# sources, and the project's own checks on the fixed top. Every step runs even when an earlier one failed, as
# far as its inputs exist, and the exit status is 1 if any step failed.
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

# release 1.2's register fix on the top's final database, and the committed
# edit list against the one that its generator writes from this database
step release-1.2 make --no-print-directory thyme_fbc-release-1.2
step release-1.2-edits make --no-print-directory release-1.2-edits

# release 1.3's sources and their two-lane netlist, which the fix's sign-off
# proves equal to the fixed layout
step release-1.3 make --no-print-directory release-1.3-sources release-1.3-synth
wait $partition

# The top and the fix are signed off side by side, with half the jobs each.
fix=build/release_1_2/fix
release=build/release_1_3
fix_signoff=build/signoff/thyme_fbc_release_1_2
step signoff-thyme_fbc signoff run signoff/thyme_fbc.toml -j $((jobs / 2)) --record --out build/signoff/thyme_fbc &
top=$!
step signoff-fix signoff run signoff/thyme_fbc_release_1_2.toml -j $((jobs / 2)) --record --out $fix_signoff &
fix_job=$!

# the project's checks on the fixed top
step reset-xcheck-release-1.3 bash scripts/reset_xcheck.sh $release/rtl $release/reset_xcheck
step scan-shift-release-1.3 bash scripts/top_scan_shift.sh build/fbc_enc/6_final.v \
  --partition-chains build/fbc_enc/4_cts_scan_chains.txt --database $fix/6_final.odb \
  --chains build/thyme_fbc/4_cts_scan_chains.txt --work $release/scan_sim
wait $fix_job
step taps-release-1.3 env THYME_FBC_REPORTS=$fix/reports bash scripts/tap_report.sh $fix/6_final.odb \
  $fix_signoff/parasitics
wait $top

# across both levels, on the fixed top
step flat-timing-release-1.3 bash scripts/flat_timing.sh --out $release/flat --top-netlist $fix_signoff/layout/final.v \
  --top-parasitics $fix_signoff/parasitics
step targets-release-1.3 python3 scripts/targets.py --top-odb $fix/6_final.odb --top-report $fix_signoff/report.json \
  --flat-summary $release/flat/summary.txt --taps $fix/reports/taps.txt

# hand-off views from the partition's and the fixed top's final databases
step handoff make --no-print-directory handoff HANDOFF_TOP_DB=$fix/6_final.odb HANDOFF_TOP_SIGNOFF=$fix_signoff \
  HANDOFF_TAPS=$fix/reports

echo "=== summary"
cat "$logs/result"
! grep -q "^FAIL" "$logs/result"
