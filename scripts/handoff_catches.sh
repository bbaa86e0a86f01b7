#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# the hand-off check must refuse a set with one fault put in, naming the fault
handoff=${1:-build/handoff}
work=build/handoff_catches
[ -s "$handoff/manifest.csv" ] || { echo "handoff_catches: no hand-off set in $handoff (make handoff)"; exit 1; }
rm -rf "$work"
mkdir -p "$work"
failed=0

# The copies are hard links, so every fault is written to a new file that
# replaces the link and never into the set itself.
fresh_copy() {
  rm -rf "$work/$1"
  cp -al "$handoff" "$work/$1"
}

expect_refusal() {
  local name=$1 pattern=$2
  python3 scripts/check_handoff.py --handoff "$work/$name" > "$work/$name.log" 2>&1
  local status=$?
  grep FAIL "$work/$name.log"
  if ((status == 1)) && grep -Eq "^FAIL .*$pattern" "$work/$name.log"; then
    echo "handoff_catches: $name refused"
  else
    echo "handoff_catches: $name not refused as expected (exit $status)"
    failed=1
  fi
}

# one port left out of the budgets
fresh_copy budgets_port_removed
budgets=$work/budgets_port_removed/thyme_fbc/thyme_fbc_budgets.csv
grep -v '^m_axi_wlast,' "$budgets" > "$budgets.new"
mv "$budgets.new" "$budgets"
expect_refusal budgets_port_removed 'ports thyme_fbc: thyme_fbc_budgets.csv against netlist.*missing \(m_axi_wlast\)'

# a partition abstract of another outline, one placement column narrower
fresh_copy lef_other_outline
lef=$work/lef_other_outline/fbc_enc/fbc_enc.lef
awk '!done && $1 == "SIZE" { $2 = sprintf("%.3f", $2 - 0.432); done = 1; $0 = "  " $0 } { print }' "$lef" > "$lef.new"
if cmp -s "$lef" "$lef.new"; then
  echo "handoff_catches: the SIZE line of the partition abstract was not found"
  failed=1
fi
mv "$lef.new" "$lef"
expect_refusal lef_other_outline 'partition lef size against the top database'

# a timing model recorded against another database
fresh_copy other_database
manifest=$work/other_database/manifest.csv
awk -F, -v OFS=, '$1 == "fbc_enc/fbc_enc_typical.lib" { $4 = "0000000000000000000000000000000000000000000000000000000000000000" } { print }' \
  "$manifest" > "$manifest.new"
mv "$manifest.new" "$manifest"
expect_refusal other_database 'manifest fbc_enc_typical.lib: written from database 000000000000'

# the slow clock-to-output in the fast model, as a session with several corners writes it
fresh_copy fast_model_slow
cp "$handoff/fbc_enc/fbc_enc_slow.lib" "$work/fast_model_slow/fbc_enc/fbc_enc_fast.lib.new"
mv "$work/fast_model_slow/fbc_enc/fbc_enc_fast.lib.new" "$work/fast_model_slow/fbc_enc/fbc_enc_fast.lib"
expect_refusal fast_model_slow 'liberty corners: clock-to-output falls from slow to fast'

# one corner's parasitics missing
fresh_copy spef_missing
rm "$work/spef_missing/thyme_fbc/thyme_fbc_TT.spef"
expect_refusal spef_missing 'files thyme_fbc: .*missing thyme_fbc_TT.spef'

exit $failed
