#!/usr/bin/env bash
# usage: scripts/bench_lanes.sh [--work DIR] [--design FILE] [--tests "NAME..."] LANES...
set -euo pipefail
cd "$(dirname "$0")/.."

work_root=build/tb_lanes
design=design.json
tests="workload core_reset"
counts=()
while [ $# -gt 0 ]; do
  case $1 in
    --work) work_root=$2; shift 2 ;;
    --design) design=$2; shift 2 ;;
    --tests) tests=$2; shift 2 ;;
    -*) echo "FAIL unknown argument $1" >&2; exit 2 ;;
    *) counts+=("$1"); shift ;;
  esac
done

fail() {
  echo "FAIL $*" >&2
  exit 1
}

[ ${#counts[@]} -gt 0 ] || fail "no lane count given (usage: scripts/bench_lanes.sh [--work DIR] [--design FILE] [--tests \"NAME...\"] LANES...)"
[ -n "$tests" ] || fail "no test named"
for lanes in "${counts[@]}"; do
  [[ $lanes =~ ^[1-9][0-9]*$ ]] || fail "lane count '$lanes' is not a positive integer"
done

# tools and inputs
for tool in verilator python3 timeout awk; do
  command -v "$tool" > /dev/null || fail "no $tool"
done
for file in "$design" signoff/thyme_fbc.toml; do
  [ -s "$file" ] || fail "missing $file"
done
mkdir -p "$work_root"

# the design file names the RTL, the bench and its runs, and the top's
# sign-off configuration names the macro models
sources=$work_root/sources.txt
DESIGN=$design python3 - > "$sources" <<'PY' || fail "cannot read $design or signoff/thyme_fbc.toml"
import json
import os
import tomllib
from pathlib import Path

design = json.load(open(os.environ["DESIGN"]))
bench = design["bench"]
with open("signoff/thyme_fbc.toml", "rb") as handle:
    macros = tomllib.load(handle).get("macro", [])
models = [model for macro in macros for model in macro.get("model", [])]
benches = [path for path in bench["files"] if Path(path).name == "thyme_fbc_tb.sv"]
if len(benches) != 1:
    raise SystemExit(f"the bench files name {len(benches)} thyme_fbc_tb.sv")
print("bench", benches[0])
cells = str(Path(benches[0]).parent / "cells/ICGx1_ASAP7_75t_R.v")
for path in models + [cells] + design["files"] + bench["files"]:
    print("file", path)
for path in design["inc"] + bench["inc"]:
    print("inc", path)
for table in (design.get("defines") or {}, bench.get("defines") or {}):
    for name, value in table.items():
        print("define", name, value)
print("top", bench["top"])
print("period", design["clocks"][0]["period_ns"])
for plusargs in bench["plusargs"]:
    print("run", plusargs)
PY

files=()
options=()
runs=()
top=
period=
bench_file=
while read -r kind rest; do
  case $kind in
    bench) bench_file=$rest ;;
    file) [ -s "$rest" ] || fail "missing $rest, named in $design"; files+=("$rest") ;;
    inc) options+=("-I$rest") ;;
    define) options+=("-D${rest%% *}=${rest#* }") ;;
    top) top=$rest ;;
    period) period=$rest ;;
    run) runs+=("$rest") ;;
    *) fail "unread line '$kind $rest' in $sources" ;;
  esac
done < "$sources"
[ -n "$top" ] && [ -n "$period" ] || fail "no bench top or clock period in $design"

# the named runs, as the bench lists them, the sustained workload among them
selected=()
for test in $tests; do
  match=
  for plusargs in "${runs[@]}"; do
    if [[ " $plusargs " == *" +test=$test "* ]]; then
      match=$plusargs
    fi
  done
  [ -n "$match" ] || fail "$design lists no +test=$test run"
  selected+=("$match")
done
[[ " $tests " == *" workload "* ]] || fail "the runs must include workload, whose figures are checked"

# the bench's own tolerance on a full-rate interval
tolerance=$(awk '$1 == "localparam" && $3 == "FULL_RATE_TOLERANCE" { sub(";", "", $5); print $5 }' "$bench_file")
[[ $tolerance =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "no FULL_RATE_TOLERANCE in $bench_file"

status=0
for lanes in "${counts[@]}"; do
  work=$work_root/l$lanes
  rm -rf "$work"
  mkdir -p "$work"
  start=$SECONDS

  # An $error or $fatal at elaboration is only a warning under -Wno-fatal, so
  # these two are made errors again. A lane count that the RTL refuses must stop here.
  echo "lanes $lanes: compiling in $work"
  if ! timeout 1800 verilator --binary --timing --assert -j 4 --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style -Werror-USERERROR -Werror-USERFATAL --x-assign unique --x-initial unique \
      -DFBC_LANES="$lanes" "${options[@]}" --top-module "$top" --Mdir "$work/obj" -o bench \
      "${files[@]}" > "$work/compile.log" 2>&1 || grep -q -- '-USERERROR\|-USERFATAL' "$work/compile.log"; then
    grep -A3 -- '-USERERROR\|-USERFATAL\|%Error' "$work/compile.log" | head -20 || tail -20 "$work/compile.log"
    echo "FAIL lanes $lanes: compile, see $work/compile.log"
    status=1
    continue
  fi

  for plusargs in "${selected[@]}"; do
    name=${plusargs//+/}
    name=${name// /,}
    log=$work/run.$name.log
    code=0
    timeout 600 "$work/obj/bench" +verilator+seed+1 $plusargs +period_ns="$period" > "$log" 2>&1 || code=$?
    last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -1 || true)
    if [ "$code" -ne 0 ]; then
      echo "FAIL lanes $lanes: $name exit status $code, see $log"
      status=1
    elif grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log" || [ "$last" != "BENCH PASS" ]; then
      grep -E 'CHECK FAIL|BENCH FAIL|%Error|Assertion failed' "$log" | head -10 || true
      echo "FAIL lanes $lanes: $name, see $log"
      status=1
    else
      echo "pass lanes $lanes: $name"
    fi
  done

  # figures of the workload run
  log=$work/run.test=workload.log
  if ! awk -v lanes="$lanes" -v tolerance="$tolerance" '
      $1 == "FIGURE" && $2 == "superblock_cycles" { cycles = $3; seen_cycles++ }
      $1 == "FIGURE" && $2 == "lanes" { figure_lanes = $3; seen_lanes++ }
      END {
        expected = 256 / lanes
        if (seen_cycles != 1 || cycles !~ /^[0-9]+(\.[0-9]+)?$/) {
          print "FAIL lanes " lanes ": no single FIGURE superblock_cycles line with a number"
          exit 1
        }
        if (seen_lanes != 1 || figure_lanes != lanes) {
          print "FAIL lanes " lanes ": FIGURE lanes is \"" figure_lanes "\", the build was asked for " lanes
          exit 1
        }
        difference = cycles - expected
        if (difference < 0)
          difference = -difference
        if (difference > tolerance) {
          printf "FAIL lanes %d: FIGURE superblock_cycles %s, expected %.2f within %s\n", lanes, cycles, expected, tolerance
          exit 1
        }
        printf "pass lanes %d: FIGURE superblock_cycles %s, expected %.2f within %s\n", lanes, cycles, expected, tolerance
      }' "$log"; then
    echo "  see $log"
    status=1
  fi
  echo "lanes $lanes: $((SECONDS - start)) s"
done

if [ "$status" -ne 0 ]; then
  echo "FAIL bench at lanes ${counts[*]}"
  exit 1
fi
echo "PASS bench at lanes ${counts[*]}"
