#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# the spare checks must refuse a partition with a corner cluster taken out,
# and spare masters too weak for 25 um of wire
mkdir -p build/ci
refused=0

python3 scripts/targets.py --spares-only fbc_enc --partition-odb tests/cases/targets/spares_cluster_removed.json \
  > build/ci/spares_reach_bad.log 2>&1
status=$?
cat build/ci/spares_reach_bad.log
if ((status == 1)) && grep -q "^MISS  spare_reach" build/ci/spares_reach_bad.log; then
  echo "spares_catches: the missing cluster was refused"
  refused=$((refused + 1))
else
  echo "spares_catches: the reach check passed a missing cluster (exit $status)"
fi

SPARE_REPORT=tests/cases/spares/weak_masters.txt sta -no_init -exit scripts/spare_drive.tcl \
  > build/ci/spares_drive_bad.log 2>&1
status=$?
grep -v "^Warning" build/ci/spares_drive_bad.log | tail -5
if ((status == 1)) && grep -q "^FAIL .* over their slew limit" build/ci/spares_drive_bad.log; then
  echo "spares_catches: the weak masters were refused"
  refused=$((refused + 1))
else
  echo "spares_catches: the drive check passed weak masters (exit $status)"
fi
((refused == 2))
