#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# the hold buffer sort must give the known classes of a small database, and
# refuse a truncated copy of it and a copy with a stray hold name
case=tests/cases/hold_buffers
work=${1:-build/hold_buffers_catches}
rm -rf "$work"
mkdir -p "$work"
failed=0

make_case() {
  if ! openroad -no_init -no_splash -exit -threads 1 -python "$case/make_case.py" "$@" > "$work/make_case.log" 2>&1; then
    tail -5 "$work/make_case.log"
    echo "hold_buffers_catches: the case database $1 was not written"
    exit 1
  fi
}

make_case "$work/case.odb"
make_case "$work/stray.odb" --stray

# known classes
python3 scripts/hold_buffers.py "$work/case.odb" > "$work/case.log" 2>&1
status=$?
awk 'NR == FNR { wanted[$1]; next } $1 in wanted { print $1, $2 }' "$case/expected.txt" "$work/case.log" > "$work/classes.txt"
if ((status == 0)) && diff "$case/expected.txt" "$work/classes.txt"; then
  echo "hold_buffers_catches: the case database gives the expected classes"
else
  cat "$work/case.log"
  echo "hold_buffers_catches: the case database does not give the expected classes (exit $status)"
  failed=1
fi

expect_refusal() {
  local name=$1 pattern=$2
  python3 scripts/hold_buffers.py "$work/$name.odb" > "$work/$name.log" 2>&1
  local status=$?
  grep FAIL "$work/$name.log"
  if ((status == 1)) && grep -Eq "^FAIL .*$pattern" "$work/$name.log"; then
    echo "hold_buffers_catches: $name refused"
  else
    echo "hold_buffers_catches: $name not refused as expected (exit $status)"
    failed=1
  fi
}

# the first half of the database
head -c "$(($(stat -c %s "$work/case.odb") / 2))" "$work/case.odb" > "$work/truncated.odb"
expect_refusal truncated 'openroad could not read'

# a filler cell under a hold buffer's name, outside the cell area
expect_refusal stray 'the classes hold 9 buffers'

exit "$failed"
