#!/usr/bin/env bash
# landing checks, run by make test
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-4}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# tools
for tool in signoff openroad yosys verilator iverilog python3; do
  step "tool-$tool" command -v "$tool"
done

# reference model and its vectors
step model-test make --no-print-directory model-test

# function at both levels
step signoff-fbc_enc signoff run signoff/fbc_enc.toml -j "$threads" --only lock,design,bench,mutants --out build/signoff/ci_fbc_enc
step signoff-thyme_fbc signoff run signoff/thyme_fbc.toml -j "$threads" --only lock,design,bench,mutants --out build/signoff/ci_thyme_fbc

# four-state reset simulation
step reset-xcheck bash scripts/reset_xcheck.sh

# partition flow through global placement
step fbc_enc-place make --no-print-directory fbc_enc-place THREADS="$threads"
step floorplan-fbc_enc python3 scripts/check_floorplan.py fbc_enc build/fbc_enc/3_place.odb

# constraints before routing
step early-fbc_enc signoff run signoff/fbc_enc.toml -j "$threads" --early build/fbc_enc/3_place.odb --out build/signoff/ci_early_fbc_enc
step thyme_fbc-synth make --no-print-directory thyme_fbc-synth THREADS="$threads"
step early-thyme_fbc signoff run signoff/thyme_fbc.toml -j "$threads" --early build/thyme_fbc/1_synth.v --out build/signoff/ci_early_thyme_fbc

if ((failed)); then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
