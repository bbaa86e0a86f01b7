#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
# the flow repeats exactly only at a fixed thread count
threads=4
logs=build/ci
mkdir -p "$logs"
rm -f "$logs"/*.log "$logs"/*.result

# a step records its verdict in a result file, so that groups can run side by side
step() {
  local group=$1
  local name=$2
  shift 2
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    echo "pass $name $((SECONDS - start))" >> "$logs/$group.result"
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    echo "FAIL $name $((SECONDS - start))" >> "$logs/$group.result"
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# tools
tools() {
  for tool in signoff openroad sta yosys verilator iverilog vvp python3; do
    step tools "tool-$tool" command -v "$tool"
  done
}

# function at both levels
function_checks() {
  step function model-test make --no-print-directory model-test
  step function reset-xcheck bash scripts/reset_xcheck.sh
  step function signoff-fbc_enc signoff run signoff/fbc_enc.toml -j "$jobs" --only lock,design,bench,mutants,coverage --out build/signoff/ci_fbc_enc
  step function signoff-thyme_fbc signoff run signoff/thyme_fbc.toml -j "$jobs" --only lock,design,bench,mutants,coverage --out build/signoff/ci_thyme_fbc
}

# release 1.3: the patches still apply, and the patched bench, its mutants and
# coverage pass on the patched RTL
release_checks() {
  step release release-1.3-sources make --no-print-directory release-1.3-sources
  step release reset-xcheck-release-1.3 bash scripts/reset_xcheck.sh build/release_1_3/rtl build/release_1_3/reset_xcheck
  # the lane count that the package does not default to stays buildable and
  # keeps its rates
  step release bench-lanes-4 bash scripts/bench_lanes.sh --design build/release_1_3/design.json \
    --tests "workload raw_one core_reset" --work build/tb_lanes_release_1_3 4
  step release signoff-fix signoff run signoff/thyme_fbc_release_1_2.toml -j "$threads" \
    --only lock,design,bench,mutants,coverage --out build/signoff/ci_release_1_2
}

# partition flow through global placement, and constraints before routing
flow_checks() {
  step flow fbc_enc-place make --no-print-directory fbc_enc-place THREADS="$threads"
  step flow floorplan-fbc_enc python3 scripts/check_floorplan.py fbc_enc build/fbc_enc/3_place.odb
  step flow floorplan-catches bash scripts/floorcheck_catches.sh
  step flow fbc_enc-spares make --no-print-directory fbc_enc-spares THREADS="$threads"
  step flow spares-fbc_enc python3 scripts/targets.py --spares-only fbc_enc --partition-odb build/fbc_enc/3_spares.odb
  step flow spare-drive-fbc_enc env SPARE_REPORT=build/fbc_enc/reports/3_spares.txt sta -no_init -exit scripts/spare_drive.tcl
  step flow spares-catches bash scripts/spares_catches.sh
  step flow hold-buffers-catches bash scripts/hold_buffers_catches.sh
  step flow early-fbc_enc signoff run signoff/fbc_enc.toml -j "$threads" --early build/fbc_enc/3_place.odb --out build/signoff/ci_early_fbc_enc
  step flow thyme_fbc-synth make --no-print-directory thyme_fbc-synth THREADS="$threads"
  # the top's early check reads views of the placed partition, since CI stops
  # the partition at placement
  step flow thyme_fbc-views make --no-print-directory thyme_fbc-views THREADS="$threads" \
    THYME_FBC_PARTITION_DB=build/fbc_enc/3_place.odb
  step flow early-thyme_fbc signoff run signoff/thyme_fbc.toml -j "$threads" --early build/thyme_fbc/1_synth.v --out build/signoff/ci_early_thyme_fbc
}

tools > "$logs/tools.log" 2>&1
cat "$logs/tools.log"

function_checks > "$logs/function.log" 2>&1 &
function_pid=$!
flow_checks > "$logs/flow.log" 2>&1 &
flow_pid=$!
release_checks > "$logs/release.log" 2>&1 &
release_pid=$!
wait "$function_pid" "$flow_pid" "$release_pid"

cat "$logs/function.log" "$logs/flow.log" "$logs/release.log"

echo "=== summary"
cat "$logs"/*.result
passed=$(cat "$logs"/*.result | grep -c "^pass")
failed=$(cat "$logs"/*.result | grep -c "^FAIL")
expected=28
if ((passed + failed != expected)); then
  echo "expected $expected steps, $((passed + failed)) reported"
  failed=$((failed + expected - passed - failed))
fi
echo "$passed passed, $failed failed"
((failed == 0))
